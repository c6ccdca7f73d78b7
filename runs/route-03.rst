Route 03: fenced ingress, SLVT tree, first sign-off run left open on IR drop only
================================================================================

Route-03 is the frozen RTL (commit ``3f06022``) laid out with the scripts of commit
``434c60c``. It differs from route-02 in three places:

- the ingress registers are fenced in a 10.8 um band along the west edge, over the span of
  the mesh write pins (``flow/macros.tcl``). A first try made the fence in the footprint
  script, before the scan flops replace the plain ones, and the group was lost with the
  instances it named, so the placer put the registers 135 um from their pins again,
- the clock tree uses SLVT buffers,
- the sync pulse register's clock gets one buffer, bringing it to the core mean on
  placement estimates, since it was 57 ps early against its port budget after routing.

Layout
------

=========================  ===========================================================
outline                    292.572 x 208.980 um, keep-out 74.20 um square
utilization                52.99% at the floorplan, 55.48% routed (70,421 cells)
SLVT share                 4.5% of cells
wire                       933 mm, 832,218 vias, no router violations, no DRC violations
power                      198 mW at TT, 165 mW of it in the macros
=========================  ===========================================================

Timing and clocks
-----------------

The flow's final report, at SS with propagated clocks on extracted parasitics::

    clock      setup_wns_ps  setup_tns_ps  failing  hold_wns_ps  hold_failing
    clk_core           47.0           0.0        0          9.8             0
    clk_div2           55.2           0.0        0         11.5             0
    clk_div4          119.1           0.0        0         16.4             0

The whole sign-off run (``full3``) gives setup slack of +57.8 ps and hold slack of +4.7 ps
over both modes and all three corners. The project's own reports on the routed DEF with
the sign-off's SS and FF parasitics::

    domain     sinks  min_ps  mean_ps  max_ps  limit  late_ps  skew_ps  limit
    clk_core   12938   200.3    266.5   287.4    350    307.9     87.1     80
    clk_div2    1404   240.2    245.1   255.0    420    273.5     14.8     80
    clk_div4      16   254.7    256.6   259.4    420    277.1      4.7     80

    crossing            pairs captures  setup_ps  hold_ps  skew_ps   (SS)
    clk_core>clk_div2    2833     1319     161.1    106.3     32.1
    clk_div2>clk_core     418      178      81.8    129.3    -30.0
    clk_core>clk_div4      10        4     126.9     62.9     -0.6
    clk_div4>clk_core      30       14     352.6    169.2      9.6
    clk_div2>clk_div4       2        2     978.6    542.3     11.6

Every crossing meets 80 ps of skew at SS and at FF (at most 24.4 ps there). The core skew
of 87.1 ps lies between the log bank SRAM pins, clocked early on purpose, and the latest
core register; the registers alone span 37.6 ps in the flow's report. The scan flush passes
on all 16 chains of ``6_final.v``, and the netlist reset-state simulation passes.

Sign-off
--------

``full3`` ends SIGNOFF OPEN with 27 checks passed. Open::

    ir      drop/VDD 3.753 % (at most 2), 26.3 mV at u_dirty_log.g_bank[3].u_bank.u_macro
            drop/VSS 2.7351 % (at most 2), 19.1 mV at sram_clock11485
    record  runs/signoff.csv had no row yet

A second whole run with ``--record`` (``full4``) wrote ``runs/signoff.csv`` and ended the
same way::

    SIGNOFF OPEN sunward_mru (not signed off): 27 passed; open: ir; not applicable: frozen,
    antenna, rebuilt, levels, faults, record

The drop follows from the power density, about 3.2 W/mm2 with the macros' 7 and 4 mW, fed
only at one point per M9 strap in seven rows. Denser feed points or wider straps over the
log rows are the next step and were not tried.

.. image:: route-03.png
   :width: 640
