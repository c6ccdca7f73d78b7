synth-01: first synthesis at full size
======================================

The first synthesis ran once every unit of the RTL elaborated, with ``TRACKER_DEPTH`` at
256, the functional constraints (``constraints/func.sdc``) and the SS libraries of the
RVT, LVT and SLVT flavours. Registers keep their RTL names and polarity, DFFHQx4 is barred
because it has no scan twin, and the clock gates, root muxes and reset synchronizers are
kept as instantiated. Cells are timed with a late derate of 10% (5% above sign-off) to
leave room for wires and the clock tree. The script and make include are in ``tools/``.

Result
------

The netlist meets the 939.8 ps core clock by the estimate, with 5 ps to spare. The latest
path runs from ``u_egress_b.base_q[0]`` to ``u_egress_b.ack_gap_q[15]``, the per-path
sequence subtraction in the acknowledge range check.

=====================  ===================  ==================
Figure                 Plan                 synth-01
=====================  ===================  ==================
Instances              about 49,000         55,773
Macros                 20                   20
Flip-flops             15,400 (with scan)   13,967
Other cells            33,000               41,786
Cell area (um2)        8,400                8,098
Macro area (um2)       19,663 (LEF)         19,263 (Liberty)
SLVT share             at most 25%          2.1%
=====================  ===================  ==================

The flavour mix is 94.9% RVT, 3.0% LVT and 2.1% SLVT. Lines from the cell report::

    55773    27361.087 cells
    13890     4050.324   DFFHQNx1_ASAP7_75t_R
        8    11007.528   fakeram_256x128
       12     8255.652   fakeram_256x64

Tracker depth
-------------

At 256 entries the block is 14% over the planned 49,000 instances, because the logic
outside the flops came out larger than the plan assumed. The same RTL was synthesized at
other depths, with only ``TRACKER_DEPTH`` changed in a copy of ``mru_pkg.sv``:

=======  ===========  ==========
Depth    Instances    Registers
=======  ===========  ==========
128      40,197       10,255
199      48,920       12,314
200      48,957       12,343
201      48,974       12,372
202      49,219       12,401
256      55,773       13,967
=======  ===========  ==========

Each entry costs 29 flops and about 122 instances with its share of the read
multiplexers. A straight line through 128 and 256 reaches 49,000 at 200.3 entries, and
the direct counts put 201 nearest (26 instances short). Single depths scatter by about 200
instances around the line, so 200 and 201 are equally good. A depth of 201 was chosen,
which keeps the rate at the round trip at 201/256 of the full rate.

Checks
------

- The equivalence check proved the netlist equal to the RTL in 16 s. The same check on a
  copy with one AND2 turned into an OR2 gave no proof and named the changed cell, so it
  fails on a bad netlist.
- The early sign-off run on the netlist passed ``lock``, ``sdc``, ``constrained`` and
  ``exceptions`` in both modes. Taps are not judged on a netlist.
- The crossing and structure checks, run on a DEF made from this netlist, found every
  crossing listed in both modes. The only structure findings are ``scan_in`` unread and
  ``scan_out`` constant, which last until the chains are stitched.

Not checked
-----------

Hold is not timed in synthesis, and wires are only estimated. Scan flops and chains come
later, in the layout. The SRAM paths rest on the typical-only view with a 10% derate, so
their slack is an estimate.
