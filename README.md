# Sunward-MRU

Sunward-MRU is the write-mirroring unit of a chiplet's die-to-die memory port. It takes
64-byte writes from the mesh, tags each line with a sequence number and sends it as 640-bit
flits down two independent die-to-die paths, each to its own remote replica. It keeps every
line in a replay store until that path acknowledges it, reissues after a retrain, returns the
write to the mesh once every live path holds it, and marks the regions that a lost path
missed in a dirty log that a resync walker later streams to the copy engine. The block is one
flat level, `sunward_mru`, in ASAP7, with 20 SRAM macros and three ratioed clocks
(`clk_core` at 1.064 GHz, `clk_div2` and `clk_div4` divided on the block).

![Routed layout, release-1.1](runs/release-1.1.png)

## Status

Release 1.1 is signed off. It is release 1.0's routed layout with a functional ECO of the
resync walker, which fixes two faults in its handling of `mesh_rgn_done` found after
release 1.0 (`doc/design_review.rst`, RS-1 and RS-2). A second done on the port in the
cycle before its entry's release now restarts the wait, where release 1.0 lost it with no
error, and a done for a region that waits at the offer is now refused with RGN_DONE, where
release 1.0 released the entry and cleared the region. A clean `make signoff` at commit
`a792edb` (build folder empty) rebuilt release 1.0 from RTL to GDS, judged it with its own
configuration, applied the ECO and judged the result with release 1.1's configuration:
SIGNOFF PASS for both, with 28 checks passed for release 1.0 and 29 for release 1.1 (its
frozen check is the one more), and none pending. Release 1.1's configuration then passed
`--release`. The project's own checks passed on both layouts, each with its failing case. The run is
recorded in `runs/release-1.1.rst`, its figures in `runs/signoff.csv`, and
`signoff/pending` is empty.

What release 1.1 changes against 1.0:

- function: the outcome of a done around a release and at the offer, as the interface's
  section Dones states for both releases,
- the walker's logic in the layout: 660 cells added and 386 removed, no start cell
  moved or resized, 2,463 nets routed again, the tree, placement and pins kept (the frozen
  figures, bounded by release 1.1's own targets),
- timing arcs at the completion port: `mesh_rgn_done_number` now feeds the release decision
  in the cycle it arrives, so its setup requirement rose by up to 275 ps at SS, inside its
  375 ps budget; other arcs moved by a few picoseconds (`doc/integration.rst`, section
  Release 1.1),
- nothing else: outline, pins, LEF, scan chains, clock sources and tree cells, resets,
  budgets, supply grid and SRAM views are those of release 1.0.

Release 1.0 (commit `e08b0f2`, `runs/release-1.0.rst`) stays buildable and signed off from
this checkout: its RTL, bench and scripts are unchanged, and release 1.1's RTL and bench
changes are patches (`eco/rtl.patch`, `eco/bench.patch`) that make applies to a copy.

The RTL was frozen at commit `3f06022`. A review of the changed architecture after the
freeze (`doc/design_review.rst`, cases CR-1 to CR-5) led to four RTL changes, each named in
its commit: the sideband port around a core reset (CR-1, and CR-4, which makes the core
reset assert on a div4 edge), the admission stall of a path that comes up (CR-2) and the
mark and clear grants in the LOG_CLEAR command cycle (CR-3, found by the pipeline model).
The RTL of release 1.0 was last changed in commit `aefdb52`, which is the new freeze.

The block is flat, so its top-level timing is its flat timing.

Release 1.2 is in work (`runs/release-1.2-trial.rst`). It is an ECO on release 1.1's
layout that closes `mesh_wr_ready` from the first cycle in which a core reset is in force
(`doc/design_review.rst`, RR-5) and removes the ingress skid register, the sequencer's
full flag and the completion's copy that fed it, 339 scan flops in all, which could never
act. Its RTL, bench and proof changes are patches in `eco/`, its gate changes come from
release 1.1's layout netlist (`eco/recovery_patch.py`), and `make layout_1_2` and
`make signoff_1_2` build and judge it with `signoff/sunward_mru_eco12.toml`. Its trial
layout passed the sign-off's slack and electrical checks (setup +31.1 ps, hold +7.8 ps),
but its clean `make signoff` has not run yet, so it is not signed off. CI now runs release
1.2's lock, design and bench checks on its patched copy and its proofs, beside the layout
part.

## Targets and results

Every figure is from the clean `make signoff` at commit `a792edb`: the sign-off runs `full`
of each release, or the project's own checks of those runs on their parasitics.

| target | bar | release 1.1 | release 1.0 |
|---|---|---|---|
| setup at SS, both modes | no negative slack, 5% OCV, 3% uncertainty | +30.9 ps worst (func at SS), shift +137.5 ps | +30.7 ps, shift +137.4 ps |
| hold at SS and FF, both modes | no negative slack, 8 ps uncertainty | +8.1 ps worst (shift at FF), func +11.6 ps at FF and +30.7 ps at SS | +3.6 ps (shift at FF), func +6.7 and +30.7 ps |
| instances | about 49,000 with 20 macros | 54,529 cells at synthesis of the patched RTL; 72,158 placed (660 added by the ECO, 386 removed) | 54,293 at synthesis (14,340 registers, TRACKER_DEPTH 201), 71,884 placed |
| ECO frozen figures | release 1.1's own bounds | 660 cells added (700), 386 removed (400), 0 resized (0), 0 moved (0), 2,463 nets rerouted (3,000) | not applicable |
| outline | 1.4:1, 53% starting utilization | 292.572 x 208.980 um (61,142 um2), 55.77% routed | the same outline, 52.99% at the floorplan, 55.71% routed |
| keep-out | 9% square, no cells or M1 to M7 routing | 74.20 um square at (97.52, 104.62), kept by the frozen check | the same, 15 floorplan checks pass |
| insertion from the `clk_core` pin | 350 ps core, 420 ps divided | core 260.5 ps (late arrival 281.1), div2 239.2, div4 226.1, at SS | core 260.5 ps, div2 237.3, div4 226.2 |
| skew in each domain | 80 ps | core 57.9 ps with the SRAM clock pins, div2 16.3, div4 2.3, at SS; 51.8, 23.7 and 2.3 at FF | core 57.9, div2 14.4, div4 2.3 at SS; 51.8, 22.8, 2.3 at FF |
| skew at crossing registers | 80 ps | at most 37.6 ps at SS and 47.5 ps at FF, every crossing | at most 37.6 ps at SS and 47.5 ps at FF |
| SLVT share | at most 25% of cells | 4.4% | 4.2% |
| first ingress beat to flits | at most 11 core cycles | 8 cycles, worst of workload, short_rtt and path_up | 8 cycles |
| path-down message to last flit | at most 12 core cycles | 7 cycles | 7 cycles |
| line rate at the 480 ns round trip | 99% of one line every two cycles, scaled by depth/256 | 77.75% at depth 201, 99.02% scaled | the same |
| peak rate, short round trip | 99% | 100% | 100% |
| static IR drop | 2% per rail | 1.22% on VDD (8.55 mV), 1.23% on VSS (8.58 mV), at 198.7 mW | 1.22% on VDD (8.55 mV), 1.23% on VSS (8.58 mV), at 198.7 mW |
| mutants caught | 85% of 30, 70% of 20 in control logic | 96.7% and 95%, on the patched RTL | 96.7% and 95% |
| coverage | 90% of lines and branches | 99.3% of lines, 98.4% of branches, on the patched RTL | 99.3% of lines, 98.4% of branches |

The power and IR drop count the SRAMs' typical-only Liberty power plus the specification's 7
and 4 mW per macro, and the slack of paths at the SRAMs rests on their typical-only timing
model, so those figures are estimates.

Kept open, and not part of release 1.1: the thin hold margins at the completion number
registers (+8.1 ps in shift and +11.6 ps in func at FF in release 1.1, from +3.6 and
+6.7 ps in release 1.0), the unused ingress skid register and full flag, and the
typical-only SRAM views.

## Building each release

- Release 1.0: `make layout` builds it from `rtl/` to GDS, with its views, in
  `build/flow/results/asap7/sunward_mru/base`; `signoff run signoff/sunward_mru.toml`
  judges it.
- Release 1.1: after `make layout`, `make layout_1_1` copies the project to `build/eco/src`, applies
  `eco/rtl.patch` and `eco/bench.patch`, synthesizes the copy, derives the gate changes of
  the walker's registers from the two netlists (`eco/cone_patch.py`), runs the ECO script
  (`eco/functional_eco.tcl`) on release 1.0's final database in the flow variant `eco`, then
  the layout's repair stage and the finish, writes the frozen exceptions and the copy's
  views, and compares them with release 1.0's. `signoff run signoff/sunward_mru_eco.toml`
  judges it, with the patched copy as its design.
- `make signoff` does both, with `--record`, and runs the project's own checks on each
  layout: the four-state simulations, scan flush, reset state on the routed netlist, the
  crossing and clock tree reports at SS and FF, the touched paths' slack, and the views
  check, each with its failing case.

## Building and testing

The test command is `make ci`, which `.ci/run` calls on a clean checkout; it passed on a
clean clone with an empty HOME and no other environment than PATH in 22 minutes (1,310 s)
at commit `21d8e57`, alone on the machine, against the 20 minutes aimed at (release 1.1's
CI took 1,438 s at `0e607a6`, and release 1.0's 15 minutes). It runs the
sign-off command's lock, design, bench, coverage and mutant checks on release 1.0, and
release 1.2's lock, design and bench checks on its patched copy with release 1.2's two
proofs and their failing cases, beside synthesis, the
floorplan and placement, the floorplan and scan check with its bad case, an early sign-off
run on the placed DEF, the four-state divider and reset simulations with their bad cases,
the proof that the ingress is never refused a line with its bad case, an equivalence proof
of the placed netlist against the RTL, the clock tree, and on it the project's layout
checks (scan flush, netlist reset state, crossings and clock tree) with their bad cases.
On the tree's estimates CI judges the crossings at SS only, because hold at FF is repaired
again after global route; `make signoff` judges both corners on the routed layout.

CI leaves to `make signoff`: the routing and finish of release 1.0, the ECO and its
layout, both whole sign-off runs (among them frozen figures and ECO targets, equivalence
of each layout with its netlist and RTL, gate-level runs, timing on extracted parasitics,
power, drop and DRC), release 1.1's and 1.2's coverage and mutants, release 1.1's lock, design and bench checks, the own checks on the routed
layouts, the touched paths and the views check. `make model` runs outside both.

| command | what it does |
|---|---|
| `make ci` | the checks above |
| `make place` | synthesis, floorplan and placement; each stage reruns only when its inputs change |
| `make layout` | every stage to GDS, the hand-off views, the layout picture and the supply feed points |
| `make views` | the hand-off views in `build/views` from the routed layout: GDS, LEF, Liberty and SDC of both modes at each corner, netlist, SPEF, pin order, scan chains, crossing report and divider-phase result (`doc/integration.rst`) |
| `make views_check VIEWS_RUN=full` | the views against each other and against the setup and hold figures of the sign-off run `build/signoff/full`; `make views_check_bad` runs its failing case |
| `make signoff` | both releases: each layout, its whole sign-off run with `--record`, the four-state simulations, the layout checks and touched paths on the sign-off's parasitics and the views check; it fails if any of them fails |
| `make layout_1_2`, `make signoff_1_2` | release 1.2 from release 1.1's layout: patched copy, its synthesis, the recovery ECO and finish, frozen exceptions, views and their comparison with release 1.1's; then its sign-off run and own checks |
| `make recovery_proof recovery_proof_bad`, `make ingress_full_proof_1_2 ingress_full_proof_1_2_bad` | release 1.2's side-by-side proof against the reset entry copy and its occupancy proof, each with its failing case |
| `make layout_1_1` | release 1.1 from release 1.0's layout: patched copy, its synthesis, the ECO, repair and finish, frozen exceptions, views and their comparison with release 1.0's |
| `make eco_source`, `make eco_source_bench` | the patched copy in `build/eco/src`, or a copy with only the bench patch on release 1.0's RTL in `build/eco/bench_only` |
| `make eco_function` | release 1.1's lock, design, bench, coverage and mutant checks on the patched copy |
| `make touched_paths CHECK_STAGE=6_final CHECK_SPEF_SLOW=... CHECK_SPEF_FAST=...` | setup and hold slack at the registers that the ECO changes and at the completion number registers, both modes at SS and FF; `make touched_paths_bad` runs its failing case |
| `make layout_checks CHECK_STAGE=6_final CHECK_SPEF_SLOW=... CHECK_SPEF_FAST=...` | the project's own checks on the routed layout |
| `make bench` | the twelve testbench runs |
| `make four_state` | the divider-phase and reset-state simulations with their failing cases |
| `make ingress_full_proof ingress_full_proof_bad` | the k-induction proof that the ingress skid register stays empty, and its failing case |
| `make model` | both protocol models (Murphi, outside CI and `make signoff`) with their five bad cases |

Results go to `build/`. The project needs:

- the machine's `signoff` command, which is the project's sign-off; only SIGNOFF PASS is
  signed off,
- the team's synthesis, layout, simulation and equivalence tools, listed with their
  versions and steps in `tools/README.rst`,
- OpenROAD-flow-scripts with the ASAP7 platform (`FLOW_HOME`), OpenROAD, Verilator,
  KLayout, Python 3, and Yosys with SymbiYosys and Yices for the ingress proof, and for `make model` the Rumur model checker and GCC.


## Contents

| folder | contents |
|---|---|
| `rtl/` | the SystemVerilog of every unit, one module per file, and the kit-cell wrappers (release 1.0) |
| `eco/` | release 1.1: the RTL and bench patches, the gate-change generator, the ECO script, the frozen-exception generator, the views comparison and their make targets |
| `tb/`, `model/` | the self-checking testbench, the remote model, the reference model and the protocol models |
| `tests/` | the four-state and scan flush benches; `tests/cases/` holds the bad inputs of the project's own checks |
| `constraints/` | the SDC of both modes (`func`, `shift`), by clock and interface, and the layout's own |
| `flow/` | floorplan, macro, pin, power grid, scan, placement, clock tree, routing and ECO scripts and the flow settings |
| `scripts/` | the floorplan, crossing, clock tree and touched-path checks and the supply feed point generator |
| `signoff/` | the sign-off configurations of both releases, the locked limits, release 1.1's generated frozen exceptions, the generated feed points and the pending list |
| `doc/` | the specification (`plan.rst`), the interface, the design review and the integration notes |
| `runs/` | the run table and a record of each run that decided something |
| `tools/` | everything that names the team's tools |
