Runs
====

Every run of the flow that decided something has a record beside this file, failed runs
too. The table lists them in order, with the last stage each one reached. Slacks are setup
and hold at the SS corner in ps, and area counts standard cells and macros by their
Liberty area. For the routed runs the slacks are the whole sign-off run's worst over both
modes and all corners, and DRC counts its violations. From route-04 on, area is the flow's
own design area report of the routed layout. Figures marked (est) come from the synthesis
estimate of the layout, before placement.

============= ==============  ==========  =========  =========  ========  =====  ===========
Run           Stage reached   WNS (ps)    TNS (ps)   Hold (ps)  Overflow  DRC    Area (um2)
============= ==============  ==========  =========  =========  ========  =====  ===========
synth-01      synthesis       +5 (est)    0 (est)    not timed  --        --     27,361
place-01      trial tree      -40.4       -288.7     not timed  12,905    --     not recorded
place-02      placement       -92.0       -1533.2    not timed  not run   --     28,883
route-01      GDS, sign-off   -265.7      -11,550    -158.5     --        0      28,949
route-02      GDS, sign-off   -31.6       -72.3      +12.5      --        0      29,873
route-03      GDS, sign-off   +57.8       0          +4.7       --        0      30,003
route-04      GDS, 7 checks   +82.2       0          +8.6       --        0      30,472
route-05      GDS, sign-off   +34.8       0          +7.5       --        0      30,373
release-1.0   GDS, sign-off   +30.7       0          +3.6       --        0      30,394
release-1.1   ECO, sign-off   +30.9       0          +8.1       --        0      30,423
1.2 trial     ECO, 2 checks   +31.1       0          +7.8       --        --     not run
release-1.2   ECO, sign-off   +31.1       0          +7.8       --        0      30,192
d256-01       GDS, sign-off   -0.2        -0.2       +13.9      --        0      31,644
d256-02       GDS, sign-off   +32.4       0          +9.3       --        0      31,416
release-2.0   GDS, sign-off   +32.4       0          +9.3       --        0      31,416
release-2.0.1 GDS, sign-off   +32.4       0          +9.3       --        0      31,416
release-2.1   GDS, sign-off   +4.7        0          +13.6      --        0      31,842
============= ==============  ==========  =========  =========  ========  =====  ===========

release-1.1 is release-1.0's routed layout after the functional ECO of the resync walker
(``eco/``), judged by its own configuration, ``signoff/sunward_mru_eco.toml``; its hold
figure is shift at FF, at the same completion number register as release-1.0's.

1.2 trial is release 1.1's layout after the recovery ECO; its record is
``release-1.2-trial.rst``. release-1.2 is the same ECO rebuilt by the clean run of
``release-1.2.rst``, judged by ``signoff/sunward_mru_eco12.toml``; its ECO report equals
the second trial layout's, and its hold figure is shift at FF, at the completion number
register again.

d256-01 and d256-02 are the first layouts of release 2.0, the full-depth derivative, laid
out afresh from synthesis in release 1.2's outline and judged by
``signoff/sunward_mru_d256.toml``. Their area is the routed layout's utilization report of
cells and macros. d256-01 also missed the rate bar (98.40%), which led to the admission
change that d256-02 carries.

release-2.0 is the clean run of ``release-2.0.rst``, whose layout equals d256-02's byte
for byte.

release-2.0.1 is release-2.0's layout rebuilt by the clean run of ``release-2.0.1.rst``, with
the same synthesis netlist and routed DEF byte for byte and the same GDS apart from its
write times.

release-2.1 is the derivative with the resync walker's release change, laid out afresh
(``release-2.1.rst``); its first layout signed off at +8.0 ps but missed the project's 80 ps
core skew at FF (82.8 ps), which the routed ECO's tree balance mended. Its area is the clock
tree report's cells and macros.

``model-2.1.rst`` records no layout and has no row: it holds the function checks of
release 2.1's sources on the locked reference model that keeps a flagged region dirty
across a log clear.
