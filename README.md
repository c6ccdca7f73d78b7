# Sunward-MRU

Sunward-MRU is the write-mirroring unit of a chiplet's die-to-die memory port. It takes
64-byte writes from the mesh, tags each line with a sequence number and sends it as 640-bit
flits down two independent die-to-die paths, each to its own remote replica. It keeps every
line in a replay store until that path acknowledges it, reissues after a retrain, returns the
write to the mesh once every live path holds it, and marks the regions that a lost path
missed in a dirty log that a resync walker later streams to the copy engine. The block is one
flat level, `sunward_mru`, in ASAP7, with 20 SRAM macros and three ratioed clocks
(`clk_core` at 1.064 GHz, `clk_div2` and `clk_div4` divided on the block).

![Placed layout, run place-02](runs/place-02.png)

## Targets and results

The block is not signed off. Figures are from the run and commit named in each row; the
runs are described in `runs/`.

| target | bar | measured | run, commit |
|---|---|---|---|
| setup at SS, `clk_core` | 939.8 ps, no negative slack at sign-off | -92.0 ps WNS, -1533 ps TNS after placement (open) | place-02, 5ab395d |
| setup at SS, `clk_div2`, `clk_div4` | no negative slack | +135.8 ps, +299.3 ps after placement | place-02, 5ab395d |
| hold at SS and FF | no negative slack | not measured (no clock tree on this netlist) | |
| instances | about 49,000 with 20 macros | 50,760 cells at synthesis, TRACKER_DEPTH 201 | place-02, 5ab395d |
| outline | 1.4:1, 53% starting utilization | 289.548 x 206.820 um, 53.06% | place-02, 96509ef |
| keep-out | 9% square, no cells or M1 to M7 routing | 73.44 um square (9.0%), all 15 floorplan checks pass | place-02, 96509ef |
| insertion from the `clk_core` pin | 350 ps core, 420 ps divided | trial tree on the older netlist: 345.8 ps core, 317.2 ps div2 (not repeated) | place-01 |
| skew | 80 ps in each domain and at crossings | trial tree on the older netlist: 42.8 ps core, 12.7 ps div2; crossings not measured | place-01 |
| SLVT share | at most 25% of cells | 3.1% after placement | place-02, 5ab395d |
| first ingress beat to flits | at most 11 core cycles | 8 cycles | bench workload, 5ab395d |
| path-down message to last flit | at most 12 core cycles | 7 cycles | bench path_loss, 5ab395d |
| line rate at the 480 ns round trip | one line every two cycles, scaled by depth/256 | 77.75% (201/256 of the full rate is 78.5%) | bench workload, 5ab395d |
| peak rate, short round trip | 100% | 100% | bench short_rtt, 5ab395d |
| static IR drop | 2% per rail | not measured | |
| mutants caught | at least 85% | 66.7% (20 of 30), open | function run, 5ab395d |

What is open is listed in `signoff/pending`, one row per sign-off item with its reason.

## Building and testing

The test command is `make ci`, which `.ci/run` calls on a clean checkout. It runs the
sign-off command's lock, design, bench and mutant checks, synthesis, the floorplan and
placement, the project's floorplan and scan check with its bad case, an early sign-off run
on the placed DEF, and an equivalence proof of the placed netlist against the RTL.

| command | what it does |
|---|---|
| `make ci` | the checks above |
| `make place` | synthesis, floorplan and placement, each stage rerun only when its inputs changed |
| `make bench` | the ten testbench runs |
| `make four_state` | the divider-phase and reset-state simulations with their failing cases |
| `make model` | both protocol models (Murphi, outside CI) |
| `make signoff` | the whole sign-off run |

Results go to `build/`. The project needs:

- the machine's `signoff` command, which is the project's sign-off; only SIGNOFF PASS is
  signed off,
- the team's synthesis, layout, simulation and equivalence tools, listed with their
  versions and steps in `tools/README.rst`,
- OpenROAD-flow-scripts with the ASAP7 platform (`FLOW_HOME`), OpenROAD, Verilator,
  KLayout and Python 3, and for `make model` the Rumur model checker and GCC.

## Contents

| folder | contents |
|---|---|
| `rtl/` | the SystemVerilog of every unit, one module per file, and the kit-cell wrappers |
| `tb/`, `model/` | the self-checking testbench, the remote model, the reference model and the protocol models |
| `tests/` | the four-state simulations; `tests/cases/` holds the bad inputs of the project's own checks |
| `constraints/` | the SDC of both modes (`func`, `shift`), by clock and interface |
| `flow/` | floorplan, macro, pin, power grid, scan, placement and clock-tree scripts and the flow settings |
| `scripts/` | the floorplan and scan check |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | the specification (`plan.rst`), the interface, the design review and the integration notes |
| `runs/` | the run table and a record of each run that decided something |
| `tools/` | everything that names the team's tools |

The block is flat, so its top-level timing is its flat timing.
