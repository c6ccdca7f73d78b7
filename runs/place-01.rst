Placement 01: first full netlist through placement and a trial clock tree
==========================================================================

The first synthesized netlist of the whole block (55,685 cells, 13,919 registers,
27,356 um2 with the macros; netlist sha256 ``71159b58cd54c217...``) was placed with the
floorplan, pin, macro, grid and scan scripts in ``flow/``, and a trial clock tree was built on
the placed database. Timing is at SS with the functional constraints, 5% derates, setup uncertainty and
ideal clocks, on placement estimates. Nothing was routed.

Floorplan
---------

The outline comes from the netlist's cell area with every flop outside ``u_clock_reset``
counted as its scan twin, plus taps and macros, at 53% of the core less the keep-out.

============================  ===================================================
die                           293.328 x 209.520 um (1.400:1)
core                          60,376.6 um2, 1.08 um inside the die
keep-out                      74.36 x 74.25 um at (97.77, 104.62), 9.0% of the die
core outside the keep-out     54,855.5 um2
utilization at the floorplan  52.95% (scan flops and taps included)
scan flops                    13,904 swapped, 17 left plain in ``u_clock_reset``
log rows                      x 57.31 to 138.23 um, under and over the keep-out
path fields                   x 152.27 to 263.95 um, stacked (height above 196 um)
east strip                    29.38 um
============================  ===================================================

``scripts/check_floorplan.py`` passes all 15 items on this layout: utilization, outline,
keep-out shape and obstructions, no cell or M1 to M7 supply wire in it, the M8 and M9 mesh
across it, pin sides, macro count, orientation and channels, 16 stitched chains (13 on
``clk_core``, 2 on ``clk_div2``, 1 on ``clk_div4``) each traced to one domain root, and a
driver on every loaded net. The early sign-off run on the placed DEF passes its lock,
placement (taps), exceptions, constrained and sdc checks.

Placement
---------

Placement adds 1,807 port buffers and repair buffers, which take utilization to 54.14%
(64,308 cells, 7.5% of them SLVT). Setup at SS after detailed placement::

    clock      wns_ps    tns_ps  failing
    clk_core     -40.4    -288.7       24
    clk_div2     204.9       0.0        0
    clk_div4     296.1       0.0        0

The core clock is inside the 47 ps allowed at this stage. The failing paths come from the
RTL's logic depth and from where the placer puts the ingress:

- ``u_tracker.mark_region_b[13]`` to ``u_dirty_log.read_index_q[2]`` (-40.4 ps) and to
  ``mark_seq_q[*]`` and ``read_seq_q[*]`` (down to -16.8 ps): 14 gate levels, 421 ps of logic
  and 293 ps of wire. The two registers are 13 um apart, but the cone between them runs
  316 um through logic that other units share. Registering the tracker's mark region in the
  log before the index and sequence logic would remove it.
- ``mesh_wr_data[224]`` to ``u_ingress.main_data_q[224]`` (-36.1 ps): the placer puts the
  ingress near the sequencer, 214 um from the west pins, because the line it assembles is
  wider than the mesh port. The 375 ps input budget leaves too little for that wire.
- ``u_completion.read_index_q[0]`` to ``u_tracker.retire_region[8]`` (-2.3 ps).

The full list is in ``build/flow/reports/asap7/sunward_mru/base/3_place_timing.txt``, and
the picture in ``build/flow/reports/asap7/sunward_mru/base/place.png``. Logic fills the west
strip, the band between the two path fields and the strip over the north log row, while the
south-west corner stays nearly empty.

Congestion
----------

A global route of the placed database (M2 to M7, the platform's 25% adjustment) left
12,905 tracks of overflow, 0.2% of the resources, with 5.3% of the die above what detailed
routing can fill. The worst gcell, at 143%, is in the channel between log banks 1 and 2 just
under the keep-out. Almost all overflow lies over and beside the two log rows, where only M5
to M7 pass above the macros and the traffic between the west strip and the path fields has
to go round the keep-out. The router reported no gcell edge short of free tracks, so the
layout is expected to route, but this is the first place to look if it does not.

Two changes were tried, and neither was kept:

=======================================  ========  =========  ========  ===============
run                                      WNS (ps)  TNS (ps)   failing   overflow tracks
=======================================  ========  =========  ========  ===============
placement density 0.62 (kept)            -41.2     -315       24        12,905
placement density 0.50                   -182.3    -4,451     99        281
ingress held west of the keep-out        -299.9    -127,189   2,589     not routed
=======================================  ========  =========  ========  ===============

All three ran before the scan output fix below. A lower density cures the overflow but
spreads the tracker's three 256-entry read multiplexers, whose paths then fail by up to
182 ps. Holding the ingress beside its pins, as
the plan draws it, pushes the 624-bit line round the keep-out and pulls the tracker and log
apart.

Scan outputs and the synchronizers
----------------------------------

The first placement passed the project's own check, but the early sign-off run on its DEF found the D
inputs of the three reset synchronizers' first stages unconstrained. The netlist ties them low
on the same net as ``scan_out``, and the stitch step removed the tie cell when it took the
port off that net, so the inputs floated. The stitch step now removes a tie cell only when the
port was its last load, and renames the net that stays. The rerun has no floating net, and
its timing is the table above. The floorplan check now also fails on a loaded net with no
driver, which it had not looked for.

Trial clock tree
----------------

The tree is built from LVT buffers with clock wires estimated on M5. Each SRAM then gets a
buffer of its own, fed from two to four levels up the register tree, to clock it ahead of the
registers that drive its address. Latency is the late arrival at SS from the ``clk_core`` pin,
derates included, so the divided clocks include the divider's gate:

==========  ======  ========  =========  ========  =========  ================
domain      sinks   min (ps)  mean (ps)  max (ps)  skew (ps)  insertion limit
==========  ======  ========  =========  ========  =========  ================
clk_core    12,499  303.0     319.7      345.8     42.8       350
clk_div2    1,404   304.6     309.6      317.2     12.7       420
clk_div4    16      312.8     314.8      315.5     2.6        420
==========  ======  ========  =========  ========  =========  ================

Skew within each domain is under its 80 ps limit; the divided domains sit within 12 ps of
the core registers' mean.

The 20 SRAMs come 4.4 to 49.6 ps ahead of their address registers, 36.8 ps on average,
against the 40 ps aimed at. Before the SRAM buffers the tree had them 10 to 15 ps behind
the registers, and the core registers ended at 332 ps. The buffers load the upper levels of
the tree and cost 14 ps of core insertion, which leaves 4 ps under the 350 ps limit. A
separate SRAM branch taken near the root would keep that load off the register tree.
The trunk on M7 was not needed to reach 350 ps at this outline, but the margin is small.

Not checked
-----------

- Hold, and setup with the propagated tree, were not timed; the tree step skips repair.
- The port budgets were read with ideal clocks, so divided-clock ports carry no measured
  source delay yet.
- Nothing was routed beyond the global route above, and IR drop was not run.
- The netlist predates the current RTL, so every figure here moves with the next synthesis.
