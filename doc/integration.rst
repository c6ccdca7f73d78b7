=============================
Sunward-MRU integration notes
=============================

Sunward-MRU is hardened as one flat block with its clock root, divider and
register port on the east edge. These notes give what the chiplet around it
must provide. Ports, formats and registers are in Sunward-MRU ports and
registers, and the design in the Sunward-MRU specification.


Clocks and the sync pulse
=========================

- ``clk_core`` comes from the chiplet PLL through the pin on the east midline.
  The block makes ``clk_div2`` and ``clk_div4`` from it, and no divided clock
  leaves the block.
- The neighbours divide the same PLL output. All dividers take the same
  ``clk_div_sync`` pulse from the chiplet clock controller, so they rise on the
  same ``clk_core`` edges. The specification's section Clocks and modes gives
  the edges that follow the pulse.
- The pulse must come while all three resets are asserted. A pulse outside
  reset moves the phase, which the running logic does not expect.
- ``scan_clk`` is asynchronous and used only in shift. The tester holds
  ``clk_core`` and ``scan_clk`` low while ``scan_en`` changes.


Resets and bring-up
===================

The three reset pins are active low. Each is asserted asynchronously, may be
released at any time, and is synchronized in its own domain, so each domain can
be reset alone. In shift mode the functional resets are held inactive.

At power-up:

#. Assert all three resets and start ``clk_core``.
#. Send ``clk_div_sync``.
#. Keep each reset asserted for at least four cycles of its own clock after the
   first ``clk_div4`` edge that follows the pulse, then release the resets in
   any order.
#. The log is swept to all ones, and ``mesh_wr_ready`` rises when the sweep
   ends (STATUS bit 4 falls).
#. Software writes WINDOW_BASE. Once the replicas are known to agree, it writes
   1 to LOG_CMD, waits until LOG_CMD reads 0 and sets CTRL.RESYNC_EN.
#. The link layer restarts each remote's sequence at 0 and sends PATH_UP on
   that path's sideband.

If software sets RESYNC_EN without clearing the log, the resync walker streams
every region of the window once both paths are live, which is slow but safe.


Port budgets
============

Each port's budget is the neighbour's share of the path, the external delay
that Sunward-MRU ports and registers, section Ports, lists. The minimum is 0 on
every port.

- Core ports count from the mean clock arrival at the block's port registers.
- Divided-clock ports count from an ideal divided edge at the ``clk_core`` pin.
  The neighbour times its side from its own divided edge of the same PLL edge.
  The block pads its divided inputs for hold, so the neighbour needs no hold
  margin of its own beyond a minimum of 0.
- Every port is timed with a BUFx2_ASAP7_75t_R driver and a 4 fF load. A
  weaker driver or a larger load on the chiplet side must be budgeted there.
- ``pa_ack``, ``pb_ack`` and ``mesh_rgn_done`` have no ready. The neighbour
  sends at most one transfer per cycle of the port's clock.
- The pins are 390 on the west edge, 693 on each of the south and north edges
  and 143 on the east edge. The pin order is handed over with the views.


Power
=====

The block is fed on M9 at a regular array of supply points, 30 um apart per
rail to start, and its M8 and M9 mesh crosses the keep-out over the base die's
power TSV field. The specification's 2% drop (14 mV at TT) is the block's own,
from its supply points inward. The chiplet's grid adds its drop to those
points, so the chiplet's budget must hold the sum. The block draws about 104 mW
in its macros and an estimated 50 to 60 mW in logic at TT.


Scan
====

There are 16 chains, ``scan_in[i]`` to ``scan_out[i]``, each inside one clock
domain, shifted on ``scan_clk`` at 10 ns with ``scan_en`` high. The chain
lengths come with the hand-off views.


Hand-off views
==============

The Makefile builds these from a clean checkout.

.. list-table::
   :header-rows: 1

   * - view
     - contents
   * - GDS
     - the routed block with its twenty macros
   * - LEF
     - the abstract, with the pins on their edges and the block covered by obstructions
   * - Liberty
     - one view at SS and one at FF, each written with one corner loaded
   * - netlist
     - the final netlist with the scan chains stitched
   * - SPEF
     - parasitics at each corner
   * - SDC
     - constraints for ``func`` and ``shift``
   * - pin order
     - the pins of each edge in order
   * - crossing report
     - worst setup and hold slack and measured skew of each crossing at SS and
       FF

The macros have only a typical Liberty view, so the timing views and the
crossing report rest on a derated typical model and are estimates.
