# Sunward-MRU

Sunward-MRU is the write-mirroring unit of a chiplet's die-to-die memory port. It takes
64-byte writes from the mesh, tags each line with a sequence number and sends it as 640-bit
flits down two independent die-to-die paths, each to its own remote replica. It keeps every
line in a replay store until that path acknowledges it, reissues after a retrain, returns the
write to the mesh once every live path holds it, and marks the regions that a lost path
missed in a dirty log that a resync walker later streams to the copy engine. The block is one
flat level, `sunward_mru`, in ASAP7, with 20 SRAM macros and three ratioed clocks
(`clk_core` at 1.064 GHz, `clk_div2` and `clk_div4` divided on the block).

![Routed layout, release 2.1](runs/release-2.1.png)

## Status

Release 2.1 is signed off. It is the full-depth derivative that the chip team takes for
full bandwidth on a long path, at 256 tracker entries: release 1.2's RTL with
`TRACKER_DEPTH` 256 (`eco/rtl_2_0_depth.patch`), the admission counted against the
completion's read pointer (`eco/rtl_2_0_admission.patch`), and a resync walker that sets
a flagged region's log bit when it releases its entry (`eco/rtl_2_1_flag.patch`). Without
that, a region written while the copy engine held it was never offered again if software
cleared the log during the copy, so the replicas could differ while the log was clean. The
bench run `flag_across_clear` checks it, and so does the reference model. Release 2.1 is laid out afresh from synthesis in
release 1.2's outline, keep-out, pins and supply grid, and judged by
`signoff/sunward_mru_d256.toml` as `sunward_mru-d256`, a variant of `sunward_mru`, so the
locked limits apply in full. The record is `runs/release-2.1.rst`.

Releases 2.0 and 2.0.1 carry the same resync fault and are replaced by release 2.1. The 1.x
line, at 201 tracker entries, is no longer signed off. Releases 1.0 to 1.2 have the resync
fault too, and release 1.2 misses the scaled line rate at the 480 ns round trip: over the
testbench's 20,000-cycle window it reads 77.26%, 98.40% scaled, against 99% (the 77.75%
recorded for it came from a 4,000-cycle window). They are not mended or laid out again.
Their targets (`make signoff_1_0`, `signoff_1_1`, `signoff_1_2`) signed each off at its
release commit and stay outside `make signoff` and CI, and `signoff/pending` lists release
1.2's rate goal.

| release | state | commit | run record | change |
|---|---|---|---|---|
| 2.1 | signed off | `914b9dd` | `runs/release-2.1.rst` | a flagged region stays dirty across a log clear; divided port budget check; sideband waiver bit by bit |
| 2.0.1 | replaced by 2.1 (resync fault) | `36ae616` | `runs/release-2.0.1.rst` | the open verification items of release 2.0 settled: two runs, a proof and the pipeline model at release 2.0's admission |
| 2.0 | replaced by 2.1 (resync fault) | `5ae7dfe` | `runs/release-2.0.rst` | `TRACKER_DEPTH` 256 and the admission change, laid out afresh from synthesis |
| 1.2 | not signed off (resync fault, line rate) | `da1e4c9` | `runs/release-1.2.rst` | functional ECO of the ingress on release 1.1 (RR-1 to RR-5) |
| 1.1 | not signed off (resync fault, line rate) | `a792edb` | `runs/release-1.1.rst` | functional ECO of the resync walker on release 1.0 (RS-1, RS-2) |
| 1.0 | not signed off (resync fault, line rate) | `e08b0f2` | `runs/release-1.0.rst` | laid out from the frozen RTL |

The review cases named here are those of the Sunward-MRU design review.

## Targets and results

Each figure of release 2.1 names its run: `full` is the sign-off run of `make signoff` at
`5ee9cd6`, `tree`, `cross` and `ports` the clock-tree, crossing and port budget reports on
its parasitics, `fp` its floorplan check and `flow` the flow's final report. Release 1.2,
which is no longer signed off, keeps the figures of its clean run of `runs/release-1.2.rst`,
apart from the line rate, which the testbench now measures over 20,000 cycles.

| target | bar | release 2.1 | release 1.2 (not signed off) |
|---|---|---|---|
| setup at SS, both modes | no negative slack, 5% OCV, 3% uncertainty | +4.7 ps worst (func at SS, a mesh input), shift +46.1 ps (`full`) | +31.1 ps worst (func at SS), shift +137.7 ps |
| hold at SS and FF, both modes | no negative slack, 8 ps uncertainty | +13.6 ps worst (func and shift at FF), +34.3 ps at SS (`full`) | +7.8 ps worst (shift at FF), func +11.0 ps at FF and +30.7 ps at SS |
| instances | about 49,000 with 20 macros | 59,642 cells at synthesis (15,696 registers), 82,841 in the routed layout (`full`, `flow`) | 53,152 cells at synthesis of the patched RTL; 70,718 placed (465 added by the ECO, 1,905 removed) |
| frozen figures | each ECO's own bounds, and for the 2.x line the ports, pins, pin order and outline of release 1.0's floorplan | ports, pins, pin order and outline unchanged against release 1.0's floorplan (`full`) | 465 cells added (700), 1,905 removed (1,905), 0 resized (0), 0 moved (0), 3,384 nets rerouted (4,500); power 197.53 mW (197.68), cell area 10,269 um2 (10,286) |
| outline | 1.4:1 | release 1.2's, 58.37% routed (`flow`) | 292.572 x 208.980 um (61,142 um2), 55.34% routed |
| utilization at the floorplan | 53% for the 1.x line | 54.79%, in the given outline (`fp`) | 53.00%, by the floorplan check on release 1.0's floorplan |
| keep-out | 9% square, no cells or M1 to M7 routing | release 1.2's (`full`, `fp`) | 74.20 um square at (97.52, 104.62), kept by the frozen check |
| insertion from the `clk_core` pin | 350 ps core, 420 ps divided | core 338.3 ps (late arrival 361.6), div2 268.5, div4 269.2, at SS (`tree`) | core 262.9 ps (late arrival 283.3), div2 239.2, div4 226.6, at SS |
| skew in each domain | 80 ps | core 61.7 ps with the SRAM clock pins, div2 17.8, div4 5.6, at SS; 70.6, 15.1 and 5.2 at FF (`tree`) | core 57.9 ps with the SRAM clock pins, div2 16.2, div4 2.3, at SS; 51.1, 23.6 and 2.3 at FF |
| skew at crossing registers | 80 ps | at most 58.9 ps at SS and 50.2 ps at FF, every crossing (`cross`) | at most 38.9 ps at SS and 48.8 ps at FF, every crossing |
| divided port budgets from the `clk_core` pin | the budgets of the specification | every divided port held to its budget, with a divider gate delay of 122.2 ps (div2) and 184.9 ps (div4) at SS, 76.1 and 116.4 ps at FF (`ports`) | not checked |
| SLVT share | at most 25% of cells | 4.4% (`tree`) | 4.4% |
| first ingress beat to flits | at most 11 core cycles | 8 cycles (`full`, bench) | 8 cycles |
| path-down message to last flit | at most 12 core cycles | 11 cycles worst case behind another message (analysis of the sideband ready), 7 cycles for a message alone (`full`, bench) | 11 cycles worst case behind another message (analysis), 7 cycles for a message alone |
| tracker depth | 128 to 256, and 256 for the 2.x line | 256 (`full`, bench) | 201 |
| line rate at the 480 ns round trip | 99% of one line every two cycles, scaled by depth/256 | 100.00%, unscaled, at depth 256 (`full`, bench) | 77.26% at depth 201 over 20,000 cycles, 98.40% scaled: missed |
| peak rate, short round trip | 99% | 100% (`full`, bench) | 100% |
| static IR drop | 2% per rail | 1.23% on VDD (8.59 mV), 1.01% on VSS (7.04 mV), at 207.6 mW (`full`) | 1.19% on VDD (8.31 mV), 1.19% on VSS (8.36 mV), at 197.5 mW |
| mutants caught | 85% of 30, 70% of 20 in control logic | 100% and 95% with the derivative's runs (`full`); 96.7% and 90% by the design file's bench alone; survivor 101 proved unreachable | 100% and 95%, on the patched RTL |
| coverage | 90% of lines and branches | 99.8% of lines, 99.7% of branches (`full`) | 99.8% of lines, 99.7% of branches, on the patched RTL |

The 2.x line keeps release 1.2's outline as given, because the keep-out is the base die's power
TSV field and the chiplet floorplan fixes the pins. At depth 256 that outline starts above the
53% of the 1.x line, and an outline solved at 53% would exceed the locked die area and move
every pin and the keep-out (design review, FD-1). The derivative's floorplan check therefore
holds the outline, keep-out, macros and pins to release 1.0's floorplan, which releases 1.1
and 1.2 kept, and reports the utilization instead of holding it to the 53% window.

The power and IR drop count the SRAMs' typical-only Liberty power plus the specification's 7
and 4 mW per macro, and the slack of paths at the SRAMs rests on their typical-only timing
model, so those figures are estimates. Because the block is flat, its top-level timing is its
flat timing.

## Building each release

- `make signoff` builds release 2.1 and signs it off (`layout_2_0`, then `signoff_2_0`).
- `make model` checks the protocol models.
- Scripts that release 2.1's layout no longer needs stay in the tree, outside `make signoff`
  and CI: the 1.x ECO flows and their sign-off targets in `Makefile` and `eco/eco.mk`
  (`flow/eco.tcl`, `eco/functional_eco.tcl`, `eco/recovery_eco.tcl`, `eco/cone_patch.py`,
  `eco/recovery_patch.py`, `eco/frozen_except.py`), which ran at `da1e4c9` for release 1.2;
  `make compare_2_0`, `make views_compare_2_0` and `make bench_2_0_1_on_1_2`, which ran at
  `36ae616` for release 2.0.1; and `eco/power_estimate_2_0.py`, which ran at `c00856a`.

Release 2.1 is built in a copy, `build/d256/src`, with release 1.2's patches,
`eco/rtl_2_0_depth.patch`, `eco/rtl_2_0_admission.patch`, `eco/rtl_2_1_flag.patch` and the
bench patches `eco/bench_2_0.patch`, `eco/bench_2_0_1.patch` and `eco/bench_2_1.patch`
applied. Release 1.0's floorplan is built first, as the reference for the derivative's
floorplan and frozen checks. The copy is laid out in the flow variant `d256` with
`flow/config_d256.mk`, which takes the die as given, and `flow/eco_d256.tcl` repairs and
balances the routed clock tree. The sign-off runs with `--record`, then the project's own
checks on the routed layout with the sign-off's parasitics (among them
`port_budget_report`, which holds every divided port to its budget from the `clk_core`
pin) and the views check, each with its failing case.

## Building and testing

The test command is `make ci`, which `.ci/run` calls on a clean checkout. It passed on a clean
clone of `5ee9cd6` with an empty HOME and no other environment than PATH in 805 s, beside the
layout of release 2.1, against the 20 minutes aimed at. It makes the patched copies first and then runs three parts side by side:

- the function checks of release 2.1 (lock, design, bench, coverage and mutants on its copy),
  and the pipeline model with release 2.0's admission and its bad case,
- the runs that releases 2.0 to 2.1 added, with their planted faults, and release 2.1's
  proofs at depth 256 (occupancy, ingress, side by side and the walker-live proof), each
  with its failing case,
- the layout part, which lays out release 1.0's floorplan and places release 2.1 with its
  floorplan check, and runs the early sign-off on the placed DEF, its four-state
  simulations, the equivalence of its placed netlist with the RTL, and its clock tree with
  the layout checks on it.

CI judges the crossings at SS only on the tree's estimates, because hold at FF is repaired
again after global route. It leaves to `make signoff` the routing and finish, the whole
sign-off run and the checks on the routed layout, and the rest of `make model` runs outside
both. No check of the 1.x line runs in CI.

Results go to `build/`. The project needs:

- the machine's `signoff` command, which is the project's sign-off (a release is signed off
  only on SIGNOFF PASS),
- the team's synthesis, layout, simulation and equivalence tools, in `tools/`,
- OpenROAD-flow-scripts with the ASAP7 platform (`FLOW_HOME`), OpenROAD, Verilator, KLayout,
  Python 3, Yosys with SymbiYosys and Yices for the proofs, and for `make model` the Rumur
  model checker and GCC.

The tools, their versions and the step each one runs are listed in `tools/README.rst`. The
release history, with the 1.x line's targets in full, how each release was built and what
it keeps open, is in `doc/releases.rst`.
