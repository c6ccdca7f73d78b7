Release 2.1: a flagged region kept dirty across a log clear, SIGNOFF PASS
=========================================================================

Release 2.1 is the full-depth derivative with one RTL change to the resync walker
(``eco/rtl_2_1_flag.patch``), laid out afresh from synthesis in release 1.2's outline,
keep-out, pins and supply grid, and judged by ``signoff/sunward_mru_d256.toml``. Its
sources are those of ``5ee9cd6``, and ``914b9dd`` adds the figures that the run below wrote
to ``runs/signoff.csv``.

Causes and fixes
----------------

- Resync walker. A flagged table entry was released with no request to the log, on the
  assumption that its region's bit was still set. A LOG_CLEAR during the copy had swept it,
  so a region written while the copy engine held it was never offered again, and the
  replicas could differ while the log read clean. Every release now sends the log a
  request, a clear for an unflagged entry and a set for a flagged one. The bench run
  ``flag_across_clear`` follows the fault's input for six regions. On the unmended copy it
  fails: ``region 20547, flagged after the LOG_CLEAR at cycle 1760, was not offered again in
  8000 cycles after its done at cycle 2074``. With the mend the region returns about 5,070
  cycles after its done. The locked reference model of this release took a flagged region
  as clean after a log clear, so the run told the model that the region was dirty; without
  that, the model rejected the re-offer as "streamed but never marked". The locked model
  that followed keeps such a region dirty, and the run no longer tells it
  (``runs/model-2.1.rst``).
- A mutant that the first sign-off left alive, bank 2's filter clear term inverted, gets the
  run ``mark_after_clear``. With the mutant, the filter keeps a cleared region, and the
  region's next mark is skipped. The planted fault ``filter_kept_after_clear`` fails it on
  region 15493.
- Divided port budgets. On release 2.0.1's layout the correction was already applied,
  because the clock-arrival helper that the constraints call first had propagated the
  clocks. The sign-off's effective constraints held 127.6 ps (div2) and 198.2 ps (div4) at
  SS. ``constraints/func.sdc`` now propagates the clocks itself before it measures, and stops
  if no arrival reaches the gate. The new own check ``port_budget_report`` holds every
  divided port to its budget, and its bad case, the delays with no correction, fails on
  1,490 port delays. CI's early sign-off stopped on the first version, whose clocks stay
  ideal there, and ``5bc762c`` returns 0 in that case.
- Structure waiver. The unread sideband inputs are named bit by bit (27 to 0). The fault
  ``sideband_code_unread`` moves the loads of ``pa_sb_data[31]`` and must fail the structure
  check, which it does.
- The 1.x line is no longer signed off (``doc/releases.rst``). ``signoff/pending`` lists
  release 1.2's rate goal: 77.26% over the testbench's 20,000-cycle window, 98.40% scaled.

First layout and the clock tree
-------------------------------

The first layout of release 2.1 signed off (SIGNOFF PASS, 30 passed, setup +8.0 ps, hold
+13.6 ps), but the project's clock tree report on the sign-off's parasitics failed::

    clk_core   14296   163.4    191.5   246.2    350    262.4     82.8     80
    CLOCK TREE FAIL clk_core skew 82.8 ps, u_tracker.mark_part_a_q[233]$_DFF_P_ to u_tracker.tag_q[162][7]$_DFFE_PP_

The paths from the root showed the cause. The root's wire to the west branch runs round the
keep-out and reached it 55 ps after the other first-level branches at FF, against the tree
builder's estimate. The routed ECO (``flow/eco_d256.tcl``) now delays the two other
first-level branches by 19.2 and 20.9 ps. It also delays the divider's two phase registers,
which hang ahead of the core select and then led the rest. The repair rounds that follow
closed setup and hold.

.. list-table::
   :header-rows: 1

   * - figure
     - first layout
     - release 2.1
   * - core skew SS / FF (``tree``)
     - 79.7 / 82.8 ps
     - 61.7 / 70.6 ps
   * - core insertion at SS (``tree``)
     - 338.7 ps
     - 338.3 ps
   * - setup (``full``)
     - +8.0 ps
     - +4.7 ps, func SS, ``mesh_wr_data[194]``
   * - hold (``full``)
     - +13.6 ps
     - +13.6 ps, FF
   * - power (``full``)
     - 207.57 mW
     - 207.58 mW

Sign-off
--------

``make signoff`` at ``5ee9cd6`` (build folder begun empty on this machine; every stage
rebuilt from synthesis in this run, 8 layout threads, 8 sign-off jobs), with ``--record``::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 58 s
    PASS  size         2 of 2 items passed, 70 s
    PASS  structure    7 of 7 items passed, 88 s
    PASS  grid         7 of 7 items passed, 96 s
    PASS  design       14 of 14 items passed, 150 s
    PASS  frozen       4 of 4 items passed, 196 s
    PASS  lvs          7 of 7 items passed, 325 s
    PASS  equiv        6 of 6 items passed, 364 s
    PASS  parasitics   3 of 3 items passed, 485 s
    PASS  electrical   13 of 13 items passed, 486 s
    PASS  slack        42 of 42 items passed, 488 s
    PASS  corners      11 of 11 items passed, 488 s
    PASS  crossings    4 of 4 items passed, 753 s
    PASS  macros       11 of 11 items passed, 799 s
    PASS  bench        15 of 15 items passed, 849 s
    PASS  coverage     3 of 3 items passed, 1107 s
    PASS  power        3 of 3 items passed, 1178 s
    PASS  exceptions   3 of 3 items passed, 1414 s
    PASS  clocks       19 of 19 items passed, 1415 s
    PASS  constrained  19 of 19 items passed, 1415 s
    PASS  sdc          20 of 20 items passed, 1417 s
    PASS  ir           2 of 2 items passed, 1588 s
    PASS  gatesim      24 of 24 items passed, 1800 s
    PASS  rtl          6 of 6 items passed, 1824 s
    PASS  routing      5 of 5 items passed, 1976 s
    PASS  drc          3 of 3 items passed, 2061 s
    PASS  mutants      2 of 2 items passed, 2169 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        12 of 12 items passed, 0 s
    PASS  faults       8 of 8 items passed, 249 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sunward_mru-d256: 30 passed; not applicable: antenna, rebuilt, levels, record

The mutant notes::

    PASS  mutants      2 of 2 items passed
        note: all: 96.7% by the design's own bench alone, which is what binds at a release
        note: control: 90.0% by the design's own bench alone, which is what binds at a release
        note: survivor 101 (control): rtl/mru_dirty_log.sv:231: u_dirty_log.walk_live[1]
              stuck at 0 as the condition of 'end else if (walk_live[path]) begin'

All mutants 30 of 30 and control 19 of 20 counted with the derivative's runs. Survivor 101
is the one that ``make walker_live_proof`` shows unreachable.

Own checks after it, on the sign-off's parasitics, each with its failing case: divider
phase, reset state (RTL and netlist), scan flush, crossings and clock tree at SS and FF, the
port budgets at SS and FF, and the views check::

    clk_core   14296   276.6    295.2   338.3    350    361.6     61.7     80   (SS)
    clk_core   14296   175.3    197.6   245.9    350    262.0     70.6     80   (FF)
    clk_core>clk_div2    2833     1319      85.0    100.7    -58.9  u_egress_a.flit_data[342]  (SS)
    clk_div2: gate delay 122.2 ps; port delays checked: 99 input max, 99 input min, 1323 output max, 1323 output min
    clk_div4: gate delay 184.9 ps; port delays checked: 66 input max, 66 input min, 2 output max, 2 output min
    PORT BUDGETS PASS   (SS; 76.1 and 116.4 ps at FF, PASS)

Then ``signoff run signoff/sunward_mru_d256.toml --release`` at ``914b9dd``, on the same
build, beside the own checks above, exited 0 after 2,387 s (excerpt; every check passed)::

    ...
    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        42 of 42 items passed, 786 s
    PASS  mutants      2 of 2 items passed, 2081 s
    PASS  goals        12 of 12 items passed, 0 s
    PASS  faults       8 of 8 items passed, 243 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS sunward_mru-d256: 31 passed; not applicable: antenna, rebuilt, levels

``make signoff`` itself exited 0 after 95 min, layout included.

CI passed on a clean clone of ``5ee9cd6`` with an empty HOME and only PATH, in 805 s, beside
the final layout. An earlier CI run at ``aee8963`` stopped in the early sign-off on the first
version of the constraints' source delay (above).

Open and unchecked
------------------

- No clean run in a fresh clone. The build folder began empty on this machine, and the
  final layout was rebuilt from synthesis at ``5ee9cd6``, but three earlier layouts of this
  release ran in the same folder.
- Setup is thin: +4.7 ps at a mesh input. Its budget counts from the mean clock arrival,
  which the tree balance moved.
- The core skew at FF is 70.6 ps, against 49.0 ps in release 2.0. The west branch's
  latest leaf still sits behind the keep-out.
- Neither Murphi model covers the set request. ``flag_across_clear`` and
  ``mark_after_clear`` are the only checks of it.
- The 1.x line is not mended. Release 1.2's copy fails ``flag_across_clear`` in the same
  way (region 20547), and its rate goal is listed.
- The views check's integration top reads -8.5 ps of hold in shift at FF, where release 2.0
  read 4.1 ps. The views check does not judge it, and the block's own slack at FF is +13.6 ps,
  but a top built from the views must repair it.
- The typical-only SRAM views stay listed, as before.
