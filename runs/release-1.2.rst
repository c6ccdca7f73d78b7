Release 1.2: recovery ECO of the ingress on release 1.1, SIGNOFF PASS
======================================================================

Release 1.2 is commit ``da1e4c9``: the sources of ``f97baf9`` with the figures that the
clean run below wrote to ``runs/signoff.csv``. ``make signoff`` ran in a fresh clone of
``f97baf9`` at 8 layout threads, with no other sign-off run on the machine. Its build
folder was not empty: it was seeded with the build folder of the clean release 1.1 run
(``runs/release-1.1.rst``, at ``a792edb``), because the stages of the layout are keyed by
the content of their inputs and none of release 1.0's or 1.1's inputs changed since. The
run therefore kept, each with the line ``inputs unchanged, kept``, release 1.0's synthesis,
floorplan, placement, tree, global and detailed routing, repair, finish and views, and
release 1.1's synthesis, gate changes, ECO, finish and views. Everything else ran anew:

- the three whole sign-off runs, each with ``--record``,
- the project's own checks on all three layouts and the views check of each release,
- the patched release 1.2 copy, its synthesis, the gate changes (``eco/recovery_patch.py``),
  the recovery ECO on release 1.1's final database, its finish, picture, frozen
  exceptions and views, and their comparison with release 1.1's.

``make signoff`` exited 0 after 16,879 s (4 h 41 min). The release 1.2 ECO's report, frozen exceptions and
views equal those of the second trial layout of ``runs/release-1.2-trial.rst``, line for
line, so that trial's figures are this release's.

Sign-off verdicts
-----------------

Release 1.0, ``signoff/sunward_mru.toml``::

    SIGNOFF PASS sunward_mru: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... power_mw=198.66 setup_slack_ns=0.030658 hold_slack_ns=0.003601 synth_cells=54293 cell_area_um2=10471

Release 1.1, ``signoff/sunward_mru_eco.toml``::

    SIGNOFF PASS sunward_mru-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    figures: ... power_mw=198.68 setup_slack_ns=0.030924 hold_slack_ns=0.008103 synth_cells=54529 cell_area_um2=10499

Both equal their release records to the last digit, and ``--record`` left their rows of
``runs/signoff.csv`` unchanged.

Release 1.2, ``signoff/sunward_mru_eco12.toml`` (excerpt; every check passed)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        15 of 15 items passed, 270 s
    PASS  coverage     3 of 3 items passed, 403 s
    PASS  slack        42 of 42 items passed, 554 s
    PASS  frozen       7 of 7 items passed, 587 s
            note: clock_tree: frozen.except allows 339 changes
            note: placement: frozen.except allows 1905 changes
    PASS  lvs          7 of 7 items passed, 960 s
    PASS  gatesim      24 of 24 items passed, 1362 s
    PASS  power        3 of 3 items passed, 1530 s
    PASS  equiv        6 of 6 items passed, 1538 s
    PASS  rtl          6 of 6 items passed, 1699 s
    PASS  drc          3 of 3 items passed, 1775 s
    PASS  mutants      2 of 2 items passed, 1811 s
    PASS  ir           2 of 2 items passed, 1857 s
    PASS  goals        17 of 17 items passed, 0 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    figures: bench_line_rate_pct=77.75 bench_tracker_depth=201 bench_ingress_to_flit_cycles=8 bench_ack_to_retire_cycles=7 bench_peak_rate_pct=100 bench_path_down_to_last_flit_cycles=7 synth_cells=53152 die_area_um2=61142 core_area_um2=60063 cell_area_um2=10269 wire_length_um=1.0021e+06 power_mw=197.53 period_ns=0.9398 setup_slack_ns=0.031059 hold_slack_ns=0.00783 timed_endpoints=62704 exceptions=8 excepted_endpoints=998 max_delays_ns=0.9398 rate_at_round_trip=99.025
    SIGNOFF PASS sunward_mru-eco12: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The run took 1,857 s. Setup is +31.1 ps in func at SS (``axi_awvalid`` into
``u_csr.b_resp[1]``, as in release 1.1), and +137.7 ps in shift. Hold is +7.83 ps in shift
and +11.0 ps in func at FF, both at ``u_resync.done_number_q[15]`` from
``mesh_rgn_done_number[15]``, release 1.1's thinnest register (+8.1 and +11.6 ps there).
The static drop is 1.19% on VDD (8.31 mV) and 1.19% on VSS (8.36 mV), against 1.22% and
1.23% in release 1.1. Every pin was annotated for power (288,734 pins).

Then ``signoff run signoff/sunward_mru_eco12.toml --release``, on the same build after the
recorded figures were committed in the clone::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  goals        17 of 17 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS sunward_mru-eco12: 30 passed; not applicable: antenna, rebuilt, levels, faults

in 2,166 s, with the same figures; ``record`` matched all 22 recorded figures. It ran
beside the last own checks of ``make signoff`` (the touched paths and the views check of
release 1.2), which do not read the files that it judges. No check of any run in this
record failed, other than the bad cases, each of which failed as it must.

Frozen figures and goals
------------------------

The frozen check compared the ECO's final DEF with release 1.1's, rebuilt by the same
clean chain: ports, pins, pin order, outline, clock tree and placement have no change
outside the 1,905 cells under except (``signoff/sunward_mru_eco12.frozen.toml``, generated
by ``eco/frozen_except.py`` from the ECO's report: the 339 removed registers, the logic
that only they read or that their constant values made redundant, and 20 leaf clock
buffers left without sinks).

================= ====== ======== ================================================
goal              bound  measured source of the bound
================= ====== ======== ================================================
cells_added       700    465      5 patch cells, up to two hold buffers a mesh input
cells_removed     1,905  1,905    the patch report
cells_resized     0      0        no start cell changes
cells_moved       0      0        no start cell moves
nets_rerouted     4,500  3,384    about 1,400 changed nets, routed again with neighbours
power_mw          197.68 197.53   198.685 less 80% of the 1.252 mW estimate
cell_area_um2     10,286 10,269   10,499.0 less 80% of the 266.4 um2 estimate
================= ====== ======== ================================================

The ECO's own report: 465 cells added (4 replacing gates, the reset term's inverter, 457
hold buffers and 3 slew buffers), 1,905 removed, 1,363 nets routed again, 366 clock nets
that lost no sinks kept as routed and 32 that lost sinks routed again.

Saving, estimated and measured
------------------------------

The estimate of the plan (section Release 1.2, from release 1.1's sign-off reports at
``a792edb``) and the measured change from release 1.1 to 1.2, both from the sign-off's
power at TT on the workload and its cell area:

============== ================ ================== =========
figure         estimate         measured           share
============== ================ ================== =========
power          1.252 mW         1.152 mW           92%
               (198.685 less)   (198.685 to 197.533)
cell area      266.4 um2        230.5 um2          87%
               (10,499.0 less)  (10,499.0 to 10,268.5)
============== ================ ================== =========

The estimate counted only the cells to go. In the two sign-off runs' instance power tables
(``power/instances.tsv``), the cells that left release 1.1's layout took 1.096 mW (the
estimate for the removed cells: 1.097 mW), the 465 added cells take 0.066 mW, and the kept
cells' power fell by 0.121 mW, against the estimated 0.155 mW share of the kept clock
buffers. The area that the removed cells free is exact in the estimate (Liberty areas of
the patch's cells), so the added cells take the other 35.9 um2. Both goals hold, by
0.15 mW and 17 um2.

RR-5: the mesh write port at core reset entry, before and after
---------------------------------------------------------------

The release 1.2 bench (``eco/bench_1_2.patch``) on release 1.1's RTL, in the simulator and
again in Verilator, recorded in ``runs/release-1.2-trial.rst``::

    resets FAIL         BENCH FAIL mesh write ready during a core reset (cycle 4305)
    reset_message FAIL  BENCH FAIL mesh write ready during a core reset (cycle 965)

So RR-5 is a fault of releases 1.0 and 1.1, not closed as no fault. With the reset entry
patch, and on the release 1.2 copy, all twelve runs pass in both simulators; in this run the
sign-off's bench check passed them on the release 1.2 copy (15 of 15 items), and its
gatesim check passed (24 of 24 items).

Proofs
------

Run by CI on a clean clone at ``f97baf9`` (``.ci/run``), with the same sources:

- ``ingress_full_proof_1_2`` (the tracker's occupancy bound without the full flag, on the
  patched copy): ``successful proof by k-induction``; its bad case fails
  (``failed assertion ... step 407``).
- ``recovery_proof`` (the patched ingress and sequencer against the reset entry copy,
  side by side, from reset, with free mesh, sweep, path-up and retire inputs and mid-run
  core resets; its assumptions are in ``tests/recovery_1_2_proof.sv``):
  ``successful proof by k-induction``; its bad case, which also drops one admission term
  (``tests/cases/recovery_path_b_stall``), fails at step 3 on ``mesh_wr_ready``.
- ``ingress_full_proof`` on release 1.0's RTL passes, and its bad case fails.

Mutants and coverage on the patched RTL
---------------------------------------

As they fell in the release 1.2 sign-off run, and not goals of this release: mutants 30 of
30 caught, control 19 of 20 (survivor 101, ``u_dirty_log.walk_live[1]`` stuck at 0 in the
logic of ``u_dirty_log.fetched_q``); coverage 885 of 887 lines (99.8%) and 368 of 369
branches (99.7%), the misses at ``mru_resync.sv`` lines 491 and 492. Release 1.1 had 96.7%
and 95%, 99.3% and 98.4%; its survivor in the skid header and its coverage holes at
``mru_ingress.sv`` lines 122 to 125 went with the logic.

Touched paths
-------------

``make touched_paths`` with the groups of ``eco/touched_1_2.tcl`` at FF, on release 1.1's
layout with its sign-off parasitics and on release 1.2's with its own, in this run:

============== ===== ================== ================== ================== ==================
group          pins  1.1 func hold (ps) 1.2 func hold (ps) 1.1 shift hold     1.2 shift hold
============== ===== ================== ================== ================== ==================
ready          1     32.3               36.6               28.9               33.4
mesh_data      256   13.9               20.5               10.4               17.3
mesh_enables   32    19.6               21.7               16.1               18.6
mesh_headers   48    18.0               21.9               14.6               18.7
framing        4     26.5               27.0               24.5               26.6
allocation     673   43.9               40.8               43.9               40.8
path_empty     2     188.0              179.8              188.0              179.8
============== ===== ================== ================== ================== ==================

The worst hold of the new cones is 17.3 ps in shift at FF at ``u_ingress.main_data_q[218]``,
above release 1.1's worst hold of the block (+8.1 ps). At SS the worst hold of the groups
is 86.6 ps in func (78.5 ps on release 1.1). The worst setup of the groups is
97.1 ps in func at SS at ``u_ingress.mesh_wr_ready`` (208.2 ps there in release 1.1), since its input now
also takes ``rst_core_next``. The bad case (the mesh port driven 150 ps early) fails.

Own checks
----------

In the release 1.2 copy on the ECO's layout with the sign-off's parasitics, each with its
failing case failing: divider phase and reset state simulations; scan flush on all 16
chains of the routed netlist (the swapped-link case fails at chain 3); reset state on the
routed netlist; crossings at SS and FF (worst skew 38.9 ps at SS, 48.8 ps at FF; the
late-capture case fails); the clock tree report at SS and FF:

=========== ======= ========= ========= ======== ========
domain      sinks   mean (ps) late (ps) skew SS  skew FF
=========== ======= ========= ========= ======== ========
clk_core    12,601  241.0     283.3     57.9     51.1
clk_div2    1,404   231.9     257.7     16.2     23.6
clk_div4    16      226.1     242.4     2.3      2.3
=========== ======= ========= ========= ======== ========

SLVT cells 4.4%, utilization 55.34% outside the keep-out. Release 1.1 had 12,940
``clk_core`` sinks; the 339 removed registers were all on it. Release 1.0's and 1.1's own
checks passed in this run too, each with its failing case. The views check of release 1.2 compared its views
with its own sign-off run: the 29 files, 1,919 pins agreeing in LEF, netlist, pin order and
the six models, 16 chains of 13,986 flops as stitched (14,325 in release 1.1), and the
setup and hold of each mode at each corner equal to the sign-off's (difference 0.000 ps);
its bad case failed. In its integration top the worst hold is 2.7 ps in shift at FF, as in
release 1.1's check of this run. ``eco/views_compare.py`` found the LEF, the pins and their
order unchanged against release 1.1 (``doc/integration.rst``, Release 1.2).

CI
--

``.ci/run`` on a clean clone with an empty HOME and no other environment than PATH passed
in 781 s at ``f97baf9``, beside the clean run's release 1.2 views stage, and in 631 s
at ``da1e4c9``, alone on the machine. Its three parts now run side by side, and the layout
checks on the clock tree each in a session of its own; at ``21d8e57``, with the parts one
after another, it took 1,310 s alone.

What was not run or stays open
------------------------------

- The build folder was seeded, as above; release 1.0's and 1.1's layouts are those of the
  release 1.1 clean run and were not rebuilt from RTL in this run.
- ``make model`` is not part of ``make signoff`` and was not run on release 1.2; the
  message model has no cycle timing, and RR-5 is covered by the bench.
- The project's own equivalence target (``make eqcheck``) was not run on the ECO's
  netlist; the sign-off's ``equiv`` and ``rtl`` checks compared it with the patched
  synthesis and RTL.
- The thin hold at the completion number register stays: +7.83 ps in shift at FF (release
  1.1: +8.1 ps). The ECO's hold repair worked with the flow's timing, which read the new
  mesh paths about 15 ps better than sign-off on the first trial; that is why its margin
  is 35 ps with a floor of 25 ps.
- The typical-only SRAM views, so every figure at an SRAM is an estimate.

.. image:: release-1.2.png
   :width: 640
