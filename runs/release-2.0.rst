Release 2.0: the full-depth derivative, SIGNOFF PASS
====================================================

Release 2.0 is commit ``5ae7dfe``: the sources of ``c00856a`` with the figures that the
clean run below wrote to ``runs/signoff.csv``. It is release 1.2's RTL with
``TRACKER_DEPTH`` 256 (``eco/rtl_2_0_depth.patch``) and the admission against the
completion's read pointer (``eco/rtl_2_0_admission.patch``), laid out afresh from synthesis
in release 1.2's outline, keep-out, pins and supply grid, and judged by
``signoff/sunward_mru_d256.toml`` (``sunward_mru-d256``, a variant of ``sunward_mru``).

``make signoff`` ran in a fresh clone of ``c00856a`` whose build folder was empty, at 8
layout threads and 8 sign-off jobs, alone on the machine. It built release 1.0's synthesis
and floorplan (the reference of the floorplan and frozen checks), the derivative's copy,
its synthesis, layout, views, pictures and floorplan checks, then the whole sign-off run
with ``--record``, the four-state runs, the layout checks on the sign-off's parasitics and
the views check, each with its failing case. It exited 0 after 3,752 s (1 h 3 min).
The routed DEF and the synthesis netlist are byte for byte those of the trial
``d256-02``.

An earlier clean run at ``15c1864`` built the same layout byte for byte, and lost its
sign-off run to the kernel's memory limit (the sign-off then ran at 15 jobs, with six
builds of about 7.6 GB at once). ``make signoff`` now passes 8 jobs to the sign-off
(``c00856a``).

Sign-off verdicts
-----------------

``make signoff``, every check passed::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 56 s
    PASS  placement    4 of 4 items passed, 58 s
    PASS  structure    7 of 7 items passed, 63 s
    PASS  grid         7 of 7 items passed, 90 s
    PASS  design       14 of 14 items passed, 121 s
    PASS  equiv        6 of 6 items passed, 130 s
    PASS  frozen       4 of 4 items passed, 153 s
    PASS  lvs          7 of 7 items passed, 281 s
    PASS  parasitics   3 of 3 items passed, 293 s
    PASS  electrical   13 of 13 items passed, 293 s
    PASS  slack        42 of 42 items passed, 295 s
    PASS  corners      11 of 11 items passed, 295 s
    PASS  crossings    4 of 4 items passed, 403 s
    PASS  bench        15 of 15 items passed, 672 s
    PASS  coverage     3 of 3 items passed, 683 s
    PASS  macros       11 of 11 items passed, 756 s
    PASS  exceptions   3 of 3 items passed, 1008 s
    PASS  constrained  19 of 19 items passed, 1008 s
    PASS  clocks       19 of 19 items passed, 1008 s
    PASS  sdc          20 of 20 items passed, 1011 s
    PASS  power        3 of 3 items passed, 1201 s
    PASS  gatesim      24 of 24 items passed, 1253 s
    PASS  rtl          6 of 6 items passed, 1322 s
    PASS  ir           2 of 2 items passed, 1422 s
    PASS  routing      5 of 5 items passed, 1504 s
    PASS  drc          3 of 3 items passed, 1523 s
    PASS  mutants      2 of 2 items passed, 1609 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        12 of 12 items passed, 0 s
    PASS  faults       2 of 2 items passed, 116 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    figures: bench_line_rate_pct=100 bench_tracker_depth=256 bench_ingress_to_flit_cycles=8 bench_ack_to_retire_cycles=7 bench_peak_rate_pct=100 bench_path_down_to_last_flit_cycles=7 synth_cells=59329 die_area_um2=61142 core_area_um2=60063 cell_area_um2=11492 wire_length_um=9.7718e+05 power_mw=203.9 period_ns=0.9398 setup_slack_ns=0.032397 hold_slack_ns=0.009315 timed_endpoints=69484 exceptions=8 excepted_endpoints=998 max_delays_ns=0.9398 rate_at_round_trip=100
    SIGNOFF PASS sunward_mru-d256: 30 passed; not applicable: antenna, rebuilt, levels, record

Then ``signoff run signoff/sunward_mru_d256.toml --release`` at ``5ae7dfe``, on the same
build (excerpt; every check passed)::

    ...
    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        42 of 42 items passed, 270 s
    PASS  mutants      2 of 2 items passed, 1556 s
    PASS  goals        12 of 12 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS sunward_mru-d256: 31 passed; not applicable: antenna, rebuilt, levels

Release 2.0 against release 1.2
-------------------------------

=====================================  ==============================  ==============================
Figure                                 release 1.2                     release 2.0
=====================================  ==============================  ==============================
tracker depth                          201                             256
line rate at the 480 ns round trip     77.75% (99.02% scaled)          100.00%, unscaled
peak rate, short round trip            100%                            100%
ingress to flit, path down to flit     8 and 7 cycles                  8 and 7 cycles
cells at synthesis                     53,152 (14,001 registers)       59,329 (15,696 registers)
placed cells                           70,718                          77,937
utilization at the floorplan           53.00% (release 1.0's)          54.77%
utilization routed                     55.34%                          57.59%
setup, worst (func at SS)              +31.1 ps                        +32.4 ps
setup in shift                         +137.7 ps                       +95.9 ps
hold, worst                            +7.8 ps (shift at FF)           +9.3 ps (shift at SS)
hold in func                           +11.0 ps at FF                  +12.5 ps at FF
core insertion at SS                   262.9 ps (late 283.3)           291.9 ps (late 313.0)
core skew at SS / FF                   57.9 / 51.1 ps                  61.2 / 49.0 ps
div2 and div4 skew at SS               16.2 and 2.3 ps                 17.7 and 1.4 ps
crossing skew, SS / FF                 38.9 / 48.8 ps                  33.3 / 33.8 ps
SLVT share                             4.4%                            3.6%
static drop VDD / VSS                  1.19% / 1.19%                   1.09% / 1.14%
power at TT on the workload            197.53 mW                       203.90 mW
scan                                   16 chains, 13,986 flops         16 chains, 15,681 flops
mutants, all / control                 100% / 95%                      100% / 90%
coverage, lines / branches             99.8% / 99.7%                   99.8% / 99.7%
=====================================  ==============================  ==============================

Release 1.2's figures are those of ``runs/release-1.2.rst``. Release 2.0's clock, crossing,
SLVT and utilization figures come from the project's own checks on the sign-off's
parasitics in the clean run::

    Corner slow, 6_final.def, parasitics SS.spef
    Corner slow, 6_final.def, parasitics SS.spef
    Corner slow, 6_final.def, parasitics SS.spef
    domain     sinks  min_ps  mean_ps  max_ps  limit  late_ps  skew_ps  limit
    clk_core   14296   230.8    267.3   291.9    350    313.0     61.2     80
    clk_div2    1404   247.8    256.7   265.5    420    284.8     17.7     80
    clk_div4      16   255.7    256.4   257.1    420    274.7      1.4     80

Runs that decided something
---------------------------

- ``d256-01`` (``runs/d256-01.rst``): the first synthesis at 256 and the first layout. The
  placement was read against release 1.0's, and its two new long paths (the retire tag
  select and the window base into the write-stage region copies) met once the tree was
  repaired, so no RTL change was made for timing. Sign-off found a setup miss of 0.2 ps at
  a mesh input, whose budget's reference register had moved with the routed tree, which
  led to the derivative's ECO script, and the workload at 98.40% of the line rate, which
  led to the admission change.
- ``d256-02`` (``runs/d256-02.rst``): the derivative with both changes; 30 checks passed and
  only the record was missing. The clean run reproduced its layout exactly.

Estimates against the measured figures
--------------------------------------

=====================================  ==============================  ==============================
Figure                                 estimate                        measured
=====================================  ==============================  ==============================
cells at synthesis                     about 61,000                    59,329
registers added                        about 1,600                     1,695
standard-cell area added               about 1,080 um2                 1,033.9 um2
utilization at the floorplan           54.5 to 55.0%                   54.77%
line rate at 256, 1.x admission        99.3 to 99.5%                   98.40%
line rate at 256, released             at least 99%                    100.00%
power (FD-2)                           219.35 mW (+21.8 mW)            203.90 mW (+6.4 mW)
=====================================  ==============================  ==============================

The power estimate (``eco/power_estimate_2_0.py``) scaled the macros' internal power by the rate, but the SRAMs' typical-only
Liberty power is the same 57.399 mW in both releases, so it does not follow the accesses;
without the macros' +16.6 mW the estimate is +5.2 mW against the measured +6.4 mW.

Hand-off views
--------------

``make views_compare_2_0``, run once against release 1.2's views::

    constraints: the same files as release 1.2's
    sunward_mru.lef: identical
    sunward_mru.pins.txt: identical
    sunward_mru.scan_chains.txt: differs
    sunward_mru.func.SS.boundary.sdc: same commands and objects, 947 of 5788 lines with other values, by up to 16.629 ps
    sunward_mru.func.SS.lib: 1919 pins, 1840 changed beyond 0.05 fF or 0.5 ps

The LEF is identical, obstructions included, so it needs no explanation. The views check
passed all 33 items, and its bad case failed 6 of 13 as it must. Its integration top read
4.1 ps of hold in shift at FF, 8.4 ps less than the block alone, as the closing notes
expect at a top.

Time
----

- ``make signoff`` from an empty build folder: 3,752 s, of which about 20 min to the views and
  floorplan checks.
- ``--release``: 1,738 s.
- CI (``.ci/run``) on a clean clone with an empty HOME and no other environment than
  PATH: 579 s at ``c84fba0`` (the release with its record), alone on the machine, and 616 s
  earlier at ``d5f0a66`` beside a views check.

What failed or went unchecked
-----------------------------

- The first clean run lost its sign-off to the memory limit (above).
- ``make model`` was not run for release 2.0. The pipeline model's admission is that of the
  1.x line, so the admission change rests on the bench and the occupancy proof.
- The bad cases of the occupancy and ingress proofs at 256 find their overflow only under
  a fixed filling pattern (a beat every cycle, no reset, fetch or stall) by a bounded search
  of 540 steps. With every input free no engine reached step 517 within 600 s. The pass
  proofs keep every input free.
- On the reference copy of the side-by-side proof the sequencer's full flag now rises when
  all 256 entries are in use, so release 1.0's claim that it never rises is replaced there by
  the claims that no line is refused and that the skid register never loads.
- The OCCUPANCY field can now read 256 for a cycle; no bench run reads it at that moment.
- Hold is thinnest in shift at SS (+9.3 ps, ``scan_in[3]`` into
  ``u_sideband_b.core_closed_q``), and the integration top reads 4.1 ps in shift at FF.
- Two control mutants survived the sign-off's draw, numbers 101 (``walk_live[1]`` stuck at
  0 as the condition of the dirty log's fetched flag, the survivor of release 1.2 too) and
  103 (the walker queue's count compare stuck at 1). The bar of 70% holds at 90%, but
  neither has a better test yet; both stay listed.
- The SRAM views are typical-only, so every figure at an SRAM, the power and the drop
  are estimates. The 1.x line's thin hold at the completion number registers is its own
  and is not changed here.

.. image:: release-2.0.png
