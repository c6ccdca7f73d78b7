d256-01: first layout of the full-depth derivative
=================================================

The first layout of release 2.0 took release 1.2's patched RTL with ``TRACKER_DEPTH`` 256
(``eco/rtl_2_0_depth.patch``) through synthesis, the floorplan with release 1.2's outline
given (``flow/outline_given.tcl``), placement, the tree, routing, the flow's ECO and the
finish, in the flow variant ``d256`` at 8 threads, then one whole sign-off run. It decided
two changes: the derivative's ECO script and the admission patch.

Synthesis
---------

==========================  ==================  ====================  ==================
Figure                      release 1.2         plan for 2.0          d256-01
==========================  ==================  ====================  ==================
Cells (without macros)      53,152              about 61,000          59,380
Registers                   14,001              about 15,600          15,703
Area, cells and macros      27,037.3 um2        about 28,120 um2      28,075.9 um2
Cell area                   7,374.6 um2         about 8,455 um2       8,413.2 um2
==========================  ==================  ====================  ==================

The netlist meets the core clock by the synthesis estimate with 1 ps to spare.

Floorplan and placement
-----------------------

The floorplan is release 1.2's: the derivative's floorplan check passed all 21 items
against release 1.0's floorplan and reported 54.77% at the floorplan (53.00% for release
1.0 by the same formula). The placement kept release 1.2's density of 0.62 and the ingress
fence, which now holds 678 registers (release 1.0: 1,015, with the skid register).

The placement was read against release 1.0's, both placed with today's tools
(``3_place.def``, cells by their registers' unit names)::

    release 1.0: west strip (x < 60.4): cells 1525.2 um2 in 11974.5 um2 of rows, density 12.7%
    d256-01:     west strip (x < 60.4): cells 1809.2 um2 in 11974.5 um2 of rows, density 15.1%
    release 1.0: u_tracker  6872 registers  2505.5 um2  centroid 172.7  95.2
    d256-01:     u_tracker  8575 registers  3126.1 um2  centroid 187.0 122.0

The densest 10 um bin held 67.1% cells (release 1.0: 66.9%). As in the 1.x line the placer
put most of the logic beside the macro fields, and the larger tracker spread north and east
of release 1.0's.

Placed timing at SS with ideal clocks, scan flops, clock gates, 5% OCV and 3% uncertainty::

    clock      wns_ps    tns_ps  failing
    clk_core    -198.5  -10606.6      125     (release 1.0: -222.7, -7645.1, 79)
    clk_div2      86.0       0.0        0
    clk_div4     392.5       0.0        0

    -198.5  u_tracker.tag_slot_q[10]  u_tracker.retire_tag[6]
    -179.2  u_csr.window_base_q[2]    u_tracker.write_region_q[32]

The two new groups are the retire tag select, a 256-entry AND-OR tree with its wire to the
output register, and the window base into the write stage's eight region copies. Both met
once the tree was built and repaired (clk_core +49.8 ps, release 1.0 +39.3 ps at the same
stage), so the RTL was left as it was for timing.

.. image:: d256-01-place.png

Tree and routing
----------------

=================  ================  =================  ===============  ============
Stage              setup (ps)        hold (ps)          core skew (ps)   core max (ps)
=================  ================  =================  ===============  ============
tree               +49.8             +10.0              23.1             297.0
global route       -10.9, 4 ends     +10.0              102.1            398.4
routed, ECO        +17.9             +14.6              73.4             347.9
=================  ================  =================  ===============  ============

These are the flow's own stage figures (late arrivals with derates). Global routing left
117 gcell edges over the adjusted capacity by 120 tracks, all with free tracks (release
1.0: 207 edges), with M6 the fullest at 39.3%. The project's clock tree report on the
routed layout read core insertion 245.6 to 313.5 ps and 68.0 ps of skew at SS, within the
350 ps and 80 ps limits, but later than release 1.2's (260.5 ps, 57.9 ps): a branch of
4,090 sinks around the log banks north of the keep-out read 360 to 397 ps at global route.

Sign-off
--------

::

    FAIL  slack        41 of 42 items passed
          fail setup/func/SS: -0.000195 ns (at least 0), mesh_rgn_done_number[10] to
          u_resync.entry_passed_q[2]; 1 of 33382 endpoints miss, by 0.000195 ns in all
    FAIL  goals        11 of 12 items passed
          fail rate_at_round_trip: 98.4 (at least 99)
    figures: bench_line_rate_pct=98.4 power_mw=204.82 hold_slack_ns=0.013911
    SIGNOFF FAIL sunward_mru-d256 (not signed off): 27 passed; failed: slack, goals, record

The record check failed only because the configuration had no recorded row yet. DRC, LVS,
drop, equivalence, gate-level runs and the clock checks passed. The copy was remade once
during this run, so its coverage and mutant results are not quoted.

The setup miss was a port budget. Budgets count from the mean clock arrival, and the
constraints in the database still held the reference register that was at the mean when
the tree was built, while the routed tree came out about 20 ps later. With the sign-off's
parasitics the same path read::

    grt sdc: slack 23.6
    project sdc re-read: slack 0.5

The derivative's ECO script (``flow/eco_d256.tcl``) now reads the constraints again after
each extraction and repairs setup with 5 ps in hand. Setting the kit's via resistances
before extraction, tried first, changed no slack.

The rate miss is in the admission. Every line lives 509 cycles from allocation to
retirement, at depth 201 and at 256 alike, so the full rate needs 254.5 lines in the
tracker, and admission at HEAD - RETIRE at most DEPTH - 4, sampled two cycles ahead, held
250.57 on average. Room for two lines overflows the tracker (the occupancy proof's engine
found a counterexample at step 518), and room for three alone gave 98.80% on the workload.
``eco/rtl_2_0_admission.patch`` takes the occupancy against the completion's read pointer,
which RETIRE follows a cycle later, with room for three lines, and the workload then
sustains 100.00%. The run ``d256-02`` lays out that RTL.
