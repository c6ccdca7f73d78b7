"""Estimates the power and area that an ECO's removed cells took in a signed-off run.

Each removed cell counts with its own power from the run's instance table and
its Liberty area. A clock buffer that keeps some of its sinks counts with the
share of its power that the removed sinks' clock pins take of its load.
"""

import argparse
import re
import sys
from collections import defaultdict

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from recovery_patch import Netlist, library_cell, read_library  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="the patch report")
    parser.add_argument("--layout", required=True, help="netlist of the start layout")
    parser.add_argument("--libraries", required=True)
    parser.add_argument("--instances", required=True, help="instance power table of the sign-off run")
    parser.add_argument("--power-mw", type=float, required=True, help="the run's total power")
    parser.add_argument("--area-um2", type=float, required=True, help="the run's cell area")
    args = parser.parse_args()

    removed = set()
    for line in open(args.report):
        if line.startswith("removed "):
            removed.add(line.split()[-1])
    if not removed:
        sys.exit(f"{args.report}: no removed cells listed")

    power = {}
    for line in open(args.instances):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "instance":
            continue
        power[fields[0].replace("\\", "")] = float(fields[5])
    missing = sorted(name for name in removed if name not in power)
    if missing:
        sys.exit(f"{len(missing)} removed cells have no power in {args.instances}, such as {missing[0]}")

    directions, _, areas = read_library(args.libraries)
    netlist = Netlist(args.layout, directions)

    groups = defaultdict(lambda: [0, 0.0, 0.0])
    for name in removed:
        master = netlist.masters[name]
        if master.startswith("SDF"):
            group = "registers"
        elif name.startswith("clkbuf"):
            group = "clock buffers"
        else:
            group = "logic and repair buffers"
        groups[group][0] += 1
        groups[group][1] += power[name]
        groups[group][2] += areas[library_cell(master, directions)] if master in areas or \
            library_cell(master, directions) in areas else 0.0

    # SHARE OF KEPT CLOCK BUFFERS
    share = 0.0
    for name, master in netlist.masters.items():
        if name in removed or not name.startswith("clkbuf"):
            continue
        output = netlist.pins[name].get("Y")
        sinks = [load for load in netlist.loads.get(output, ()) if load[1] in ("CLK", "clk")]
        if not sinks:
            continue
        gone = [load for load in sinks if load[0] in removed]
        share += power[name] * len(gone) / len(sinks)

    total_power = sum(values[1] for values in groups.values()) + share
    total_area = sum(values[2] for values in groups.values())
    print("| cells | count | power (mW) | area (um2) |")
    print("|---|---|---|---|")
    for group in ("registers", "logic and repair buffers", "clock buffers"):
        count, watts, area = groups[group]
        print(f"| {group} | {count} | {watts * 1e3:.3f} | {area:.1f} |")
    print(f"| share of kept clock buffers | | {share * 1e3:.3f} | |")
    print(f"| total | {len(removed)} | {total_power * 1e3:.3f} | {total_area:.1f} |")
    print()
    print(f"power {args.power_mw:.3f} mW less 80% of {total_power * 1e3:.3f} mW: "
          f"{args.power_mw - 0.8 * total_power * 1e3:.3f} mW")
    print(f"cell area {args.area_um2:.1f} um2 less 80% of {total_area:.1f} um2: "
          f"{args.area_um2 - 0.8 * total_area:.1f} um2")


if __name__ == "__main__":
    main()
