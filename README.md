# Sunward-MRU

Sunward-MRU is the write-mirroring unit of a chiplet's die-to-die memory port. It takes
64-byte writes from the mesh, tags each line with a sequence number and sends it as 640-bit
flits down two independent die-to-die paths, each to its own remote replica. It keeps every
line in a replay store until that path acknowledges it, reissues after a retrain, returns the
write to the mesh once every live path holds it, and marks the regions that a lost path
missed in a dirty log that a resync walker later streams to the copy engine. The block is one
flat level, `sunward_mru`, in ASAP7, with 20 SRAM macros and three ratioed clocks
(`clk_core` at 1.064 GHz, `clk_div2` and `clk_div4` divided on the block).

![Routed layout, release 2.0](runs/release-2.0.png)

## Status

Release 2.0 is signed off. It is the full-depth derivative, which the chip team takes for
full bandwidth on a long path: release 1.2's RTL with `TRACKER_DEPTH` 256
(`eco/rtl_2_0_depth.patch`) and one further change, the admission counted against the
completion's read pointer with room for three lines (`eco/rtl_2_0_admission.patch`). Without
it the workload sustained 98.40% of the line rate at 256 against the bar of 99%; with it,
100.00%. Release 2.0 is laid out afresh from synthesis in release 1.2's outline, keep-out,
pins, pin order and supply grid, as a drop-in for release 1.2 in the same chiplet
floorplan, and judged by `signoff/sunward_mru_d256.toml` as `sunward_mru-d256`, a variant of
`sunward_mru`, so the locked limits apply in full. A clean `make signoff` in a fresh clone
with an empty build folder gave SIGNOFF PASS with `--record`, and `--release` passed at the
release commit (`runs/release-2.0.rst`). The 1.x line, at 201 tracker entries, stays
buildable and signed off from this checkout. No pending row is open, since neither
`signoff/pending` nor `tb/pending` exists.

| release | state | commit | run record | change |
|---|---|---|---|---|
| 2.0 | signed off | `5ae7dfe` | `runs/release-2.0.rst` | `TRACKER_DEPTH` 256 and the admission change, laid out afresh from synthesis |
| 1.2 | signed off | `da1e4c9` | `runs/release-1.2.rst` | functional ECO of the ingress on release 1.1 (RR-1 to RR-5) |
| 1.1 | signed off | `a792edb` | `runs/release-1.1.rst` | functional ECO of the resync walker on release 1.0 (RS-1, RS-2) |
| 1.0 | signed off | `e08b0f2` | `runs/release-1.0.rst` | laid out from the frozen RTL |

The review cases named here are those of the Sunward-MRU design review.

## Targets and results

Each figure comes from the sign-off run `full` of its release, or from the project's own
checks of that run on its parasitics.

| target | bar | release 2.0 | release 1.2 |
|---|---|---|---|
| setup at SS, both modes | no negative slack, 5% OCV, 3% uncertainty | +32.4 ps worst (func at SS), shift +95.9 ps | +31.1 ps worst (func at SS), shift +137.7 ps |
| hold at SS and FF, both modes | no negative slack, 8 ps uncertainty | +9.3 ps worst (shift at SS), func +12.5 ps at FF and +31.1 ps at SS | +7.8 ps worst (shift at FF), func +11.0 ps at FF and +30.7 ps at SS |
| instances | about 49,000 with 20 macros | 59,329 cells at synthesis (15,696 registers), 77,937 placed | 53,152 cells at synthesis of the patched RTL; 70,718 placed (465 added by the ECO, 1,905 removed) |
| frozen figures | each ECO's own bounds, and for release 2.0 the ports, pins, pin order and outline of release 1.0's floorplan | ports, pins, pin order and outline unchanged against release 1.0's floorplan | 465 cells added (700), 1,905 removed (1,905), 0 resized (0), 0 moved (0), 3,384 nets rerouted (4,500); power 197.53 mW (197.68), cell area 10,269 um2 (10,286) |
| outline | 1.4:1 | release 1.2's, 57.59% routed | 292.572 x 208.980 um (61,142 um2), 55.34% routed |
| utilization at the floorplan | 53% for the 1.x line | 54.77%, in the given outline | 53.00%, by the floorplan check on release 1.0's floorplan |
| keep-out | 9% square, no cells or M1 to M7 routing | release 1.2's, held by the floorplan check | 74.20 um square at (97.52, 104.62), kept by the frozen check |
| insertion from the `clk_core` pin | 350 ps core, 420 ps divided | core 291.9 ps (late arrival 313.0), div2 265.5, div4 257.1, at SS | core 262.9 ps (late arrival 283.3), div2 239.2, div4 226.6, at SS |
| skew in each domain | 80 ps | core 61.2 ps with the SRAM clock pins, div2 17.7, div4 1.4, at SS; 49.0, 15.6 and 1.4 at FF | core 57.9 ps with the SRAM clock pins, div2 16.2, div4 2.3, at SS; 51.1, 23.6 and 2.3 at FF |
| skew at crossing registers | 80 ps | at most 33.3 ps at SS and 33.8 ps at FF, every crossing | at most 38.9 ps at SS and 48.8 ps at FF, every crossing |
| SLVT share | at most 25% of cells | 3.6% | 4.4% |
| first ingress beat to flits | at most 11 core cycles | 8 cycles | 8 cycles |
| path-down message to last flit | at most 12 core cycles | 7 cycles | 7 cycles |
| tracker depth | 128 to 256, and 256 for release 2.0 | 256 | 201 |
| line rate at the 480 ns round trip | 99% of one line every two cycles, scaled by depth/256 | 100.00%, unscaled, at depth 256 | 77.75% at depth 201, 99.02% scaled |
| peak rate, short round trip | 99% | 100% | 100% |
| static IR drop | 2% per rail | 1.09% on VDD (7.65 mV), 1.14% on VSS (7.97 mV), at 203.9 mW | 1.19% on VDD (8.31 mV), 1.19% on VSS (8.36 mV), at 197.5 mW |
| mutants caught | 85% of 30, 70% of 20 in control logic | 100% and 90% | 100% and 95%, on the patched RTL |
| coverage | 90% of lines and branches | 99.8% of lines, 99.7% of branches | 99.8% of lines, 99.7% of branches, on the patched RTL |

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

- `make signoff` builds release 2.0 and signs it off (`layout_2_0`, then `signoff_2_0`). Its
  figures are from the clean run at `c00856a`, released as `5ae7dfe`.
- `make signoff_1_2`, `make signoff_1_1` and `make signoff_1_0` build and sign off each 1.x
  release. Release 1.2's figures are from the clean run at `f97baf9`, released as `da1e4c9`,
  and those of releases 1.0 and 1.1 from the clean run at `a792edb`.
- `make signoff_all` runs all four and fails if any of them fails.

Release 2.0 is built in a copy, `build/d256/src`, with release 1.2's patches,
`eco/rtl_2_0_depth.patch`, `eco/rtl_2_0_admission.patch` and the bench patch
`eco/bench_2_0.patch` applied. Release 1.0's floorplan is built first, as the reference
for the derivative's floorplan and frozen checks. The copy is then synthesized and laid out in
the flow variant `d256` with the flow configuration `flow/config_d256.mk`, which takes the
die as given instead of solving it from the netlist. Each sign-off target runs its
sign-off with `--record`, then the project's own checks on the routed layout with the
sign-off's parasitics and the views check, each with its failing case. Once releases 1.2 and
2.0 are laid out, `make views_compare_2_0` compares their hand-off views, and
`make picture_2_0` reduces the routed picture for this page. The LEF, obstructions
included, and the pin order came out identical, and the constraint files are the same;
the boundary constraints, Liberty models and scan chains differ as the layout does
(`doc/integration.rst`, Release 2.0).

## Building and testing

The test command is `make ci`, which `.ci/run` calls on a clean checkout. It passed on a clean clone
with an empty HOME and no other environment than PATH in 579 s at `c84fba0`, alone on the
machine, against the 20 minutes aimed at. It makes the patched
copies first and then runs three parts side by side:

- release 1.0's lock, design, bench, coverage and mutant checks,
- the lock, design and bench checks of releases 2.0 and 1.2, with release 2.0's occupancy,
  ingress and side-by-side proofs at depth 256, each with its failing case, and the proofs of
  the 1.x line,
- the layout part, which places releases 1.0 and 2.0, each with its floorplan check and bad
  case, and then runs the early sign-off on release 2.0's placed DEF beside its four-state
  simulations, the equivalence proof of its placed netlist against the RTL, and its clock tree
  with the layout checks on it and their bad cases.

On the tree's estimates CI judges the crossings at SS only, because hold at FF is repaired
again after global route. CI leaves to `make signoff` the routing and finish of release 2.0,
its whole sign-off run (among them the frozen check, equivalence of the layout with its
netlist and RTL, gate-level runs, timing on extracted parasitics at SS and FF, power, drop and
DRC), its coverage and mutants, and the layout checks and views check on the routed layout.
The layouts and sign-off runs of the 1.x line are left to their targets, and `make model`
runs outside both.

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
