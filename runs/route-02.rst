Route 02: frozen RTL, root buffer on the core tree, whole sign-off run
=====================================================================

The frozen RTL (commit ``3f06022``, 54,295 cells and 14,338 registers at synthesis) was taken
from synthesis to GDS with the stage scripts merged in ``5fa9220`` and a root buffer behind
the core clock mux. The whole sign-off run (``full2``) read this layout and took 20 minutes.

Clock tree
----------

The first pass of this netlist reached global route with 506 ps of mean insertion and
230 ps of skew on the core tree. The tree builder had hung four first-level
buffers on the core root mux, whose AO22 then drove 35 fF of trunk with 194 ps of slew and
111 ps of delay::

     4   35.51  194.32  111.29  188.37 ^ u_clock_reset.u_mux_core.u_select/Y (AO22x2_ASAP7_75t_SL)

A BUFx16f beside the mux now takes that load (``flow/cts_finish.tcl``). The same pass also
left 85 shorts after the ECO's reroute of 479 hold buffers, which stopped extraction
(RCX-0577). With the root buffer the ECO reroute closed.

==================  =========================  ==========================
figure at SS        first pass (grt)           this run (final)
==================  =========================  ==========================
core insertion      506.0 mean, 555.7 max ps   355.8 mean, 377.4 max ps
core skew           229.6 ps                   85.0 ps
clk_core setup      -31.4 ps (grt)             -25.6 ps, 2 endpoints
==================  =========================  ==========================

Sign-off
--------

Every check passed or failed only on its stale pending row, except these::

    slack       setup/func/SS -31.6 ps, 4 of 30,652 endpoints, mesh_wr_data[233] to
                u_ingress.main_data_q[233]
    electrical  slew/func/SS 8 pins over 0.32 ns (worst 0.482 ns at a hold buffer)
    ir          VDD 3.73%, VSS 2.43% (limit 2%) with the feed points of
                signoff/sunward_mru.power.toml
    clocks      port_skew/func/SS clk_core 56.9 ps (limit 47.0) at u_clock_reset.sync_pulse
    mutants     pending row stale: 27 of 30 caught (90%)
    record      no row in runs/signoff.csv yet

Hold met at every corner in both modes (worst +12.5 ps). Power is 197 mW, of which the
macros take 165 mW, so the block draws about 3.2 W/mm2.

The mesh input paths are the placement problem seen since place-01: the ingress registers
were placed 135 um east of the mesh pins. The next run fences them along the west edge.

.. image:: route-02.png
   :width: 640
