Route 01: first routed layout and first whole sign-off run
==========================================================

The netlist of place-02 (RTL of commit ``5ab395d``) was taken through the clock tree,
global and detailed routing, fill and GDS with the first version of the stage scripts after
placement. Those scripts were not committed in that form; their next version is commit
``fc210e5``, which differs in row ends beside the macros, the header bank spacing and the
ECO's repair. The whole sign-off run (``make signoff``) read this layout at 13:31 and took
15 minutes.

Result
------

The verdict was FAIL. Most checks that failed did so only because their pending rows had
nothing left under them, so they passed on this layout: size, design, bench, coverage
(99.7% of lines, 99.1% of branches), structure, crossings, equiv, rtl, placement, macros,
grid, antenna, power, ir (1.31%), drc (0 violations), lvs, corners, parasitics, sdc,
constrained and exceptions. What missed::

    slack       setup/func/SS -265.7 ps, 211 of 28,360 endpoints, 11.55 ns in all
                hold/func/FF -9.1 ps (17 endpoints), hold/shift/SS -158.5 ps (255),
                output_hold/shift at all corners (up to 1,326 of 1,373 outputs)
    electrical  slew/func/SS 278 pins (worst 0.609 ns, limit 0.32), 1 pin over capacitance
    clocks      clock slew at TT 62.6 ps (limit 60) at one register
    routing     2 M4 spacing markers between header banks and their neighbours
    mutants     20 of 30 (66.7%)
    record      no row in runs/signoff.csv yet

The worst setup paths ran into the log banks' macro pins (``write_pick_q`` to ``ce_in``,
8 gate levels, and ``read_bank_q`` to ``addr_in``), whose clock comes up to 115 ps ahead
of their registers, from the log's scan rows into the resync walker, and from the west
mesh pins into the ingress registers (-117 ps). Placement with ideal clocks had shown none
of them.

================  ========  ==========  ===========  ========  ==========
figure            value     figure      value        figure    value
================  ========  ==========  ===========  ========  ==========
placed cells      61,977    power       195 mW       IR drop   1.31%
wire length       729 mm    macros      164.6 mW     vias      739,566
================  ========  ==========  ===========  ========  ==========

Changes that followed
---------------------

- The stage scripts gained timing repair at SS and FF after the tree and at global route,
  and an ECO on extracted parasitics (commit ``fc210e5``).
- The RTL moved the resync walker's copies of RETIRE and the path state beside it and
  simplified the egress acknowledge check (merged in ``3276b7a``).

.. image:: route-01.png
   :width: 640
