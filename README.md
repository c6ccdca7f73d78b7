# Sunward-MRU

Sunward-MRU is the write-mirroring unit of a chiplet's die-to-die memory port. It takes
64-byte writes from the mesh, tags each line with a sequence number and sends it as 640-bit
flits down two independent die-to-die paths, each to its own remote replica. It keeps every
line in a replay store until that path acknowledges it, reissues after a retrain, returns the
write to the mesh once every live path holds it, and marks the regions that a lost path
missed in a dirty log that a resync walker later streams to the copy engine. The block is one
flat level, `sunward_mru`, in ASAP7, with 20 SRAM macros and three ratioed clocks
(`clk_core` at 1.064 GHz, `clk_div2` and `clk_div4` divided on the block).

![Routed layout, release-1.2](runs/release-1.2.png)

## Status

Release 1.2 is signed off. It is release 1.1's routed layout with a functional ECO of the
ingress (`doc/design_review.rst`, RR-1 to RR-5). `mesh_wr_ready` now closes from the first
core cycle in which a core reset is in force, where releases 1.0 and 1.1 could take a beat
in that cycle and drop it (RR-5), and the ingress skid register, the sequencer's full flag
and the completion's copy that fed it, 339 scan flops that could never act since the
admission stall became the only flow control, are removed with their logic. A clean
`make signoff` at commit `f97baf9`, in a fresh clone whose build folder was seeded with
release 1.1's clean build (its unchanged layout stages were kept, everything else ran
anew), gave SIGNOFF PASS for all three configurations with `--record`: 28 checks passed for
release 1.0, 29 for release 1.1 and 29 for release 1.2, none pending. With its figures
committed (commit `da1e4c9`, the release), release 1.2's configuration passed `--release`.
The project's own checks passed on all three layouts, each with its failing case. The run
is recorded in `runs/release-1.2.rst` and its figures in `runs/signoff.csv`. No pending row
is open: there is no `signoff/pending` or `tb/pending` file.

What release 1.2 changes against 1.1:

- function: `mesh_wr_ready` is low from the edge at which a core reset takes effect (the
  interface's section Resets); outside a core reset every port behaves as in release 1.1,
  which the side-by-side proof shows for the ingress and sequencer,
- scan: 339 scan flops fewer; ten chains are shorter and chains 2, 10 and 12 now pass
  their data upright, so release 1.1's chain list and patterns do not apply
  (`doc/integration.rst`, Release 1.2),
- the layout: 1,905 cells removed (among them 20 leaf clock buffers left without sinks)
  and 465 added (457 of them hold buffers on the mesh write inputs), no start cell moved
  or resized, 3,384 nets routed again, 366 clock nets that lost no sinks kept as routed,
  the tree, placement and pins otherwise kept (the frozen figures, bounded by release
  1.2's own targets),
- timing arcs at the mesh write inputs: their setup requirement fell by up to 102 ps at
  SS, and `mesh_wr_ready` comes out 8 to 11 ps earlier,
- power 197.53 mW against 198.68 mW and cell area 10,269 um2 against 10,499 um2 (92% and
  87% of the saving estimated before the ECO),
- nothing else: outline, pins, LEF, clock sources, resets, budgets, supply grid and SRAM
  views are those of release 1.1.

Release 1.1 (commit `a792edb`, `runs/release-1.1.rst`) fixed two faults in the resync
walker's handling of `mesh_rgn_done` (RS-1 and RS-2) by a functional ECO on release 1.0
(commit `e08b0f2`, `runs/release-1.0.rst`). Both stay buildable and signed off from this
checkout: their RTL, bench and scripts are unchanged, and each later release's RTL, bench
and proof changes are patches in `eco/` that make applies to a copy.

The RTL was frozen at commit `3f06022`. A review of the changed architecture after the
freeze (`doc/design_review.rst`, cases CR-1 to CR-5) led to four RTL changes, each named in
its commit: the sideband port around a core reset (CR-1, and CR-4, which makes the core
reset assert on a div4 edge), the admission stall of a path that comes up (CR-2) and the
mark and clear grants in the LOG_CLEAR command cycle (CR-3, found by the pipeline model).
The RTL of release 1.0 was last changed in commit `aefdb52`, which is the new freeze.

The block is flat, so its top-level timing is its flat timing.

## Targets and results

Release 1.2's figures are from the clean `make signoff` at commit `f97baf9`, released as
`da1e4c9` (`runs/release-1.2.rst`), and those of releases 1.0 and 1.1 from the clean run at
`a792edb` (`runs/release-1.1.rst`), which the 1.2 run reproduced to the last digit: the
sign-off runs `full` of each release, or the project's own checks of those runs on their
parasitics.

| target | bar | release 1.2 | release 1.1 | release 1.0 |
|---|---|---|---|---|
| setup at SS, both modes | no negative slack, 5% OCV, 3% uncertainty | +31.1 ps worst (func at SS), shift +137.7 ps | +30.9 ps worst (func at SS), shift +137.5 ps | +30.7 ps, shift +137.4 ps |
| hold at SS and FF, both modes | no negative slack, 8 ps uncertainty | +7.8 ps worst (shift at FF), func +11.0 ps at FF and +30.7 ps at SS | +8.1 ps worst (shift at FF), func +11.6 ps at FF and +30.7 ps at SS | +3.6 ps (shift at FF), func +6.7 and +30.7 ps |
| instances | about 49,000 with 20 macros | 53,152 cells at synthesis of the patched RTL; 70,718 placed (465 added by the ECO, 1,905 removed) | 54,529 cells at synthesis of the patched RTL; 72,158 placed (660 added by the ECO, 386 removed) | 54,293 at synthesis (14,340 registers, TRACKER_DEPTH 201), 71,884 placed |
| ECO frozen figures | each ECO's own bounds | 465 cells added (700), 1,905 removed (1,905), 0 resized (0), 0 moved (0), 3,384 nets rerouted (4,500); power 197.53 mW (197.68), cell area 10,269 um2 (10,286) | 660 cells added (700), 386 removed (400), 0 resized (0), 0 moved (0), 2,463 nets rerouted (3,000) | not applicable |
| outline | 1.4:1, 53% starting utilization | the same outline, 55.34% routed | 292.572 x 208.980 um (61,142 um2), 55.77% routed | the same outline, 52.99% at the floorplan, 55.71% routed |
| keep-out | 9% square, no cells or M1 to M7 routing | the same, kept by the frozen check | 74.20 um square at (97.52, 104.62), kept by the frozen check | the same, 15 floorplan checks pass |
| insertion from the `clk_core` pin | 350 ps core, 420 ps divided | core 262.9 ps (late arrival 283.3), div2 239.2, div4 226.6, at SS | core 260.5 ps (late arrival 281.1), div2 239.2, div4 226.1, at SS | core 260.5 ps, div2 237.3, div4 226.2 |
| skew in each domain | 80 ps | core 57.9 ps with the SRAM clock pins, div2 16.2, div4 2.3, at SS; 51.1, 23.6 and 2.3 at FF | core 57.9 ps with the SRAM clock pins, div2 16.3, div4 2.3, at SS; 51.8, 23.7 and 2.3 at FF | core 57.9, div2 14.4, div4 2.3 at SS; 51.8, 22.8, 2.3 at FF |
| skew at crossing registers | 80 ps | at most 38.9 ps at SS and 48.8 ps at FF, every crossing | at most 37.6 ps at SS and 47.5 ps at FF, every crossing | at most 37.6 ps at SS and 47.5 ps at FF |
| SLVT share | at most 25% of cells | 4.4% | 4.4% | 4.2% |
| first ingress beat to flits | at most 11 core cycles | 8 cycles | 8 cycles, worst of workload, short_rtt and path_up | 8 cycles |
| path-down message to last flit | at most 12 core cycles | 7 cycles | 7 cycles | 7 cycles |
| line rate at the 480 ns round trip | 99% of one line every two cycles, scaled by depth/256 | the same | 77.75% at depth 201, 99.02% scaled | the same |
| peak rate, short round trip | 99% | 100% | 100% | 100% |
| static IR drop | 2% per rail | 1.19% on VDD (8.31 mV), 1.19% on VSS (8.36 mV), at 197.5 mW | 1.22% on VDD (8.55 mV), 1.23% on VSS (8.58 mV), at 198.7 mW | 1.22% on VDD (8.55 mV), 1.23% on VSS (8.58 mV), at 198.7 mW |
| mutants caught | 85% of 30, 70% of 20 in control logic | 100% and 95%, on the patched RTL | 96.7% and 95%, on the patched RTL | 96.7% and 95% |
| coverage | 90% of lines and branches | 99.8% of lines, 99.7% of branches, on the patched RTL | 99.3% of lines, 98.4% of branches, on the patched RTL | 99.3% of lines, 98.4% of branches |

The power and IR drop count the SRAMs' typical-only Liberty power plus the specification's 7
and 4 mW per macro, and the slack of paths at the SRAMs rests on their typical-only timing
model, so those figures are estimates.

Kept open, and not part of release 1.2: the thin hold margin at the completion number
register (+7.8 ps in shift and +11.0 ps in func at FF in release 1.2, +8.1 and +11.6 ps in
release 1.1), and the typical-only SRAM views.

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
- Release 1.2: after `make layout_1_1`, `make layout_1_2` copies the project to
  `build/eco12/src`, applies release 1.1's patches and `eco/rtl_1_2_reset_entry.patch`,
  `eco/rtl_1_2_recovery.patch`, `eco/bench_1_2.patch` and `eco/proofs_1_2.patch`,
  synthesizes the copy, derives the gate changes from release 1.1's layout netlist
  (`eco/recovery_patch.py`), runs the ECO script (`eco/recovery_eco.tcl`) on release 1.1's
  final database in the flow variant `eco12`, then the finish, writes the frozen exceptions
  and the copy's views, and compares them with release 1.1's.
  `signoff run signoff/sunward_mru_eco12.toml` judges it, with the patched copy as its
  design.
- `make signoff` does all three, with `--record`, and runs the project's own checks on each
  layout: the four-state simulations, scan flush, reset state on the routed netlist, the
  crossing and clock tree reports at SS and FF, the touched paths' slack, and the views
  check, each with its failing case.

## Building and testing

The test command is `make ci`, which `.ci/run` calls on a clean checkout. It passed on a
clean clone with an empty HOME and no other environment than PATH in 11 minutes (631 s) at
the release commit `da1e4c9`, alone on the machine, against the 20 minutes aimed at, and in
13 minutes (781 s) at `f97baf9` beside the clean run's release 1.2 views stage. It runs three parts side by side: the sign-off command's lock,
design, bench, coverage and mutant checks on release 1.0; release 1.2's lock, design and
bench checks on its patched copy, with release 1.2's two proofs and the ingress proof of
release 1.0, each with its failing case; and the layout part: synthesis, the floorplan and
placement, the floorplan and scan check with its bad case, then an early sign-off run on
the placed DEF beside the four-state divider and reset simulations with their bad cases,
an equivalence proof of the placed netlist against the RTL, the clock tree, and on it the
project's layout checks (scan flush, netlist reset state, crossings and clock tree) with
their bad cases, each in a session of its own beside the others. On the tree's estimates
CI judges the crossings at SS only, because hold at FF is repaired again after global
route; `make signoff` judges both corners on the routed layout.

CI leaves to `make signoff`: the routing and finish of release 1.0, both ECOs and their
layouts, the three whole sign-off runs (among them frozen figures and ECO targets,
equivalence of each layout with its netlist and RTL, gate-level runs, timing on extracted
parasitics, power, drop and DRC), release 1.1's and 1.2's coverage and mutants, release
1.1's lock, design and bench checks, the own checks on the routed layouts, the touched
paths and the views checks. `make model` runs outside both.

| command | what it does |
|---|---|
| `make ci` | the checks above |
| `make place` | synthesis, floorplan and placement; each stage reruns only when its inputs change |
| `make layout` | every stage to GDS, the hand-off views, the layout picture and the supply feed points |
| `make views` | the hand-off views in `build/views` from the routed layout: GDS, LEF, Liberty and SDC of both modes at each corner, netlist, SPEF, pin order, scan chains, crossing report and divider-phase result (`doc/integration.rst`) |
| `make views_check VIEWS_RUN=full` | the views against each other and against the setup and hold figures of the sign-off run `build/signoff/full`; `make views_check_bad` runs its failing case |
| `make signoff` | all three releases: each layout, its whole sign-off run with `--record`, the four-state simulations, the layout checks and touched paths on the sign-off's parasitics and the views check; it fails if any of them fails |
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
| `eco/` | releases 1.1 and 1.2: the RTL, bench and proof patches, the gate-change and cone generators, the ECO scripts, the frozen-exception generator, the saving estimate, the chain list after the ECO, the touched-path report, the views comparison and their make targets |
| `tb/`, `model/` | the self-checking testbench, the remote model, the reference model and the protocol models |
| `tests/` | the four-state, divider phase and scan flush benches and the ingress proofs; `tests/cases/` holds the bad inputs of the project's own checks |
| `constraints/` | the SDC of both modes (`func`, `shift`), by clock and interface, and the layout's own |
| `flow/` | floorplan, macro, pin, power grid, scan, placement, clock tree, routing and ECO scripts and the flow settings |
| `scripts/` | the floorplan, crossing, clock tree and touched-path checks and the supply feed point generator |
| `signoff/` | the sign-off configurations of the three releases, the locked limits, the generated frozen exceptions of releases 1.1 and 1.2 and the generated feed points |
| `doc/` | the specification (`plan.rst`), the interface, the design review and the integration notes |
| `runs/` | the run table and a record of each run that decided something |
| `tools/` | everything that names the team's tools |
