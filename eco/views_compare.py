#!/usr/bin/env python3
"""Compare two releases' hand-off views for the integration notes.

For each Liberty file present in both view folders, the pins' capacitance and
every timing arc's tables are compared, and a pin is listed where its
capacitance moves by more than --cap-fF or any table value of an arc moves by
more than --time-ps. Arcs found in one release only are listed as such. The
LEF, the pin order and the scan chains are compared as text. Each boundary
constraint file is compared with its values left out, and then by its values,
since they follow each layout's clock arrivals. The script
reports; it judges nothing, and it stops with an error if a folder lacks a
view or a Liberty file cannot be read.
"""

import argparse
import pathlib
import re
import sys

TEXT_VIEWS = ["sunward_mru.lef", "sunward_mru.pins.txt", "sunward_mru.scan_chains.txt"]
TABLES = ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall", "rise_transition", "fall_transition")


def read_liberty(path):
    """Pin name -> {'cap': float, 'arcs': {(related, type, table, arc number): (indices, [values])}}.

    A table's indices are those of its template, so that two tables are compared entry by
    entry only where they were taken at the same slews and loads."""
    pins = {}
    templates = {}
    template = None
    indices = None
    pin = None
    related = None
    timing_type = None
    table = None
    values = None
    for line in path.read_text().splitlines():
        text = line.strip()
        match = re.match(r"lu_table_template\((\w+)\)", text)
        if match:
            template = templates.setdefault(match.group(1), [])
            continue
        match = re.match(r'index_\d\("([^"]*)"\)', text)
        if match and template is not None and pin is None:
            template.append(match.group(1))
            continue
        match = re.match(r'pin\("?([^")]+)"?\)\s*\{', text)
        if match:
            pin = pins.setdefault(match.group(1), {"cap": None, "arcs": {}})
            continue
        if pin is None:
            continue
        if values is not None:
            values.extend(float(v) for v in re.findall(r"-?[0-9.]+(?:e-?[0-9]+)?", text.replace("values", "")))
            if text.endswith(");"):
                pin["arcs"][(related, timing_type, table, pin.get("groups", 0))] = (indices, values)
                values = None
            continue
        match = re.match(r"capacitance\s*:\s*([-0-9.e]+)\s*;", text)
        if match:
            pin["cap"] = float(match.group(1))
            continue
        if text.startswith("timing()"):
            related = None
            timing_type = None
            pin["groups"] = pin.get("groups", 0) + 1
            continue
        match = re.match(r'related_pin\s*:\s*"([^"]+)"', text)
        if match:
            related = match.group(1)
            continue
        match = re.match(r"timing_type\s*:\s*(\w+)", text)
        if match:
            timing_type = match.group(1)
            continue
        match = re.match(r"(\w+)\((\w*)\)\s*\{", text)
        if match and match.group(1) in TABLES:
            table = match.group(1)
            indices = tuple(templates.get(match.group(2), [match.group(2)]))
            continue
        if text.startswith("values("):
            values = []
            values.extend(float(v) for v in re.findall(r"-?[0-9.]+(?:e-?[0-9]+)?", text[len("values"):]))
            if text.endswith(");"):
                pin["arcs"][(related, timing_type, table, pin.get("groups", 0))] = (indices, values)
                values = None
    if not pins:
        raise SystemExit(f"views_compare: no pins read from {path}")
    return pins


def compare_liberty(old_path, new_path, cap_limit, time_limit):
    old = read_liberty(old_path)
    new = read_liberty(new_path)
    lines = []
    for name in sorted(set(old) | set(new)):
        if name not in old or name not in new:
            lines.append(f"  {name}: only in {'the new' if name in new else 'the old'} release")
            continue
        notes = []
        a, b = old[name], new[name]
        if a["cap"] is not None and b["cap"] is not None and abs(a["cap"] - b["cap"]) > cap_limit:
            notes.append(f"capacitance {a['cap']:.3f} -> {b['cap']:.3f} fF")
        for key in sorted(set(a["arcs"]) | set(b["arcs"]), key=str):
            related, timing_type, table, group = key
            label = f"{timing_type} {table} to {related} (arc {group})"
            if key not in a["arcs"] or key not in b["arcs"]:
                notes.append(f"{label} only in {'the new' if key in b['arcs'] else 'the old'} release")
                continue
            (ia, va), (ib, vb) = a["arcs"][key], b["arcs"][key]
            if ia != ib or len(va) != len(vb):
                delta = max(vb) - max(va)
                if abs(delta) > time_limit:
                    notes.append(f"{label}: worst entry {max(va):.2f} -> {max(vb):.2f} ps "
                                 f"(tables at other slews or loads)")
                continue
            delta = max((y - x for x, y in zip(va, vb)), key=abs)
            if abs(delta) > time_limit:
                notes.append(f"{label}: up to {delta:+.2f} ps (worst entry {max(va):.2f} -> {max(vb):.2f})")
        if notes:
            lines.append(f"  {name}: " + "; ".join(notes))
    return len(old), lines


NUMBER = re.compile(r"-?\d+\.\d+")


def compare_constraints(old_path, new_path):
    old = old_path.read_text().splitlines()
    new = new_path.read_text().splitlines()
    if [NUMBER.sub("N", line) for line in old] != [NUMBER.sub("N", line) for line in new]:
        return "commands or objects differ"
    moved = 0
    largest = 0.0
    for old_line, new_line in zip(old, new):
        if old_line == new_line:
            continue
        moved += 1
        for a, b in zip(NUMBER.findall(old_line), NUMBER.findall(new_line)):
            largest = max(largest, abs(float(a) - float(b)))
    return f"same commands and objects, {moved} of {len(old)} lines with other values, by up to {largest:.3f} ps"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("old", type=pathlib.Path, help="view folder of the earlier release")
    parser.add_argument("new", type=pathlib.Path, help="view folder of the later release")
    parser.add_argument("--cap-fF", type=float, default=0.05)
    parser.add_argument("--time-ps", type=float, default=0.5)
    args = parser.parse_args()

    for name in TEXT_VIEWS:
        paths = [args.old / name, args.new / name]
        for path in paths:
            if not path.is_file():
                raise SystemExit(f"views_compare: missing {path}")
        same = paths[0].read_bytes() == paths[1].read_bytes()
        print(f"{name}: {'identical' if same else 'differs'}")

    constraints = sorted(p.name for p in args.old.glob("*.boundary.sdc"))
    if not constraints:
        raise SystemExit(f"views_compare: no boundary constraints in {args.old}")
    for name in constraints:
        if not (args.new / name).is_file():
            raise SystemExit(f"views_compare: missing {args.new / name}")
        print(f"{name}: {compare_constraints(args.old / name, args.new / name)}")

    libs = sorted(p.name for p in args.old.glob("*.lib"))
    if not libs:
        raise SystemExit(f"views_compare: no Liberty files in {args.old}")
    for name in libs:
        if not (args.new / name).is_file():
            raise SystemExit(f"views_compare: missing {args.new / name}")
        count, lines = compare_liberty(args.old / name, args.new / name, args.cap_fF, args.time_ps)
        print(f"{name}: {count} pins, {len(lines)} changed beyond {args.cap_fF} fF or {args.time_ps} ps")
        for line in lines:
            print(line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
