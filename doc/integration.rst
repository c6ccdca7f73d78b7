=============================
Sunward-MRU integration notes
=============================

Sunward-MRU is one flat hard block, 292.572 x 208.980 um, with its clock root,
divider, register port, resets and scan on the east edge. It takes mesh writes
on the west edge and sends each line down path A on the south edge and path B
on the north edge. These notes give what the chiplet around it must provide and
what it receives. The ports and registers are specified in Sunward-MRU ports
and registers, and the design in the Sunward-MRU specification.

Release 2.1 is the release for integration. It is the full-depth derivative,
with 256 tracker entries per path, laid out afresh from synthesis in the
outline, keep-out, pins and supply grid of every earlier release, and judged by
its own configuration, ``sunward_mru-d256``, in ``make signoff`` (see Release
2.1 below).

Releases 1.0 to 1.2, the 1.x line at 201 tracker entries, are no longer signed
off. All three release a flagged resync entry without setting its region's bit,
so a region written while the copy engine held it is not offered again if a
LOG_CLEAR came during the copy. At the 480 ns round trip release 1.2 reads
77.26% of the line rate over the testbench's 20,000-cycle window, 98.40% scaled
by 256/201, below the bar of 99%. Their sections below describe them as
released.

Figures below come from release 1.0's layout and its clean ``make signoff``
run, release-1.0 (commit e08b0f2), unless a row names another run. The
outline, pins, keep-out and supply grid are the same in every release. Release
2.1's own figures are in its section below and in the README. On release-1.0 the
sign-off gave SIGNOFF PASS, with all 28 of its applicable checks passing, the
static IR drop among them (see Power). Every project check that ``make
signoff`` ran after it passed on the same layout, and each of their bad cases
failed as it must. These are the four-state simulations, scan flush,
reset state on the routed netlist, the crossing and clock tree reports at SS
and FF, and the views check. The clock tree report measures 57.9 ps of
``clk_core`` skew at SS and 51.8 ps at FF, SRAM clock pins included, against
80 ps. The 93.9 ps that the earlier build (commit 03d3f1b) measured is gone.
The ingress proof, the floorplan check and the equivalence target run in CI
and were not part of this run.

Release 1.1, the functional ECO described below, was signed off by its own
configuration in the clean ``make signoff`` of ``runs/release-1.1.rst``, which
rebuilt release 1.0 as well. Its figures differ from release 1.0's only as its
section says. Release 1.2, the recovery ECO on release 1.1 described below,
was signed off by its own configuration in the clean ``make signoff`` of
``runs/release-1.2.rst``, which judged releases 1.0 and 1.1 again with the
same figures. Release 2.0, the full-depth derivative described below, was laid
out afresh and signed off by its own configuration in the clean ``make
signoff`` of ``runs/release-2.0.rst``.


Release 1.1
===========

Release 1.1 is release 1.0's routed layout with a functional ECO of the resync
walker, which fixes two faults in its handling of ``mesh_rgn_done`` (RS-1 and
RS-2 of the design review). The ports and registers document, section Dones,
gives the outcome of a done at every delay around a release in both releases.
For the chip team the release changes this.

- Function. A second done on the port in the cycle before its entry's release
  now restarts the wait, where release 1.0 lost it with no error. A done for a
  region that waits at the offer is now ignored and sets ERROR.RGN_DONE, where
  release 1.0 released the entry and cleared the region. A copy engine that
  repeats a done must still do so before it takes the region again.
- Timing arcs. ``mesh_rgn_done_number`` now also feeds the walker's release
  decision in the cycle it arrives, so its setup requirement to ``clk_core``
  in func at SS rose from at most 17.5 ps to at most 241.5 ps (worst table
  entry of each bit), and from at most -29.8 ps to at most 112.6 ps at FF.
  That is still inside the 375 ps budget of the port (see Port budgets), and
  sign-off meets it. Its hold requirement fell by up to 69 ps, and that of
  ``mesh_rgn_done_valid`` stayed within 1 ps while its setup requirement
  rose by up to 31 ps. The input capacitance of the 18 completion pins moved
  by -5.8 to +3.6 fF, since each now also drives a buffer of the ECO and its
  wire was routed again. Elsewhere the arcs moved by a few picoseconds: the
  detailed router also wired four ``clk_core`` leaf nets again beside the new
  wires. At SS the clock-to-output arcs of ``mesh_cpl_tag``,
  ``mesh_rgn_valid`` and path B moved by -13 to +11 ps, the setup
  requirement of ``mesh_rgn_ready`` rose by 9 ps, and path B's input
  requirements moved by up to 2 ps, except ``pb_sb_valid``, whose hold
  requirement rose by 9 ps at SS and 4 ps at FF. Path A's arcs moved by less
  than 0.5 ps.
- Clocks. The tree's cells are release 1.0's, in their places. With the four
  leaf nets wired again, ``clk_core``'s skew stays 57.9 ps at SS and 51.8 ps
  at FF, and ``clk_div2``'s moved from 14.4 to 16.3 ps at SS and from 22.8 to
  23.7 ps at FF (the project's clock tree report).
- Power. The sign-off's power at TT on the workload moved from 198.66 to
  198.68 mW, and the static drop stays 1.22% on VDD and 1.23% on VSS.

It does not change the outline, the pins and their order, the LEF, the scan
chains, the clocks' sources and the tree's cells, the resets, the port
budgets, the supply grid and its feed points, or the SRAM views. The figures above come from
``eco/views_compare.py`` on the two releases' views in the clean run of
``runs/release-1.1.rst``, whose report is also excerpted there.

Release 1.2
===========

Release 1.2 is release 1.1's routed layout with a functional ECO of the
ingress, signed off at its release by the clean run of
``runs/release-1.2.rst``. For the chip
team it changes this.

- Function. ``mesh_wr_ready`` is low from edge E, at which a core reset takes
  effect, so the last beat is taken at E. Releases 1.0 and 1.1 could accept a
  beat at E+1 and drop it (RR-5, and the ports and registers document,
  section Resets). Outside a core reset the port behaves as before, since the
  skid register and the full flag that the release removes could never act.
- Scan. 339 scan flops are gone. Chains 2 to 7 and 9 to 12 are shorter, from
  986 flops (chain 2) down to 933 (chain 3), and chains 2, 10 and 12 now pass
  their data upright, since each lost an odd number of flops. The longest
  chain keeps 994 flops, so a shift still takes the same number of cycles.
  Release 1.1's chain list and patterns do not apply to release 1.2, and
  ``sunward_mru.scan_chains.txt`` of release 1.2 must be used.
- Mesh write arcs. The data, enable and header inputs now go through their
  port buffer and hold buffers straight to the input registers. Their setup
  requirement to ``clk_core`` fell by up to 102 ps at SS and 49 ps at FF, and
  rose by at most 15 ps, and their hold requirement moved by -48 to +18 ps
  at SS and -23 to +10 ps at FF (worst table entries). ``mesh_wr_ready``
  comes out 8 to 11 ps earlier at SS. The input capacitance of these pins fell
  by about 0.1 fF. Elsewhere the arcs moved by about a picosecond, because
  32 clock nets that lost sinks were routed again.
- Power and area. The sign-off's power at TT on the workload fell from
  198.68 to 197.53 mW, and the cell area from 10,499 to 10,269 um2; the static
  drop is 1.19% on each rail, from 1.22% and 1.23%.
- Clocks. 339 ``clk_core`` sinks and 20 of its leaf buffers are gone; the
  rest of the tree is release 1.1's. ``clk_core``'s skew stays 57.9 ps at SS
  and is 51.1 ps at FF (51.8 ps in release 1.1), with the SRAM clock pins.

It does not change the outline, the pins and their order, the LEF, the clock
sources, the resets, the port budgets, the supply grid or the SRAM views. The
figures above come from ``eco/views_compare.py`` on the views of releases 1.1
and 1.2 in the clean run of ``runs/release-1.2.rst`` (its report equals, line
for line, that of the trial layout of ``runs/release-1.2-trial.rst``), and
from that run's sign-off and clock tree reports.

Release 2.0
===========

Release 2.0 is the full-depth derivative, which the chip team takes for full
bandwidth on a long path. It is release 1.2's RTL with 256 tracker entries per
path and admission against the completion's read pointer, synthesized and laid
out afresh in release 1.2's outline, keep-out, pins and supply grid. It is a
drop-in for release 1.2 in the same chiplet floorplan, and it is judged by its
own configuration, ``sunward_mru-d256``, with the locked limits. For the chip
team it changes this.

- Bandwidth. The block sustains one line every two core cycles to both paths
  at the 480 ns round trip (``line_rate_pct`` 100.00 on the workload), where
  release 1.2 reads 77.26% over the testbench's 20,000-cycle window (98.40%
  scaled by 256/201, below the bar of 99%). The latencies stay 8 cycles
  from first beat to flit and, from a path-down message to the last flit, 11
  cycles at worst (behind another message) and 7 for a message alone.
- Function. Beat 0 is admitted while HEAD - FETCH is at most 253, and
  OCCUPANCY reads 0 to 256 where it read 0 to 201, and it holds 256 while
  completions stop with the tracker full, where release 1.2 holds 200 (the
  ports and registers document, section Mesh write). No other behaviour at the ports changes.
- Timing and power models. Placement and clock tree are new, so every
  Liberty arc is the derivative's own, and the mean clock arrival that the
  resolved constraints add to the core budgets is 277.3 ps at SS (262 ps on
  release-1.0). The sign-off's power at TT on the workload is 203.9 mW,
  against 197.53 mW in release 1.2, and the static drop is 1.09% on VDD and
  1.14% on VSS, against 1.19% on each rail.
- Size. Synthesis gives 59,329 cells and 15,696 registers, against 53,152 and
  14,001 in release 1.2, and the placed layout holds 77,937 cells.
- Scan. The 16 chains are stitched afresh, 14 on ``clk_core``, one on
  ``clk_div2`` and one on ``clk_div4`` (13, two and one before). The core
  chains hold 1,019 or 1,020 flops, the div2 chain 1,400 and the div4 chain 12,
  so a flush takes 1,464 shift cycles. Release 1.2's chain list and patterns do not apply, and
  release 2.0's ``sunward_mru.scan_chains.txt`` must be used.

It does not change the outline and pins of the LEF, the pin order, the
constraints (the same files as release 1.2's), the clocks and their sources,
the resets, the port budgets, the supply grid and its feed points, or the SRAM
views. The feed points written from the derivative's routed DEF equal release
1.x's 207 a rail exactly. ``make views_compare_2_0`` compares the hand-off
views with release 1.2's. The LEF, obstructions included, and the pin order
came out identical, the constraint files are the same files, and the boundary
constraints hold the same commands and objects, with values that follow the
layout's clock arrivals (by up to 16.6 ps in func at SS).

Release 2.1
===========

Release 2.1 is release 2.0.1's RTL with one change to the resync walker,
synthesized and laid out afresh in the same outline, keep-out, pins, pin order
and supply grid, and judged by ``sunward_mru-d256``. It is a drop-in for
release 2.0.1 in the same chiplet floorplan. For the chip team it changes this.

- Function. A region in which a line completes, or which is marked, while the
  copy engine holds it is offered again on ``mesh_rgn`` after its done, also
  when software writes LOG_CLEAR during the copy (the ports and registers
  document, section Region stream). Releases 1.0 to 2.0.1 do not offer such a
  region again once a LOG_CLEAR came during its copy. No other behaviour at
  the ports changes.
- Layout. Placement, clock tree and routing are new, so the Liberty arcs, the
  clock arrivals that the boundary constraints add to the core budgets, the
  divider gate's arrival that the block constraints add to the divided
  budgets, the scan chains, the power and the static drop are release 2.1's
  own. Release 2.1's views and its ``sunward_mru.scan_chains.txt`` must be
  used.
- Checks. ``make port_budget_report`` checks on the routed layout that every
  divided port is held to its budget from the ``clk_core`` pin (see Hand-off
  views), and the structure waiver for unread sideband inputs covers only
  bits 27 to 0 of ``pa_sb_data`` and ``pb_sb_data``.

It does not change the outline and pins of the LEF, the pin order, the clocks
and their sources, the resets, the port budgets, the supply grid or the SRAM
views.

Pins
====

Every signal pin is a single shape on the block edge. The pins of the west and
east edges are on M4 and those of the south and north edges on M5. Each edge is
listed from its lower coordinate in ``sunward_mru.pins.txt``, which gives every
pin with its layer and position.

.. list-table::
   :header-rows: 1
   :widths: 10 8 52 30

   * - edge
     - pins
     - interfaces, in pin order
     - span (um)
   * - west
     - 390
     - mesh write, completion, region stream
     - y = 42.0 to 167.0, around the midline
   * - south
     - 693
     - path A: flit valid and ready, acknowledge, sideband, then
       ``pa_flit_data[639:0]``
     - x = 134.1 to 270.6
   * - north
     - 693
     - path B, in the same order as path A
     - x = 134.1 to 270.6
   * - east
     - 143
     - AXI4-Lite read channels, ``scan_en``, ``scan_in``, ``scan_out``,
       ``clk_core``, ``clk_div_sync``, the three resets, ``scan_clk``, AXI4-Lite
       write channels
     - y = 21.4 to 187.4, ``clk_core`` at y = 104.5

Path A and path B lie at the same x on opposite edges, so the two adapters can
face the block from their own PHYs. The supply pins ``VDD`` and ``VSS`` are the
block's M9 straps (see Power).

The square keep-out over the base die's power TSV field, 74.20 um on a side at
(60.426, 67.500) to (134.622, 141.750), holds no cells and no routing on M1 to
M7. The abstract states it as an obstruction of its own on each of those
layers. The whole block is obstructed on M1 to M9, so chip-level wiring must
not cross it.


Clocks and the sync pulse
=========================

``clk_core`` (939.8 ps) comes from the chiplet PLL through the pin on the east
midline. The block divides it into ``clk_div2`` and ``clk_div4`` with two clock
gates beside the pin, and no divided clock leaves the block. ``scan_clk``
(10 ns) is used only in shift.

The neighbours divide the same PLL output, and their divided edges must fall on
the same ``clk_core`` edges as the block's. For this every divider takes the
same ``clk_div_sync`` pulse from the chiplet clock controller.

- ``clk_div_sync`` is a ``clk_core`` input with the mesh ports' budget of 375 ps
  against the mean clock arrival. The block registers it once.
- If the last ``clk_core`` edge that samples the pulse high is edge s, the phase
  counter is 0 after edge s+1, ``clk_div2`` first rises at edge s+3, and both
  divided clocks rise together at edge s+5 and every fourth edge after it.
- A neighbour's divider must give the same edges for the same pulse, counting
  its own sampling register, so that its divided ports meet the block's on a
  common edge.
- The pulse must arrive while the three resets are asserted. A pulse in
  operation moves the phase under running logic.
- No domain reset touches the phase counter, and it keeps counting on
  ``clk_core`` through shift, so the divided clocks rise on the neighbours'
  edges again after scan-shift exit. The tester holds ``clk_core`` and
  ``scan_clk`` low while ``scan_en`` changes.

The divider-phase simulation shows both divided clocks rising on the same
``clk_core`` edge after the pulse and after scan-shift exit. Its result is
``sunward_mru.divider_phase.txt``.


Resets
======

``rst_core_n``, ``rst_div2_n`` and ``rst_div4_n`` are active low and
asynchronous at the pins. Each is synchronized in its own domain. The div2
and div4 domains enter reset 2 to 3 of their clock cycles after the pin falls.
The core enters reset only on a div4 edge, the first one 2 or more core cycles
after ``rst_core_n`` falls (2 to 6 core cycles). Each domain leaves reset 4 to
5 of its clock cycles after its pin rises. The resets may be released in any
order, and each domain can be reset alone. In shift mode the functional resets
are held inactive.

At power-up:

#. Assert all three resets and start ``clk_core``.
#. Send ``clk_div_sync``.
#. Hold each reset for at least four cycles of its own clock after the first
   ``clk_div4`` edge that follows the pulse, then release the resets.
#. After the core reset ends, the dirty log is swept to all ones in 256 core
   cycles. ``mesh_wr_ready`` stays low until the sweep ends (STATUS bit 4
   falls).
#. Software writes WINDOW_BASE. Once the replicas are known to agree, it writes
   1 to LOG_CMD, waits until LOG_CMD reads 0, and sets CTRL.RESYNC_EN.
#. The link layer restarts each remote's sequence at 0 and sends PATH_UP on that
   path's sideband.

If RESYNC_EN is set without clearing the log, the resync walker streams every
region of the window once both paths are live, which is slow but safe.

After scan shift, all three resets must be asserted and released before any
traffic, because a core reset alone leaves the AXI4-Lite port and the other
div2 and div4 logic as the shift left them. The sync pulse need not be
repeated.

No port accepts a transfer while the logic behind it is in reset. A reset of
one domain alone does this at the ports:

.. list-table::
   :header-rows: 1

   * - port
     - core reset alone
     - div2 reset alone
     - div4 reset alone
   * - ``mesh_wr_ready``
     - low, and through the log sweep after it
     - unaffected
     - unaffected
   * - ``mesh_cpl_valid``, ``mesh_rgn_valid``
     - low
     - unaffected
     - unaffected
   * - ``mesh_rgn_done_valid``
     - dropped
     - unaffected
     - unaffected
   * - ``pa_flit_valid``, ``pb_flit_valid``
     - low
     - low
     - unaffected
   * - ``pa_ack_valid``, ``pb_ack_valid``
     - ignored
     - dropped
     - unaffected
   * - ``pa_sb_ready``, ``pb_sb_ready``
     - low
     - unaffected
     - low
   * - AXI4-Lite readies
     - low
     - low
     - unaffected
   * - ``axi_bvalid``, ``axi_rvalid``
     - a response already valid is held until taken. A request already
       accepted is answered. A write that reaches the core while it is in
       reset has no effect.
     - low
     - unaffected

What the neighbours see afterwards:

- Core reset alone: both paths start down and ignore acknowledges until a
  PATH_UP message, so the link layer must restart each remote's sequence at 0
  and send PATH_UP. The dirty record is lost, and the log is swept to all ones,
  so the copy engine will be asked for every region once resync is enabled,
  unless software clears the log. A sideband message accepted before the reset
  is lost.
- Div2 reset alone: both flit ports and the AXI4-Lite port idle. Path state and
  configuration survive, and each live path reissues from its acknowledge
  pointer when the reset ends, so the remote sees lines again that it may
  already hold. A register write accepted before the reset takes effect but
  gets no response.
- Div4 reset alone: the sideband readies are low, and a sender keeps any
  message it offers. The core keeps the last path state.


Port budgets
============

A port budget is the neighbour's share of the path, given as an external delay,
the same for inputs and outputs, with a minimum of 0. Every port is timed with
a BUFx2_ASAP7_75t_R driver and a 4 fF load, so a weaker driver or a larger load
on the chiplet side must be budgeted there.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget
     - counted from
   * - mesh write, completion, region stream, ``clk_div_sync``
     - ``clk_core``
     - 375 ps
     - the mean clock arrival at the block's port registers
   * - path A and B flits and acknowledges
     - ``clk_div2``
     - 940 ps
     - an ideal divided edge at the ``clk_core`` pin
   * - path A and B sidebands
     - ``clk_div4``
     - 1,690 ps
     - an ideal divided edge at the ``clk_core`` pin
   * - AXI4-Lite
     - ``clk_div2``
     - 1,030 ps
     - an ideal divided edge at the ``clk_core`` pin
   * - every data port in shift
     - ``scan_clk``
     - 4,000 ps
     - the mean clock arrival at the block's scan flops

For a divided port the block's insertion delay counts against its own share,
and the neighbour times its side from its own divided edge of the same PLL
edge. The block's constraints correct each divided budget by the divider
gate's arrival from the ``clk_core`` pin, so that it counts from the pin (see
Hand-off views). The block pads its divided inputs for hold, so the neighbour
needs no hold margin of its own beyond the minimum of 0. ``pa_ack``,
``pb_ack`` and ``mesh_rgn_done`` have no ready, and the neighbour sends at
most one transfer per cycle of the port's clock.

The mean clock arrival is a property of the layout. In the boundary
constraints below it is already added to each core budget, at each corner. On
release-1.0 it is 262 ps at SS, 206 ps at TT and 177 ps at FF for ``clk_core``
in func, and 279, 219 and 186 ps for ``scan_clk`` in shift.


Power
=====

The block is fed on its M9 straps, which cross the whole outline, the keep-out
included, and which are its ``VDD`` and ``VSS`` pins. The straps are 1.9 um
wide and 7.5 um apart on each rail (38 on VDD and 39 on VSS), with the two
rails alternating. The sign-off's drop analysis feeds each rail at an array of
points on these straps. Within 15 um of a macro the points are 15 um apart
both ways, on every second strap, and elsewhere they are 30 um apart, on every
fourth strap. The rows lie at y = 15 to 195 um. ``scripts/power_sources.py``
writes this array from the final DEF into ``signoff/sunward_mru.power.toml``
(``make power_sources``). On release-1.0 it holds 207 points a rail. The
30 um columns are on VDD at x = 7.83 + 30k um and on VSS at x = 4.08 + 30k um
(k = 0 to 9), and the finer columns lie midway between them near the macros.
The chiplet must deliver its supply at these points or at a denser array.

The specification allows the block 2% static drop per rail, 14 mV at the TT
supply of 0.7 V, from its feed points inward. The chiplet's own grid drop up to
those points adds to it, so the chiplet's budget must hold both. The block's
share of that budget is its limit, 2% of the supply per rail, rather than the
1.23% measured on release-1.0, because the measured drop changes with the
layout and rests on the estimated macro power.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - block power at TT on the workload
     - 199 mW
     - release-1.0 (commit e08b0f2)
   * - of it in the twenty macros
     - 165 mW
     - release-1.0 (commit e08b0f2)
   * - static drop on VDD
     - 1.22% (8.55 mV) at a core clock buffer between path A's replay banks
       1 and 2, against 2%
     - release-1.0 (commit e08b0f2)
   * - static drop on VSS
     - 1.23% (8.58 mV) at the same buffer, against 2%
     - release-1.0 (commit e08b0f2)

The sign-off counts the macro power as the macros' own Liberty power plus the
specification's 7 mW for each 256x128 and 4 mW for each 256x64 macro, 104 mW
for the twenty. That gives 165 mW in the macros rather than the specification's
104 mW, so its drop analysis is stricter than the specification's figure. The
grid is derived in the Sunward-MRU specification, section Power grid.


Scan
====

There are 16 mux-D scan chains, ``scan_in[i]`` to ``scan_out[i]``, each inside
one clock domain, so no chain needs a lockup latch. They shift on ``scan_clk``
at 10 ns with ``scan_en`` high. ASAP7's scan flop has only an inverted output,
so the data of a chain comes out inverted at each flop it passes. The phase
counter, the sync register and the reset synchronizers are not scanned.

.. list-table::
   :header-rows: 1

   * - chains
     - domain
     - flops each
   * - 1 to 7, 9 to 14
     - ``clk_core``
     - 993, except 994 in chains 4, 7, 11 and 14
   * - 0 and 15
     - ``clk_div2``
     - 700
   * - 8
     - ``clk_div4``
     - 12

``sunward_mru.scan_chains.txt`` lists each chain with its pins, domain and
length, traced through the final netlist. On release-1.0 the chains hold
14,325 of the block's 14,340 flops.


Hand-off views
==============

``make views`` builds these in ``build/views`` from the final routed database
on a clean checkout, and ``make layout`` includes it. Each corner's files are
named by SS, TT or FF, and each mode's by ``func`` or ``shift``.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - file
     - contents
   * - ``sunward_mru.gds``
     - the routed block, merged as the flow merges it, with the twenty SRAM
       macros placed as cells of their own names. The kit's macros have no
       layout, so those cells are empty and the SRAM layouts are merged by name.
   * - ``sunward_mru.lef``
     - the abstract: outline, every signal pin on its edge and layer, the M9
       supply straps, M1 to M9 obstructed over the block, and the keep-out on M1
       to M7
   * - ``sunward_mru.MODE.CORNER.lib``
     - the timing model of each mode at each corner, each written in a session
       with that one corner loaded, from the routed layout and its parasitics
   * - ``sunward_mru.v``
     - the final netlist, with the scan chains stitched and without taps and
       fill
   * - ``sunward_mru.CORNER.spef``
     - the parasitics, extracted as the sign-off extracts them. The kit has one
       set of extraction rules, so the three files hold the same extraction.
   * - ``sunward_mru.MODE.CORNER.sdc``
     - the block's constraints, resolved at that corner: the divided clocks on
       the divider's gates, the core budgets against a register at the mean
       clock arrival, and the divided budgets corrected by the gate's arrival
       (see below).
       They read on the netlist and parasitics alone, for flat timing.
   * - ``sunward_mru.MODE.CORNER.boundary.sdc``
     - the same constraints for the timing model: every clock on a port, and
       every budget as a number against ideal edges at the pins
   * - ``sunward_mru.pins.txt``
     - the pins of each edge in order, with layer and position
   * - ``sunward_mru.scan_chains.txt``
     - each chain's pins, domain and length
   * - ``sunward_mru.crossings.SS.txt``, ``.FF.txt``
     - worst setup and hold slack and measured skew at each crossing between
       the three clocks
   * - ``sunward_mru.divider_phase.txt``
     - the divider-phase simulation's log

The models fold the divided clocks onto the ``clk_core`` pin, because the
divider is inside the block. The boundary constraints therefore create
``clk_div2`` and ``clk_div4`` on the ``clk_core`` port as well, and time a port
path only against its own clock. In shift the model leaves out the one
exception between ``clk_core`` and ``scan_clk``, which lies inside the block,
so it may be tight there.

The two files differ on a divided input's minimum and a divided output's
maximum. The timer refers a divided port's delay to the divided clock's edge
at the divider's gate, so the block view adds the late arrival of ``clk_core``
at the gate output to each divided output maximum and takes it off each
divided input minimum. That holds every divided port to its budget from the
``clk_core`` pin, stricter only by the spread between the gate's late and
early arrival. The boundary view takes the correction off again and gives the
budgets themselves, because the model's arcs count from the ``clk_core`` pin
with the divider inside. The session that writes the views measures the
arrival at its corner on the built tree, as the sign-off and the project's own
checks do (the Sunward-MRU specification, section Port budgets), and ``make
port_budget_report`` checks the block constraints on the routed layout at SS
and FF. On release 2.1's layout with the sign-off's parasitics the arrival is
122.2 ps for ``clk_div2`` and 184.9 ps for ``clk_div4`` at SS, and 76.1 and
116.4 ps at FF (``runs/release-2.1.rst``). The sign-off judges the block constraints.

The crossing report on release-1.0 (commit e08b0f2), worst over each pair of
clocks:

.. list-table::
   :header-rows: 1

   * - crossing
     - setup at SS (ps)
     - hold at SS (ps)
     - skew at SS (ps)
     - setup at FF (ps)
     - hold at FF (ps)
     - skew at FF (ps)
   * - ``clk_core`` to ``clk_div2``
     - 154.9
     - 113.1
     - -35.7
     - 460.0
     - 62.7
     - -46.8
   * - ``clk_div2`` to ``clk_core``
     - 58.9
     - 127.2
     - 37.6
     - 439.8
     - 41.9
     - 47.5
   * - ``clk_core`` to ``clk_div4``
     - 92.3
     - 77.4
     - -16.9
     - 427.8
     - 50.6
     - -29.6
   * - ``clk_div4`` to ``clk_core``
     - 436.3
     - 169.2
     - 16.9
     - 704.7
     - 54.4
     - 29.3

Skew is the capture register's clock arrival less the launch register's, and
its limit is 80 ps. No register pair crosses between ``clk_div2`` and
``clk_div4`` in either direction.

``make views_check`` checks the views against each other and against the
sign-off run named by ``VIEWS_RUN``, and ``make signoff`` runs it after the
sign-off. It compares the LEF, the netlist, the pin order and the six models
pin by pin, holds each pin to its edge, links ``scripts/integration_top.v``
with the block as abstract and model and times it with each boundary file, and
times the netlist and parasitics with each block file.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup (ps)
     - hold (ps)
   * - func
     - SS
     - 30.7
     - 30.7
   * - func
     - TT
     - 218.3
     - 20.8
   * - func
     - FF
     - 281.9
     - 6.7
   * - shift
     - SS
     - 137.4
     - 9.8
   * - shift
     - TT
     - 289.3
     - 17.9
   * - shift
     - FF
     - 358.8
     - 3.6

These are the worst setup and hold slacks of the hand-off netlist, parasitics
and block constraints, at register and macro pins, and they equal the
figures of the sign-off run release-1.0 (commit e08b0f2) to within 0.001 ps.
The views check passed all 33 of its items on that run.


Estimates
=========

The SRAM macros have a typical Liberty view only, which is derated by 10% at
SS and FF. Every figure that includes an SRAM path is an estimate: the timing
models, the slacks above, the crossing report (the crossings into and out of
the replay banks), the macro power, and so the IR drop. The macro power is the
specification's figure added to the typical view's own.
