Release 1.1: functional ECO of the resync walker, SIGNOFF PASS
==============================================================

Release 1.1 is commit ``a792edb``, built by ``make signoff`` in a fresh clone with an
empty build folder. The run rebuilt release 1.0 from its unchanged RTL to GDS at 8 layout
threads, judged it with ``signoff/sunward_mru.toml`` and ran the project's own checks on
it. It then made the patched copy, synthesized it, derived the gate changes, ran the ECO
on release 1.0's final database, the layout's repair stage and the finish, wrote the
copy's views, judged the result with ``signoff/sunward_mru_eco.toml`` and ran the own
checks on that layout in the copy. Both sign-off runs used ``--record``. ``make signoff``
exited 0 after 11,519 s (3 h 12 min) at 8 layout threads, with no other sign-off run on the
machine.

An earlier clean run of the same kind, at ``bf590df``, was killed by the kernel for want of
memory in release 1.0's sign-off run, because CI ran on the same machine beside it. It was
stopped and started again at ``a792edb`` alone; nothing in it was judged.

Tests before and after
----------------------

The release 1.1 bench (``eco/bench.patch``) on release 1.0's RTL (``make
eco_source_bench``, seed 1), in the simulator and again in Verilator::

    resync FAIL  BENCH FAIL a second done at delay 5 went with the release of its entry,
                 with no error and no new wait (cycle 61971; 61975 in Verilator)
    stale_done FAIL  BENCH FAIL a stale done for region 81960 at the offer in table entry 0
                 was taken: STATUS 0000070a, ERROR 00000000 (cycle 9357)

``+test=stale_done`` is the directed case alone: in ``+test=resync`` the sweep fails first
on release 1.0. On the patched copy (``make eco_source``) both pass, ``resync`` in 4.0 s
and ``stale_done`` in 1.5 s of wall time, and the sign-off's bench, coverage, mutant and
gate-level checks of release 1.1 below run the whole bench on it. The message model
(``make model``) passes in its release 1.1 form (14,205,540 states in 291 s), and its new
bad case ``model_done_at_offer``, release 1.0's done match, fails on "replicas agree or
region dirty" as it must; ``make model`` is not part of ``make signoff`` and ran on
``08c7bbb``.

Sign-off
--------

Release 1.0, ``signoff/sunward_mru.toml`` (excerpt; every check passed)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 221 s
    PASS  slack        42 of 42 items passed, 495 s
    PASS  gatesim      24 of 24 items passed, 1388 s
    PASS  rtl          6 of 6 items passed, 1696 s
    PASS  drc          3 of 3 items passed, 1761 s
    PASS  mutants      2 of 2 items passed, 1821 s
    PASS  clocks       19 of 19 items passed, 1983 s
    PASS  ir           2 of 2 items passed, 1996 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    SIGNOFF PASS sunward_mru: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: power_mw=198.66 setup_slack_ns=0.030658 hold_slack_ns=0.003601 synth_cells=54293 cell_area_um2=10471 wire_length_um=9.9531e+05

The figures are release 1.0's of ``runs/release-1.0.rst``, to the last digit: the rebuilt
layout and its sign-off are those of the release. The run took 1,996 s.

Release 1.1, ``signoff/sunward_mru_eco.toml`` (excerpt; every check passed)::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 282 s
    PASS  frozen       7 of 7 items passed, 422 s
    PASS  slack        42 of 42 items passed, 528 s
    PASS  gatesim      24 of 24 items passed, 1279 s
    PASS  rtl          6 of 6 items passed, 1564 s
    PASS  clocks       19 of 19 items passed, 1596 s
    PASS  drc          3 of 3 items passed, 1671 s
    PASS  ir           2 of 2 items passed, 1694 s
    PASS  mutants      2 of 2 items passed, 1723 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        15 of 15 items passed, 0 s
    SIGNOFF PASS sunward_mru-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    figures: power_mw=198.68 setup_slack_ns=0.030924 hold_slack_ns=0.008103 synth_cells=54529 cell_area_um2=10499 wire_length_um=1.0087e+06

The run took 1,723 s. Setup is +30.9 ps at SS in func, at ``u_csr.b_resp[1]`` (release 1.0:
+30.7 ps at ``u_egress_b.flit_data[455]``), and hold +8.1 ps at FF in shift, at
``u_resync.done_number_q[15]``, release 1.0's worst hold pin (+3.6 ps there); the worst
func setup at TT and FF is now the RS-1 path into ``u_resync.entry_passed_q[0]``
(+183.2 and +264.3 ps). Equivalence proved all 14,340 registers' next states of the ECO'd
layout equal to the patched synthesis, and the RTL check the same against the patched RTL.
Mutants 29 of 30 (96.7%) and 19 of 20 in control logic, the same two survivors as in
release 1.0 (the ingress skid header and the dirty log's walker-live condition); coverage
99.3% of lines (905 of 911) and 98.4% of branches, on the patched RTL.

Frozen figures and the ECO's targets
------------------------------------

The frozen check compared the ECO's final DEF with release 1.0's, which the same run had
rebuilt: ports, pins, pin order, outline, clock tree and placement show 0 changes each,
the placement's 386 changes being the removed cells listed under ``except``
(``signoff/sunward_mru_eco.frozen.toml``, generated by ``eco/frozen_except.py`` from the
ECO's report), with no listed name unmatched. The goals::

    goals cells_added pass 660 (at most 700)
    goals cells_removed pass 386 (at most 400)
    goals cells_resized pass 0 (at most 0)
    goals cells_moved pass 0 (at most 0)
    goals nets_rerouted pass 2463 (at most 3000)

The cone generator found 153 changed register inputs and 575 new cells (18 port buffers);
the ECO stage reports 660 cells added with its sizing and buffering, 386 removed and 1,304
nets routed again, and the detailed router rewired the other nets of the 2,463 around
them. The layout's repair stage after it found setup +14.2 ps, hold +13.1 ps and no slew
or capacitance miss on the flow's own view, and added nothing: the sign-off counts the
same 660 cells. Of the 575 cells, 567 remain under
their ECO names in the final DEF, within x = 20.6 to 267.1 um and y = 134.7 to 203.9 um
(the port buffers at the west edge). The ECO's final DEF and release 1.0's are
bit-identical to those of the trial builds in the working checkout.

Touched paths
-------------

``make touched_paths`` on each layout with its own sign-off's parasitics, worst slack at
the data pins of each group, in ps. ``done_number`` is the completion number and valid
registers behind ``mesh_rgn_done_number``; the others are the registers whose inputs the
ECO changed. Where the sign-off names the same pin as its worst (the hold at
``u_resync.done_number_q[15]`` at FF), the two agree to 0.1 ps.

=============  =====  ======  =================  =================
group          mode   corner  setup 1.0 / 1.1    hold 1.0 / 1.1
=============  =====  ======  =================  =================
done_number    func   SS        154.0 / 145.7       45.4 / 50.2   
done_number    func   FF        348.4 / 345.2        6.7 / 11.6   
done_number    shift  SS       5316.2 / 5307.2      42.7 / 46.9   
done_number    shift  FF       5512.5 / 5508.8       3.6 / 8.1    
entry_done     func   SS        248.3 / 77.9        96.0 / 199.9  
entry_done     func   FF        562.6 / 495.5       40.5 / 88.2   
entry_done     shift  SS       9036.7 / 8866.3      96.0 / 199.9  
entry_done     shift  FF       9351.0 / 9283.9      40.5 / 88.2   
entry_hold     func   SS        136.6 / 51.3       120.7 / 119.7  
entry_hold     func   FF        504.4 / 455.6       51.3 / 52.8   
entry_hold     shift  SS       8925.0 / 8839.7     120.7 / 119.7  
entry_hold     shift  FF       9292.8 / 9244.0      51.3 / 52.8   
entry_passed   func   SS        335.9 / 37.5       127.3 / 160.9  
entry_passed   func   FF        630.7 / 264.3       53.5 / 70.2   
entry_passed   shift  SS       9124.3 / 5199.0     127.3 / 160.9  
entry_passed   shift  FF       9419.1 / 5427.9      53.5 / 70.2   
renewed        func   SS        246.1 / 108.2      200.7 / 271.6  
renewed        func   FF        554.8 / 485.5      105.5 / 151.6  
renewed        shift  SS       9034.5 / 8896.6     200.7 / 271.6  
renewed        shift  FF       9343.2 / 9273.9     105.5 / 151.6  
rgn_done       func   SS        116.2 / 99.0       257.9 / 325.7  
rgn_done       func   FF        497.3 / 478.0      128.6 / 174.0  
rgn_done       shift  SS       8904.6 / 8887.4     257.9 / 325.7  
rgn_done       shift  FF       9285.7 / 9266.4     128.6 / 174.0  
=============  =====  ======  =================  =================

The ECO's port comparison made the pass flops' setup the thinnest of these paths (+37.5 ps
in func at SS, from +335.9 ps), and the completion number registers' hold is no worse
than in release 1.0: +11.6 ps in func and +8.1 ps in shift at FF, from +6.7 and +3.6 ps,
since each completion pin now also drives a port buffer of the ECO.

Own checks
----------

Both layouts passed the same project checks, release 1.0's in the checkout on its
sign-off's parasitics and release 1.1's in the patched copy on the ECO's routed netlist and
its own sign-off's parasitics, and every bad case failed as it must::

    divider_phase: passed
    divider_phase_bad: the check failed on tests/cases/divider_counter_clock/..., as it must
    divider_held_bad: the check failed on tests/cases/divider_held_in_shift/..., as it must
    reset_state: passed
    reset_state_bad: the check failed on tests/cases/control_output_unknown/..., as it must
    scan_flush: passed on .../eco/6_final.v
    scan_flush: the check failed on scan_chain_swap, as it must
    reset_state_netlist: passed on .../eco/6_final.v
    crossing_report slow: passed
    crossing_report fast: passed
    crossing_report failed on crossing_late_capture, as it must
    clock_tree_report slow: passed
    clock_tree_report fast: passed
    clock_tree_report failed on clock_tree_slow_leaf, as it must
    touched_paths slow: passed            (func, then shift)
    touched_paths fast: passed
    touched_paths failed on touched_paths_early_done, as it must
    VIEWS PASS 33 items
    views_check failed on the bad case, as it must

(release 1.1's lines shown). Scan flush shifted all 16 chains of each layout. The
crossings' worst skew is 37.6 ps at SS and 47.5 ps at FF in both releases. The clock tree
report at SS, release 1.0 and then release 1.1::

    domain     sinks  min_ps  mean_ps  max_ps  limit  late_ps  skew_ps  limit
    clk_core   12940   202.7    240.3   260.5    350    281.1     57.9     80
    clk_div2    1404   223.0    231.3   237.3    420    255.8     14.4     80
    clk_div4      16   223.9    225.7   226.2    420    242.0      2.3     80

    clk_core   12940   202.7    240.4   260.5    350    281.1     57.9     80
    clk_div2    1404   222.9    231.9   239.2    420    257.7     16.3     80
    clk_div4      16   223.9    225.7   226.1    420    241.9      2.3     80

At FF the skews are 51.8, 22.8 and 2.3 ps in release 1.0 and 51.8, 23.7 and 2.3 ps in
release 1.1. The views check of release 1.1 compared its views with its own sign-off run:
the worst setup and hold slack of every mode and corner agree to 0.001 ps, among them hold
+8.103 ps at ``u_resync.done_number_q[15]`` in shift at FF.

Views
-----

``make views_compare`` (``eco/views_compare.py``) compared release 1.0's views with release
1.1's in the same run. The text views are unchanged, and every Liberty model has changes
beyond 0.05 fF or 0.5 ps at about 690 of its 1,919 pins::

    sunward_mru.lef: identical
    sunward_mru.pins.txt: identical
    sunward_mru.scan_chains.txt: identical
    sunward_mru.func.FF.lib: 1919 pins, 688 changed beyond 0.05 fF or 0.5 ps
    sunward_mru.func.SS.lib: 1919 pins, 693 changed beyond 0.05 fF or 0.5 ps
    ...
    sunward_mru.shift.TT.lib: 1919 pins, 691 changed beyond 0.05 fF or 0.5 ps

In func at SS, worst table entries before and after (ps), from the report::

    mesh_rgn_done_number[15]: capacitance 8.259 -> 10.414 fF; hold_rising ... 204.53 -> 201.76;
                              setup_rising ... -37.76 -> 197.92
    mesh_rgn_done_valid:      capacitance 3.394 -> 4.748 fF; setup_rising ... 150.66 -> 181.72
    mesh_rgn_valid:           rising_edge cell_rise ... 760.98 -> 771.21
    pb_sb_valid:              hold_rising ... -360.29 -> -351.36

Of the 693 pins, 638 are path B's flit data, whose clock-to-output moved by -3.9 to +7.8 ps,
17 are the completion number (setup requirement up by 148 to 275 ps, hold requirement
down by up to 69 ps), and the rest are path B's flit valid and ready, acknowledge and
sideband pins, ``mesh_cpl_tag``, ``mesh_cpl_valid``, ``mesh_rgn_done_valid`` (setup
requirement up by up to 31 ps), ``mesh_rgn_valid``, ``mesh_rgn_ready`` and four scan pins,
the others each within 13.1 ps. Path A has no pin among them. The detailed router wired four ``clk_core`` leaf nets
again beside the ECO's wires (1,422 nets differ in their routing between the two final
DEFs, against 1,304 nets whose pins changed); the integration notes give the chip team's
summary.

Release bar, CI and what was not run
------------------------------------

- ``signoff run signoff/sunward_mru_eco.toml --release`` then ran on the same build, after
  the recorded figures were committed in the clone, and ended:

  ``SIGNOFF PASS sunward_mru-eco: 30 passed; not applicable: antenna, rebuilt, levels,
  faults``, with ``record`` matching all 22 recorded figures (``22 of 22 items passed``),
  in 1,688 s.

- CI (``.ci/run``) passed on a clean clone with an empty HOME in 1,438 s at ``0e607a6``,
  alone on the machine, after this run; that commit differs from the release commit only in
  records and documents. An earlier CI at ``100cbab`` passed in 1,942 s beside other jobs.
- A trial sign-off of the first ECO, whose cone generator took layout nets by their
  drivers' names, failed ``equiv``, ``rtl`` and ``gatesim`` on all 153 changed registers:
  release 1.0's timing repair had left cell ``_067077_`` on a net of the other polarity.
  The generator now keys the layout's own nets (``bf2eac3``); every other check of that
  trial passed.
- ``make model`` is not part of ``make signoff``; it ran on ``08c7bbb``. The message model
  has no cycle timing, so RS-1 is covered by the bench alone.
- The frozen check's ``clock_tree`` compares the tree's cells and connections; the four
  ``clk_core`` leaf nets that the router wired again are not among its changes.
- The project's own equivalence target (``make eqcheck``) was not run on the ECO's
  netlist; the sign-off's ``equiv`` and ``rtl`` checks compared it with the patched
  synthesis and RTL.
- Kept open and not part of this release: the thin hold margins at the completion number
  registers (+8.1 ps in shift and +11.6 ps in func at FF, from +3.6 and +6.7 ps in release
  1.0), the unused ingress skid register and full flag (survivor 7 of the mutant check
  and the ingress lines and branches that no run reaches are in its logic), and the typical-only SRAM views, so every
  figure at an SRAM is an estimate.

.. image:: release-1.1.png
   :width: 640
