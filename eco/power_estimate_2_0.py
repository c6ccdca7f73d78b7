"""Estimates release 2.0's power from release 1.2's instance power table.

The workload runs at the derivative's line rate instead of release 1.2's, so
every toggle that follows the lines scales by the ratio of the two rates. The
clock tree and the flops' clock pins toggle every cycle, so they scale by the
number of registers instead. Leakage scales with the cells, and the fixed
power that the specification gives each macro stays as it is.
"""

import argparse
import csv
import sys


def group(instance, cell):
    if cell.startswith("fakeram"):
        return "macros"
    if instance.startswith(("clkbuf", "clkload", "sram_clock")) or cell.startswith("ICG"):
        return "clock tree"
    if cell.startswith(("SDF", "DFF", "DHL", "DLL")):
        return "registers"
    return "logic"


def read_table(path):
    sums = {}
    with open(path) as handle:
        rows = csv.DictReader(handle, delimiter="\t")
        for name in ("instance", "cell", "internal_w", "switching_w", "leakage_w"):
            if name not in rows.fieldnames:
                sys.exit(f"{path}: no column {name}")
        for row in rows:
            key = group(row["instance"], row["cell"])
            entry = sums.setdefault(key, [0, 0.0, 0.0, 0.0])
            entry[0] += 1
            entry[1] += float(row["internal_w"]) * 1e3
            entry[2] += float(row["switching_w"]) * 1e3
            entry[3] += float(row["leakage_w"]) * 1e3
    if set(sums) != {"macros", "clock tree", "registers", "logic"}:
        sys.exit(f"{path}: groups found {sorted(sums)}")
    return sums


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", required=True, help="release 1.2's instance power table")
    parser.add_argument("--rate-before", type=float, required=True, help="release 1.2's line rate, percent")
    parser.add_argument("--rate-after", type=float, required=True, help="the derivative's line rate, percent")
    parser.add_argument("--registers-before", type=int, required=True)
    parser.add_argument("--registers-after", type=int, required=True)
    parser.add_argument("--cells-before", type=int, required=True)
    parser.add_argument("--cells-after", type=int, required=True)
    parser.add_argument("--macro-mw", type=float, required=True, help="fixed macro power of the specification")
    args = parser.parse_args()

    rate = args.rate_after / args.rate_before
    registers = args.registers_after / args.registers_before
    cells = args.cells_after / args.cells_before
    sums = read_table(args.instances)

    # Scale of internal, switching and leakage power in each group.
    scales = {
        "macros": (rate, rate, 1.0),
        "clock tree": (registers, registers, registers),
        "registers": (registers, rate, registers),
        "logic": (rate, rate, cells),
    }

    print(f"rate ratio {rate:.4f}, register ratio {registers:.4f}, cell ratio {cells:.4f}")
    print(f"{'group':<11} {'cells':>7} {'before_mw':>10} {'after_mw':>9} {'added_mw':>9}")
    before_total = args.macro_mw
    after_total = args.macro_mw
    for key in ("macros", "clock tree", "registers", "logic"):
        count, internal, switching, leakage = sums[key]
        before = internal + switching + leakage
        scale = scales[key]
        after = internal * scale[0] + switching * scale[1] + leakage * scale[2]
        before_total += before
        after_total += after
        print(f"{key:<11} {count:>7} {before:>10.3f} {after:>9.3f} {after - before:>9.3f}")
    print(f"{'fixed':<11} {'':>7} {args.macro_mw:>10.3f} {args.macro_mw:>9.3f} {0.0:>9.3f}")
    print(f"{'total':<11} {'':>7} {before_total:>10.3f} {after_total:>9.3f} {after_total - before_total:>9.3f}")


if __name__ == "__main__":
    main()
