# Sunward-MRU

Sunward-MRU is the write-mirroring unit of a chiplet's die-to-die memory port. It takes
64-byte writes from the mesh, tags each line with a sequence number and sends it as 640-bit
flits down two independent die-to-die paths, each to its own remote replica. It keeps every
line in a replay store until that path acknowledges it, reissues after a retrain, returns the
write to the mesh once every live path holds it, and marks the regions that a lost path
missed in a dirty log that a resync walker later streams to the copy engine. The block is one
flat level, `sunward_mru`, in ASAP7, with 20 SRAM macros and three ratioed clocks
(`clk_core` at 1.064 GHz, `clk_div2` and `clk_div4` divided on the block).

![Routed layout, release 2.0.1 (the layout of release 2.0)](runs/release-2.0.1.png)

## Status

Release 2.0.1 is signed off. It is release 2.0, the full-depth derivative that the chip
team takes for full bandwidth on a long path, with the verification items that release 2.0
left open settled and its RTL, constraints and layout unchanged: the synthesis netlist and
routed DEF are byte for byte release 2.0's, and the GDS differs only in its write times
(`make compare_2_0`). Release 2.0 is release 1.2's RTL with `TRACKER_DEPTH` 256
(`eco/rtl_2_0_depth.patch`) and the admission counted against the completion's read
pointer with room for three lines (`eco/rtl_2_0_admission.patch`), which lifts the workload
from 98.40% to 100.00% of the line rate. It is laid out afresh in release 1.2's outline,
keep-out, pins and supply grid as a drop-in for release 1.2, and judged by
`signoff/sunward_mru_d256.toml` as `sunward_mru-d256`, a variant of `sunward_mru`, so the
locked limits apply in full. A clean `make signoff` in a fresh clone with an empty build
folder gave SIGNOFF PASS with `--record`, and `--release` passed at the release commit
(`runs/release-2.0.1.rst`). The 1.x line, at 201 tracker entries, stays buildable and signed
off from this checkout. No pending row is open, since neither `signoff/pending` nor
`tb/pending` exists.

| release | state | commit | run record | change |
|---|---|---|---|---|
| 2.0.1 | signed off | `36ae616` | `runs/release-2.0.1.rst` | the open verification items of release 2.0 settled: two runs, a proof and the pipeline model at release 2.0's admission |
| 2.0 | signed off | `5ae7dfe` | `runs/release-2.0.rst` | `TRACKER_DEPTH` 256 and the admission change, laid out afresh from synthesis |
| 1.2 | signed off | `da1e4c9` | `runs/release-1.2.rst` | functional ECO of the ingress on release 1.1 (RR-1 to RR-5) |
| 1.1 | signed off | `a792edb` | `runs/release-1.1.rst` | functional ECO of the resync walker on release 1.0 (RS-1, RS-2) |
| 1.0 | signed off | `e08b0f2` | `runs/release-1.0.rst` | laid out from the frozen RTL |

The review cases named here are those of the Sunward-MRU design review.

## Targets and results

Release 1.2's figures come from its clean run's sign-off run `full` and own checks. In the
release 2.0 column each figure names its run: `full` is the sign-off run of the clean `make
signoff` of release 2.0.1 at `45d1404`, `tree` and `cross` the clock-tree and crossing reports
on its parasitics, `fp` its floorplan check and `flow` the flow's final report.
Release 2.0's clean run at `c00856a` gave the same figures on the same layout, apart from
the mutants.

| target | bar | release 2.0 | release 1.2 |
|---|---|---|---|
| setup at SS, both modes | no negative slack, 5% OCV, 3% uncertainty | +32.4 ps worst (func at SS), shift +95.9 ps (`full`) | +31.1 ps worst (func at SS), shift +137.7 ps |
| hold at SS and FF, both modes | no negative slack, 8 ps uncertainty | +9.3 ps worst (shift at SS), func +12.5 ps at FF and +31.1 ps at SS (`full`) | +7.8 ps worst (shift at FF), func +11.0 ps at FF and +30.7 ps at SS |
| instances | about 49,000 with 20 macros | 59,329 cells at synthesis (15,696 registers), 77,937 placed (`full`) | 53,152 cells at synthesis of the patched RTL; 70,718 placed (465 added by the ECO, 1,905 removed) |
| frozen figures | each ECO's own bounds, and for release 2.0 the ports, pins, pin order and outline of release 1.0's floorplan | ports, pins, pin order and outline unchanged against release 1.0's floorplan (`full`) | 465 cells added (700), 1,905 removed (1,905), 0 resized (0), 0 moved (0), 3,384 nets rerouted (4,500); power 197.53 mW (197.68), cell area 10,269 um2 (10,286) |
| outline | 1.4:1 | release 1.2's, 57.59% routed (`flow`) | 292.572 x 208.980 um (61,142 um2), 55.34% routed |
| utilization at the floorplan | 53% for the 1.x line | 54.77%, in the given outline (`fp`) | 53.00%, by the floorplan check on release 1.0's floorplan |
| keep-out | 9% square, no cells or M1 to M7 routing | release 1.2's (`full`, `fp`) | 74.20 um square at (97.52, 104.62), kept by the frozen check |
| insertion from the `clk_core` pin | 350 ps core, 420 ps divided | core 291.9 ps (late arrival 313.0), div2 265.5, div4 257.1, at SS (`tree`) | core 262.9 ps (late arrival 283.3), div2 239.2, div4 226.6, at SS |
| skew in each domain | 80 ps | core 61.2 ps with the SRAM clock pins, div2 17.7, div4 1.4, at SS; 49.0, 15.6 and 1.4 at FF (`tree`) | core 57.9 ps with the SRAM clock pins, div2 16.2, div4 2.3, at SS; 51.1, 23.6 and 2.3 at FF |
| skew at crossing registers | 80 ps | at most 33.3 ps at SS and 33.8 ps at FF, every crossing (`cross`) | at most 38.9 ps at SS and 48.8 ps at FF, every crossing |
| SLVT share | at most 25% of cells | 3.6% (`tree`) | 4.4% |
| first ingress beat to flits | at most 11 core cycles | 8 cycles (`full`, bench) | 8 cycles |
| path-down message to last flit | at most 12 core cycles | 11 cycles worst case behind another message (analysis of the sideband ready), 7 cycles for a message alone (`full`, bench) | 11 cycles worst case behind another message (analysis), 7 cycles for a message alone |
| tracker depth | 128 to 256, and 256 for release 2.0 | 256 (`full`, bench) | 201 |
| line rate at the 480 ns round trip | 99% of one line every two cycles, scaled by depth/256 | 100.00%, unscaled, at depth 256 (`full`, bench) | 77.75% at depth 201, 99.02% scaled |
| peak rate, short round trip | 99% | 100% (`full`, bench) | 100% |
| static IR drop | 2% per rail | 1.09% on VDD (7.65 mV), 1.14% on VSS (7.97 mV), at 203.9 mW (`full`) | 1.19% on VDD (8.31 mV), 1.19% on VSS (8.36 mV), at 197.5 mW |
| mutants caught | 85% of 30, 70% of 20 in control logic | 100% and 95% with the release 2.0.1 runs (`full`); survivor 101 proved unreachable; 100% and 90% in release 2.0's run | 100% and 95%, on the patched RTL |
| coverage | 90% of lines and branches | 99.8% of lines, 99.7% of branches (`full`) | 99.8% of lines, 99.7% of branches, on the patched RTL |

Release 2.0 keeps release 1.2's outline as given, because the keep-out is the base die's power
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

- `make signoff` builds release 2.0.1, which is release 2.0's layout, and signs it off
  (`layout_2_0`, then `signoff_2_0`). Its figures are from the clean run at `45d1404`.
- `make signoff_1_2`, `make signoff_1_1` and `make signoff_1_0` build and sign off each 1.x
  release, and `make signoff_all` runs all four and fails if any of them fails.
- `make compare_2_0 RELEASE_2_0_BUILD=folder` compares the netlist, DEF and GDS with those of
  release 2.0's build folder, and `make model` checks the protocol models.

Release 2.0 is built in a copy, `build/d256/src`, with release 1.2's patches,
`eco/rtl_2_0_depth.patch`, `eco/rtl_2_0_admission.patch` and the bench patches
`eco/bench_2_0.patch` and `eco/bench_2_0_1.patch` applied. Release 1.0's floorplan is built
first, as the reference for the derivative's floorplan and frozen checks. The copy is laid out
in the flow variant `d256` with `flow/config_d256.mk`, which takes the die as given. The
sign-off runs with `--record`, then the project's own checks on the routed layout with the
sign-off's parasitics and the views check, each with its failing case. `make
views_compare_2_0` compares the hand-off views with release 1.2's (`doc/integration.rst`).

## Building and testing

The test command is `make ci`, which `.ci/run` calls on a clean checkout. It passed on a clean
clone with an empty HOME and no other environment than PATH in 514 s at `9fb40c8`, alone on
the machine, against the 20 minutes aimed at. It makes the patched copies first and then runs
three parts side by side:

- release 1.0's function checks, and the pipeline model with release 2.0's admission and its
  bad case,
- the lock, design and bench checks of releases 2.0 and 1.2, release 2.0.1's new runs with
  their planted faults, release 2.0's proofs at depth 256 (occupancy, ingress, side by side
  and the walker-live proof), each with its failing case, and the proofs of the 1.x line,
- the layout part, which places releases 1.0 and 2.0 with their floorplan checks, and runs
  the early sign-off on release 2.0's placed DEF, its four-state simulations, the equivalence
  of its placed netlist with the RTL, and its clock tree with the layout checks on it.

CI judges the crossings at SS only on the tree's estimates, because hold at FF is repaired
again after global route. It leaves to `make signoff` the routing and finish of release 2.0,
its whole sign-off run, its coverage and mutants, and the checks on the routed layout. The 1.x
layouts and sign-offs are left to their targets, and the rest of `make model` runs outside
both.

Results go to `build/`. The project needs:

- the machine's `signoff` command, which is the project's sign-off (a release is signed off
  only on SIGNOFF PASS),
- the team's synthesis, layout, simulation and equivalence tools, in `tools/`,
- OpenROAD-flow-scripts with the ASAP7 platform (`FLOW_HOME`), OpenROAD, Verilator, KLayout,
  Python 3, Yosys with SymbiYosys and Yices for the proofs, and for `make model` the Rumur
  model checker and GCC.

The tools, their versions and the step each one runs are listed in `tools/README.rst`. The
history of the 1.x line, with its targets in full, how each of its releases is built and
what it keeps open, is in `doc/releases.rst`.
