Release 2.0.1: release 2.0's open verification items settled, SIGNOFF PASS
==========================================================================

Release 2.0.1 is commit ``36ae616``: the sources of ``45d1404`` with the specification's
text on this release. It changes no RTL, constraint or layout of release 2.0. What changes
is the bench (``eco/bench_2_0_1.patch``, added after the locked ``eco/bench_2_0.patch``), a
new proof, the pipeline model and the documents. ``runs/signoff.csv`` is unchanged, since
the clean run wrote the same 20 figures as release 2.0's.

``make signoff`` ran in a fresh clone of ``45d1404`` whose build folder was empty (not
seeded), at 8 layout threads and 8 sign-off jobs. It exited 0 after 4,170 s (1 h 10 min).
For its first 10 minutes CI ran beside it (``.ci/run`` at ``45d1404``, 584 s), and ``make
model`` ran beside its layout and the first part of its sign-off. The layout repeats exactly
at a fixed thread count, and came out the same as release 2.0's (below).

Sign-off verdicts
-----------------

``make signoff``, every check passed::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 45 s
    PASS  placement    4 of 4 items passed, 49 s
    PASS  structure    7 of 7 items passed, 55 s
    PASS  grid         7 of 7 items passed, 80 s
    PASS  design       14 of 14 items passed, 132 s
    PASS  frozen       4 of 4 items passed, 160 s
    PASS  crossings    4 of 4 items passed, 178 s
    PASS  equiv        6 of 6 items passed, 294 s
    PASS  lvs          7 of 7 items passed, 296 s
    PASS  parasitics   3 of 3 items passed, 351 s
    PASS  electrical   13 of 13 items passed, 351 s
    PASS  slack        42 of 42 items passed, 353 s
    PASS  corners      11 of 11 items passed, 353 s
    PASS  macros       11 of 11 items passed, 588 s
    PASS  bench        15 of 15 items passed, 731 s
    PASS  coverage     3 of 3 items passed, 978 s
    PASS  power        3 of 3 items passed, 1146 s
    PASS  exceptions   3 of 3 items passed, 1341 s
    PASS  clocks       19 of 19 items passed, 1341 s
    PASS  constrained  19 of 19 items passed, 1342 s
    PASS  sdc          20 of 20 items passed, 1344 s
    PASS  ir           2 of 2 items passed, 1368 s
    PASS  gatesim      24 of 24 items passed, 1380 s
    PASS  rtl          6 of 6 items passed, 1528 s
    PASS  routing      5 of 5 items passed, 1627 s
    PASS  drc          3 of 3 items passed, 1715 s
    PASS  mutants      2 of 2 items passed, 1816 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        12 of 12 items passed, 0 s
    PASS  faults       5 of 5 items passed, 180 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sunward_mru-d256: 30 passed; not applicable: antenna, rebuilt, levels, record

After the sign-off, the project's own checks on the routed layout with the sign-off's
parasitics passed, each with its failing case: divider phase, reset state (RTL and netlist),
scan flush of the 16 chains, crossings and clock tree at SS and FF, and the views check
(``VIEWS PASS 33 items``).

The mutant and coverage notes of the same run::

    note: control: 90.0% by the design's own bench alone, which is what binds at a release
    note: survivor 101 (control): .../rtl/mru_dirty_log.sv:230: u_dirty_log.walk_live[1]
          stuck at 0 as the condition of 'end else if (walk_live[path]) begin', in the
          logic of u_dirty_log.fetched_q

Then ``signoff run signoff/sunward_mru_d256.toml --release`` at ``36ae616``, on the same
build, exited 0 after 1,919 s (excerpt; every check passed)::

    ...
    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        42 of 42 items passed, 233 s
    PASS  mutants      2 of 2 items passed, 1676 s
    PASS  goals        12 of 12 items passed, 0 s
    PASS  faults       5 of 5 items passed, 174 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS sunward_mru-d256: 31 passed; not applicable: antenna, rebuilt, levels

The same layout as release 2.0
------------------------------

``make compare_2_0 RELEASE_2_0_BUILD=...`` against the build folder of release 2.0's clean
run at ``c00856a``::

    identical: d256/run/synth/sunward_mru.v          sha256 0fecd11d...5701c1f
    identical: .../d256/6_final.def                   sha256 e20a973e...163ae3
    sha256 c479456e...6de6452  release 2.0's 6_final.gds
    sha256 35ec13c4...71540c877  release 2.0.1's 6_final.gds
    PASS 14206725 records, identical apart from the write times of 275 BGNLIB and BGNSTR records
    FAIL record 6702289 differs (type 0x1003 against 0x1003)
    compare_2_0: a moved coordinate fails, as it must

The GDS cannot be equal byte for byte, because the stream keeps the time of its writing in
the library header and in each of the 274 structure headers. Two writes of release 2.0's
own layout (its clean run and another build of the same DEF in the working build folder)
differ in the same 275 records and nowhere else. ``eco/gds_compare.py`` therefore compares every record and
allows only those date fields to differ, and its failing case moves one coordinate. The
clock tree, crossing and floorplan reports of the own checks give release 2.0's figures to
the last digit (core insertion 291.9 ps at SS with 61.2 ps of skew, crossing skew 33.3 ps
at SS and 33.8 ps at FF).

Mutants before and after
------------------------

==========================  ======================  ====================================================
Mutant of the draw          release 2.0             release 2.0.1
==========================  ======================  ====================================================
all (30)                    30 caught, 100%         30 caught, 100%
control (20)                18 caught, 90%          19 caught, 95%, with 1 proved equivalent (94)
101, ``walk_live[1]``       survived                survives; unreachable, ``make walker_live_proof``
103, head slot compare      survived                caught by ``mark_queue_backlog``
==========================  ======================  ====================================================

At ``--release`` only the design file's bench binds, which gives 100% and 90%.

- ``mark_queue_backlog`` (mutant 103): each path is lost with a full ring of 296 lines, each
  with its own region, all in one log bank and each in its own word, so the walker's queue
  fills while its oldest region waits. The faults check planted the mutant on each walker
  (``mark_queue_overwrite_a``, ``_b``), and the run failed with "region 1227 was marked at
  cycle 1260 and never streamed after it" (walker A) and "region 1437 was marked at cycle
  9804 and never streamed after it" (walker B). The locked loss run missed it at 256
  because its lines i and i + 256 share a region.
- ``make walker_live_proof`` (mutant 101, which is 102 of release 1.0's draw): with every
  block input free, the ingress, sequencer, completion, egress and dirty log of the copy
  never show the walker's last read stage set while the log sees the path live, for both
  walkers. k-induction at depth 2, about 50 s. Its bad case, an egress that goes live
  without waiting for its walker (``tests/cases/walker_live_early``), gives a counterexample
  at step 285 of a bounded search from reset, under a directed workload. The proof assumes
  that the divider phase alternates outside a core reset.
- The term of mutant 101 stays in the RTL. It costs no cell of its own in release 2.0's
  netlist (an estimate from the flag's input cone), and it is listed for a later RTL
  release in the specification.

Release 1.2 under the new runs (``make bench_2_0_1_on_1_2``, release 1.2's copy with both
release 2.0 bench patches): ``full_ring_unaliased`` and ``mark_queue_backlog`` pass.
``occupancy_top`` fails there, as it must at depth 201: "OCCUPANCY reached 200 with the
tracker full, not 201". With mutant 103 planted on release 1.2's copy, the locked
``loss_regions`` fails on either walker ("region 1350 was marked at cycle 1148 and never
streamed after it" on walker A), so release 1.2 has no gap there. Its survivor 101 is the
same term, not proved on its copy.

OCCUPANCY at its top
--------------------

``occupancy_top`` holds both paths' acknowledges, so no line completes and the workload
fills the tracker. It read OCCUPANCY over AXI4-Lite throughout, each read in 0 to 256 with
the upper bits clear, and at the top::

    OCCUPANCY 256 with 256 lines accepted and not completed

The value stays 256 while completions stop, not for one cycle only as release 2.0's record
said. After the drain it read 0. The run passed with seeds 1 to 8 in the simulator and
seed 1 in Verilator. On a copy with an 8-bit field (``occupancy_field_narrow``) it fails
with "OCCUPANCY read 0 with 256 lines accepted and not completed", in CI and in the faults
check.

Pipeline model
--------------

``make model`` at ``45d1404``, two threads, 776 s in all::

    model_admission_room_two fails with admitted line meets a full tracker, as it must
    messages PASS      14205540 states, 79962170 rules fired in 200s.
    pipeline PASS      3989173 states, 7212905 rules fired in 209s.
    pipeline_2_0 PASS  3055125 states, 4842792 rules fired in 165s.

The five earlier bad cases failed as they must. The 1.x setting gives the state count of
before. ``pipeline_2_0`` has release 2.0's admission at depth 3 with four lines written
back to back, and the specification (Protocol model) gives why depth 3 stands for 256. Its
bad case, room for two lines, meets a full tracker at the fourth line, as the RTL proof's
bad case does at line 256.

Coverage and time
-----------------

Coverage with all runs: 99.775% of lines (885 of 887) and 99.729% of branches (368 of
369), the carry into the upper half of the resync streamed-region count as before.

CI (``.ci/run`` on a clean clone, an empty HOME and only PATH) passed in 584 s at
``45d1404``, with the new runs and their faults, the walker-live proof and its bad case,
and the pipeline model with release 2.0's admission (165 s) in it, while the clean run's
layout used 8 cores. At ``9fb40c8`` (this record's commit) it passed in 514 s, alone on the
machine.

What failed or went unchecked
-----------------------------

- Mutant 101 remains a survivor of the sign-off's own analysis, which did not prove it
  equivalent; the project's proof settles it under the stated divider-phase assumption and
  on release 2.0's copy only.
- The walker-live bad case needs a directed workload, and covers path B alone; with every
  input free the search did not pass the log's first sweep within the limit.
- The pipeline model with release 2.0's admission runs without faults or LOG_CLEAR, at
  depth 3; runs with them did not finish within 15 minutes. A retrain or loss with a full
  ring is covered by the bench at 256 only.
- The 1.x admission is not modelled as the RTL forms it (its threshold is below zero at
  depth 2); its bound rests on release 1.2's occupancy proof.
- ``make model`` ran beside the clean run's layout, not alone.
- Still listed and not this job: the typical-only SRAM views, the 1.x line's thin hold at
  the completion number registers, and the thin hold of release 2.0 (+9.3 ps in shift at SS).
