Placement 02: netlist with port admission, per-path sequence bases and TRACKER_DEPTH 201
=======================================================================================

The second placement takes the RTL of commit ``5ab395d`` (the mesh port admits a line only
when the tracker can take it, each path keeps its own sequence base, the sideband ports have
a ready and hold an accepted message, and the ports close during their domain's reset)
through synthesis, the floorplan and placement, with the scripts of commit ``96509ef``. Timing is at SS with the functional
constraints, 5% derates, setup uncertainty and ideal clocks, on placement estimates. No
clock tree was built on this database.

Synthesis
---------

TRACKER_DEPTH is 201. Synthesis reports 50,760 cells, 13,192 of them registers, and
26,728 um2, against 48,974 instances at the same depth before the admission logic and the
per-path bases were added. The count is 3.6% over the estimate of 49,000, and a smaller
tracker would lower the line rate below its bar, so the depth stays at 201.

Floorplan
---------

============================  ===================================================
die                           289.548 x 206.820 um (1.400:1)
keep-out                      73.44 um square, x 59.83 to 133.27, y 66.69 to 140.13
core outside the keep-out     53,427 um2
utilization at the floorplan  53.06% (scan flops and taps included)
scan chains                   16, stitched after global placement (13,193 flops listed)
============================  ===================================================

``make check_floorplan`` passes all 15 items, and ``make check_floorplan_bad`` fails all
15 on its bad case, as it must.

Placement
---------

Placement ends at 54.06% of the core outside the keep-out, with 57,861 cells, 3.1% of them
SLVT. Setup at SS after detailed placement::

    clock      wns_ps    tns_ps  failing
    clk_core     -92.0   -1533.2       23
    clk_div2     135.8       0.0        0
    clk_div4     299.3       0.0        0

The core clock misses the 47 ps allowed at this stage. The paths are new with the RTL of
this run:

- ``u_completion.retire_seq_q[15]`` to ``u_resync.chosen_region_q[*]`` (-92.0 to -70.9 ps,
  17 endpoints): the resync walker compares each table entry's hold sequence with the
  retire pointer and picks a region in the same cycle.
- ``u_completion.merge_live_a_q`` to ``u_resync.table_count_q[*]`` (-50.1 ps).
- ``u_egress_a.base_q[0]`` to ``u_egress_a.write_line_q[639]`` and ``ack_gap_q[15]``
  (-16.1 ps): the per-path base subtracted from the sequence before the header is written.

The earlier worst path, the tracker's mark region into the dirty log's read index, and the
mesh input path into the ingress no longer appear among the 25 worst.

Checks on this database
-----------------------

======================================  ======================================================
check                                   result
======================================  ======================================================
early sign-off on ``3_place.def``       PARTIAL, nothing failing: placement, exceptions,
                                        constrained and sdc pass (59,474 timed endpoints,
                                        8 exceptions)
equivalence of ``3_place.v`` with RTL   equivalent (exit 0), scan_en held low and scan_out
                                        left out on both sides, 20 macros compared at pins
======================================  ======================================================

Not checked here: the clock tree, global routing and hold.

.. image:: place-02.png
   :width: 640
