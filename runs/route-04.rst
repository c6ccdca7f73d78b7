Route 04: M8 and M9 mesh at half pitch, SRAM clocks aimed 20 ps ahead
=====================================================================

Route-04 is the frozen RTL (commit ``3f06022``) laid out again with the power grid and
SRAM clock changes of commits ``01b44ce`` and ``57bbe65``. It answers the two items that
route-03 left open: static IR drop of 3.75% on VDD and 2.74% on VSS, and 87.1 ps of core
skew once the SRAM clock pins are counted.

Where the drop was
------------------

The sign-off's drop files of route-03 give the voltage of every cell and macro pin. To
split the drop by level, ``scripts/ir_layers.tcl`` was run on route-03's database with the
sign-off's instance power and feed points, first as it is (26.3 mV and 19.1 mV, as the
sign-off found), then with the grid made ideal from the top down, one level at a time.
The drop each step removes is that level's share at the worst pin of each rail:

======================================  ==========================  ==========================
level                                   VDD at log bank 3 (mV)      VSS at the log row
                                                                    channel, keep-out edge (mV)
======================================  ==========================  ==========================
feed points, M8, V8 and M9              20.0                        10.1
V7 and M7                               2.2                         3.9
V6 and M6                               2.4                         1.2
V5 and M5                               0.7                         0.6
V2 to V4 stacks, macro M4 stripes       1.0                         1.3
M1 and M2 rails                         0.0 (a macro pin)           2.1
total                                   26.3                        19.1
======================================  ==========================  ==========================

With only M9 made ideal VDD fell to 9.5 mV, with only M8 to 19.8 mV. By region the mean
VDD drop was 19 to 21 mV over the log rows, the replay fields and the header banks, 15 mV
in the east strip and 9 mV in the west strip, so the drop was global and lay in the top
mesh. The VSS point at the keep-out's north edge also lost 3.9 mV in M7, because the
nearest VSS M8 strap that meets M7 lies 12 um from the edge.

Fix
---

M8 and M9 carry no signals, so their straps went from 1.6 um at 15 um per rail to 1.9 um
(the rules allow at most 2 um) at 7.5 um. That lowers each layer's sheet per rail from
3.8 to 1.6 ohm/sq and halves the M7 run between M8 crossings. M5 to M7 are unchanged, so no
signal track is lost, and the feed points stay at the plan's 30 um. Before any routing the
same analysis on route-03's cells with the new grid gave 7.5 mV on VDD and 11.1 mV on VSS,
and a 15 um feed array would have given 5.7 and 7.7 mV; the 30 um array was kept.

The tree now aims each SRAM clock 20 ps ahead of its address registers, from at most three
levels up, against 40 ps from up to four levels before.

Results
-------

The sign-off's ``ir``, ``power``, ``parasitics``, ``slack``, ``clocks``, ``routing`` and
``drc`` checks were run on route-04 (run ``g2``, not a whole run)::

    PASS  slack        42 of 42 items passed
    PASS  power        3 of 3 items passed
    PASS  routing      5 of 5 items passed
    PASS  clocks       19 of 19 items passed
    FAIL  ir           2 of 3 items passed
            fail pending/*: nothing fails under the pending row sunward_mru:ir: remove the row
    PASS  drc          3 of 3 items passed
    figures: power_mw=198.5 setup_slack_ns=0.08223 hold_slack_ns=0.008551

===========================  ===============  ===============
figure                       route-03         route-04
===========================  ===============  ===============
VDD drop                     26.3 mV, 3.75%   7.7 mV, 1.10%
VSS drop                     19.1 mV, 2.74%   11.6 mV, 1.66%
setup, hold (worst, ps)      +57.8, +4.7      +82.2, +8.6
core skew with SRAM pins     87.1 ps          80.0 ps
core, div2, div4 insertion   287.4, 255.0,    261.2, 225.4,
                             259.4 ps         226.8 ps
global route, M6 and M7      40.0%, 27.0%     40.0%, 26.7%
===========================  ===============  ===============

The only ``ir`` fault is the pending row, which was then removed. Setup and hold are
those of the seven checks, not of a whole run.

The clock tree report passed at exactly 80.0 ps: the routed leads came out at 15 to 44 ps
against the aim of 20 ps, because each SRAM's own buffer drives a long wire whose routed
delay is 20 to 60 ps under the tree's estimate, most in the egress fields. The report
shows room in every SRAM path at SS: at least 73 ps of hold slack into an SRAM, 111 ps of
setup into it and 283 ps out of it. The ECO on the routed layout therefore gained a step
that delays each SRAM pin leading the latest core register by more than 65 ps (commit
``bac54b8``). A trial of it on this layout put one or two buffers at 16 of the 20 SRAMs,
with setup unchanged at +75.9 ps and hold at +13.2 ps in the flow's report. The picture
below is of route-04 after that trial ECO. Neither the clock tree report nor the
sign-off was run on the trial; route-05 has both.

.. image:: route-04.png
   :width: 640
