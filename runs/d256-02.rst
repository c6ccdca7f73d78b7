d256-02: the derivative with the admission change
=================================================

This run laid out the derivative's RTL with both of its patches, the depth
(``eco/rtl_2_0_depth.patch``) and the admission against the completion's read pointer
(``eco/rtl_2_0_admission.patch``), by ``make layout_2_0`` at 8 threads, with the ECO script
that reads the constraints again on the routed layout (``flow/eco_d256.tcl``). A whole
sign-off run and the project's own checks followed. It took 19 min 42 s to the views and
floorplan checks, and the sign-off run 23 min.

Synthesis and placement
-----------------------

Synthesis gave 59,329 cells, 15,696 registers and 28,071.2 um2 (8,408.5 um2 of cells),
seven registers fewer than d256-01: the ingress now reads the completion's read pointer
in place of RETIRE. The floorplan check passed all 21 items at 54.77%.

======================  ==========  ==========  ==========
Stage (flow, SS)        d256-01     d256-02     release 1.0
======================  ==========  ==========  ==========
placed setup (ps)       -198.5      -191.6      -222.7
tree setup (ps)         +49.8       +44.1       +39.3
global route setup      -10.9       -27.9       -20.5
global route overflow   117 edges   186 edges   207 edges
routed, after ECO       +17.9       +24.6       +25.8
routed hold (ps)        +14.6       +13.0       +13.1
======================  ==========  ==========  ==========

Overflow counts the gcell edges over the adjusted capacity, all of them with free tracks.
Detailed routing ended with 0 violations. The ECO read the constraints again and found
hold -11.0 ps and setup +35.0 ps before repair, and left +24.1 ps and +13.0 ps after two
rounds (2,343 and 146 nets routed again).

.. image:: d256-02.png

Sign-off
--------

::

    PASS  slack        42 of 42 items passed
    PASS  goals        12 of 12 items passed
    PASS  faults       2 of 2 items passed
    ERROR record       0 of 1 items passed
          error run: runs/signoff.csv has no row for sunward_mru-d256: run once with --record
    figures: bench_line_rate_pct=100 synth_cells=59329 cell_area_um2=11492 power_mw=203.9
             setup_slack_ns=0.032397 hold_slack_ns=0.009315 rate_at_round_trip=100
    SIGNOFF FAIL sunward_mru-d256 (not signed off): 30 passed; failed: record

Every check but the record passed; the record needs the clean run's ``--record``. Setup is
+32.4 ps in func at SS (``pb_flit_ready`` into ``u_egress_b.flit_data[396]``) and hold +9.3
ps in shift at SS (``scan_in[3]`` into ``u_sideband_b.core_closed_q``). The drop is 1.09% on
VDD and 1.14% on VSS, the power 203.9 mW. Mutants caught 30 of 30 and 18 of 20 in control
logic (survivors 101 and 103), coverage 99.8% of lines and 99.7% of branches.

Own checks on the sign-off's parasitics
---------------------------------------

::

    Corner slow, 6_final.def, parasitics SS.spef
    domain     sinks  min_ps  mean_ps  max_ps  limit  late_ps  skew_ps  limit
    clk_core   14296   230.8    267.3   291.9    350    313.0     61.2     80
    clk_div2    1404   247.8    256.7   265.5    420    284.8     17.7     80
    clk_div4      16   255.7    256.4   257.1    420    274.7      1.4     80
    SLVT cells 2800 of 77937, 3.6% (limit 25%)
    Utilization 57.59% (31415.9 um2 of cells and macros in 54554.0 um2 outside the keep-out)

At FF the core skew is 49.0 ps. The worst crossing skew is 33.3 ps at SS and 33.8 ps at
FF. The four-state runs, scan flush of all 16 chains, the netlist's reset state, the
crossings and the clock tree passed, and each bad case failed. The scan flush's 1.x bad
case named chain 3, which is the 12-flop div4 chain in this layout, so the derivative has
a case of its own (``tests/cases/scan_chain_swap_d256``).
