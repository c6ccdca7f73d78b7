#!/usr/bin/env python3
import argparse
import collections
import glob
import math
import os
import re
import sys

UTILIZATION = 53.0           # percent, at the floorplan, with scan flops and taps
UTILIZATION_TOLERANCE = 0.5
ASPECT = 1.4
KEEPOUT_SHARE = 0.09
CHAINS = 16
CHANNEL = 14.0               # least gap in front of a macro's pins, um
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
MACRO_ORIENTATIONS = {"N", "FN", "FS", "S"}          # R0, MY, MX, R180
PINS_EAST_IN_R0 = {"FN", "S"}
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
DOMAIN_ROOTS = {"u_clock_reset.u_mux_core": "clk_core",
                "u_clock_reset.u_mux_div2": "clk_div2",
                "u_clock_reset.u_mux_div4": "clk_div4"}


class Failure(Exception):
    pass


def read(path):
    if not os.path.isfile(path):
        raise Failure(f"missing input {path}")
    with open(path) as handle:
        return handle.read()


def unescape(name):
    return name.replace("\\", "")


# LEF SIZES
def read_sizes(flow_home):
    sizes = {}
    lefs = glob.glob(os.path.join(flow_home, "platforms/asap7/lef/*.lef"))
    if not lefs:
        raise Failure(f"no LEF files under {flow_home}/platforms/asap7/lef")
    for lef in lefs:
        text = read(lef)
        for macro, width, height in re.findall(
                r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.S | re.M):
            sizes[macro] = (float(width), float(height))
    return sizes


# DEF SECTIONS
def section(text, name, path):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.S | re.M)
    if not match:
        raise Failure(f"{path}: no {name} section")
    return [entry.strip() for entry in match.group(1).split(";") if entry.strip()]


def read_def(path, placed=True):
    text = read(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise Failure(f"{path}: no UNITS or DIEAREA")
    dbu = float(units.group(1))
    layout = {"path": path, "dbu": dbu,
              "die": [int(value) / dbu for value in die.groups()],
              "rows": [], "components": {}, "pins": {}, "blockages": [], "nets": {}}

    for row in re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0 ;", text, re.M):
        x, y, count, step = (int(value) for value in row)
        layout["rows"].append((x / dbu, y / dbu, (x + count * step) / dbu))
    if not layout["rows"]:
        raise Failure(f"{path}: no rows")

    for entry in section(text, "COMPONENTS", path):
        match = re.match(r"- (\S+) (\S+)(?: \+ SOURCE \S+)?(?: \+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+))?", entry)
        if not match or (placed and not match.group(3)):
            raise Failure(f"{path}: unplaced or unread component: {entry[:80]}")
        name, master, status, x, y, orient = match.groups()
        x, y = int(x or 0), int(y or 0)
        layout["components"][unescape(name)] = (master, x / dbu, y / dbu, orient, x, y)

    layout["pin_shapes"] = collections.Counter()
    for entry in section(text, "PINS", path):
        name = entry.split()[1]
        for piece in re.findall(r"\+ (?:LAYER|PLACED|FIXED) [^+]*", entry):
            layout["pin_shapes"][(unescape(name), " ".join(piece.split()))] += 1
        if "+ SPECIAL" in entry:
            continue
        match = re.search(r"\+ LAYER (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry, re.S)
        if not match:
            raise Failure(f"{path}: pin {name} is not placed")
        layout["pins"][unescape(name)] = (match.group(1), int(match.group(2)) / dbu, int(match.group(3)) / dbu)
        if "+ DIRECTION INPUT" in entry:
            layout.setdefault("inputs", set()).add(unescape(name))

    for entry in section(text, "BLOCKAGES", path):
        match = re.match(r"- (LAYER (\S+)|PLACEMENT) RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)", entry)
        if not match:
            raise Failure(f"{path}: unread blockage: {entry[:80]}")
        layer = match.group(2) or "PLACEMENT"
        layout["blockages"].append((layer, [int(value) / dbu for value in match.groups()[2:]]))

    layout["specials"] = []
    layout["grid"] = collections.Counter()
    vias = re.search(r"^VIAS \d+ ;\n(.*?)^END VIAS", text, re.S | re.M)
    for entry in vias.group(1).split(";") if vias else []:
        if entry.strip():
            layout["grid"][("via", " ".join(entry.split()))] += 1
    for entry in section(text, "SPECIALNETS", path):
        net = entry.split()[1]
        for wire in re.split(r"\s(?:\+ ROUTED|NEW)\s", entry)[1:]:
            layout["grid"][(net, " ".join(wire.split()))] += 1
        for layer, width, x1, y1, x2, y2 in re.findall(
                r"(M\d) (\d+) \+ SHAPE \S+ \( (\d+) (\d+) \) \( (\S+) (\S+) \)", entry):
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            half = int(width) / 2
            box = [min(int(x1), int(x2)), min(int(y1), int(y2)), max(int(x1), int(x2)), max(int(y1), int(y2))]
            if box[0] == box[2]:
                box = [box[0] - half, box[1], box[2] + half, box[3]]
            else:
                box = [box[0], box[1] - half, box[2], box[3] + half]
            layout["specials"].append((layer, [value / dbu for value in box]))
        for layer, x, y in re.findall(r"(M\d) \d+ \+ SHAPE \S+ \( (\d+) (\d+) \) [A-Za-z]", entry):
            layout["specials"].append((layer, [int(x) / dbu, int(y) / dbu, int(x) / dbu + 0.001, int(y) / dbu + 0.001]))

    for entry in section(text, "NETS", path):
        name = unescape(entry.split()[1])
        layout["nets"][name] = [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", entry)]
    return layout


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def box_of(component, sizes):
    master, x, y, orient = component[:4]
    width, height = sizes[master]
    return [x, y, x + width, y + height]


# CHECKS
def check_settings(config, results):
    settings = dict(re.findall(r"^export (\w+)\s*\??=\s*(.*?)\s*$", config, re.M))
    for name in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "MIN_CLK_ROUTING_LAYER"):
        if name not in settings:
            raise Failure(f"the flow sets no {name}")
    results.append(("routing layers within M1 to M7",
                    settings["MAX_ROUTING_LAYER"] == "M7"
                    and settings["MIN_ROUTING_LAYER"] in SIGNAL_LAYERS
                    and settings["MIN_CLK_ROUTING_LAYER"] in SIGNAL_LAYERS,
                    f"{settings['MIN_ROUTING_LAYER']} to {settings['MAX_ROUTING_LAYER']}, "
                    f"clock from {settings['MIN_CLK_ROUTING_LAYER']}"))


def keepout_of(layout):
    placement = [box for layer, box in layout["blockages"] if layer == "PLACEMENT"]
    if len(placement) != 1:
        raise Failure(f"{layout['path']}: {len(placement)} placement blockages, expected the keep-out alone")
    return placement[0]


def core_of(layout):
    rows = layout["rows"]
    return [min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[1] for row in rows) + 0.27]


def utilization_of(floorplan, sizes):
    keepout = keepout_of(floorplan)
    core = core_of(floorplan)
    free = (core[2] - core[0]) * (core[3] - core[1]) - (keepout[2] - keepout[0]) * (keepout[3] - keepout[1])
    area = 0.0
    for name, component in floorplan["components"].items():
        if component[0] not in sizes:
            raise Failure(f"no LEF size for {component[0]}")
        width, height = sizes[component[0]]
        area += width * height
    return 100.0 * area / free, free


def check_utilization(floorplan, sizes, results, reference=None):
    utilization, free = utilization_of(floorplan, sizes)
    if reference is None:
        results.append(("utilization at the floorplan",
                        abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
                        f"{utilization:.2f}% of {free:.1f} um2, target {UTILIZATION}%"))
    else:
        given, given_free = utilization_of(reference, sizes)
        results.append(("utilization at the floorplan", None,
                        f"{utilization:.2f}% of {free:.1f} um2 in the given outline, "
                        f"against {given:.2f}% of {given_free:.1f} um2 for the reference"))
    width, height = floorplan["die"][2], floorplan["die"][3]
    results.append(("outline 1.4:1", abs(width / height - ASPECT) < 0.01,
                    f"{width:.3f} x {height:.3f} um, ratio {width / height:.3f}"))


def check_keepout(layout, sizes, results):
    keepout = keepout_of(layout)
    width, height = layout["die"][2], layout["die"][3]
    side_x, side_y = keepout[2] - keepout[0], keepout[3] - keepout[1]
    centre = ((keepout[0] + keepout[2]) / 2, (keepout[1] + keepout[3]) / 2)
    results.append(("keep-out square of 9% at (W/3, H/2)",
                    abs(side_x - side_y) < 0.3
                    and abs(side_x * side_y / (width * height) - KEEPOUT_SHARE) < 0.002
                    and abs(centre[0] - width / 3) < 0.5 and abs(centre[1] - height / 2) < 0.5,
                    f"{side_x:.2f} x {side_y:.2f} um at ({centre[0]:.2f}, {centre[1]:.2f})"))
    layers = {layer for layer, box in layout["blockages"] if box == keepout}
    missing = [layer for layer in SIGNAL_LAYERS if layer not in layers]
    results.append(("keep-out obstructs M1 to M7", not missing,
                    f"missing on {', '.join(missing)}" if missing else "all seven layers"))
    inside = [name for name, component in layout["components"].items()
              if overlap(box_of(component, sizes), keepout)]
    results.append(("no cell in the keep-out", not inside,
                    f"{len(inside)} cells, such as {inside[0]}" if inside else "none"))
    straps = [layer for layer, box in layout["specials"] if layer in SIGNAL_LAYERS and overlap(box, keepout)]
    results.append(("no supply wire on M1 to M7 in the keep-out", not straps,
                    f"{len(straps)} wires, on {sorted(set(straps))}" if straps else "none"))
    crossing = {layer for layer, box in layout["specials"]
                if layer in ("M8", "M9") and overlap(box, keepout)}
    results.append(("M8 and M9 mesh crosses the keep-out", crossing == {"M8", "M9"},
                    f"found {sorted(crossing)}"))


def pin_side(layout, x, y):
    width, height = layout["die"][2], layout["die"][3]
    if y <= 0.1:
        return "south"
    if y >= height - 0.1:
        return "north"
    if x <= 0.1:
        return "west"
    if x >= width - 0.1:
        return "east"
    return "inside"


def check_pins(layout, results):
    height = layout["die"][3]
    wrong = []
    for name, (layer, x, y) in layout["pins"].items():
        side = pin_side(layout, x, y)
        if name.startswith("pa_"):
            expected = "south"
        elif name.startswith("pb_"):
            expected = "north"
        elif name.startswith("mesh_"):
            expected = "west"
            if abs(y - height / 2) > 0.35 * height:
                wrong.append(f"{name} far from the midline")
        else:
            expected = "east"
        if side != expected:
            wrong.append(f"{name} on {side}, expected {expected}")
        if layer not in SIGNAL_LAYERS:
            wrong.append(f"{name} on {layer}")
    if "clk_core" not in layout["pins"]:
        raise Failure(f"{layout['path']}: no clk_core pin")
    layer, x, y = layout["pins"]["clk_core"]
    if abs(y - height / 2) > 1.0:
        wrong.append(f"clk_core at y {y:.2f}, off the midline")
    results.append(("pins by interface and edge", not wrong,
                    "; ".join(wrong[:5]) + (f" and {len(wrong) - 5} more" if len(wrong) > 5 else "")
                    if wrong else f"{len(layout['pins'])} pins"))


def check_macros(layout, sizes, results):
    macros = {name: component for name, component in layout["components"].items()
              if component[0].startswith("fakeram")}
    counts = {master: sum(1 for component in macros.values() if component[0] == master)
              for master in ("fakeram_256x128", "fakeram_256x64")}
    results.append(("twenty macros", counts == {"fakeram_256x128": 8, "fakeram_256x64": 12}, str(counts)))
    turned = [f"{name} {component[3]}" for name, component in macros.items()
              if component[3] not in MACRO_ORIENTATIONS]
    results.append(("macros R0, MY, MX or R180", not turned, ", ".join(turned) if turned else "all"))

    keepout = keepout_of(layout)
    height = layout["die"][3]
    misplaced = []
    for name, component in macros.items():
        box = box_of(component, sizes)
        if name.startswith("u_dirty_log."):
            if not (box[3] <= keepout[1] or box[1] >= keepout[3]) \
                    or box[0] > keepout[2] or box[2] < keepout[0]:
                misplaced.append(f"{name} not beside the keep-out")
        elif name.startswith("u_egress_a.") and box[3] > height / 2:
            misplaced.append(f"{name} in the north half")
        elif name.startswith("u_egress_b.") and box[1] < height / 2:
            misplaced.append(f"{name} in the south half")
        pins_east = component[3] in PINS_EAST_IN_R0
        front = box[2] if pins_east else box[0]
        gaps = [other_box[0] - front if pins_east else front - other_box[2]
                for other, other_component in macros.items() if other != name
                for other_box in [box_of(other_component, sizes)]
                if other_box[1] < box[3] and box[1] < other_box[3]
                and (other_box[0] >= front if pins_east else other_box[2] <= front)]
        if gaps and min(gaps) < CHANNEL - 0.01:
            misplaced.append(f"{name} faces a channel of {min(gaps):.2f} um")
    results.append(("macro field by the data flow", not misplaced,
                    "; ".join(misplaced[:4]) if misplaced else "log rows, path fields, channels"))


def read_chains(path):
    chains = []
    for number, line in enumerate(read(path).splitlines(), 1):
        header = re.fullmatch(r"chain (\d+) (clk_core|clk_div2|clk_div4) (\d+)", line)
        member = re.fullmatch(r"  (\S+)", line)
        if header:
            chains.append({"index": int(header.group(1)), "domain": header.group(2),
                           "length": int(header.group(3)), "flops": []})
        elif member and chains:
            chains[-1]["flops"].append(unescape(member.group(1)))
        else:
            raise Failure(f"{path}:{number}: unread line: {line[:60]}")
    return chains


def is_output(pin):
    return pin in OUTPUT_PINS or pin.startswith("rd_out")


def driver(layout, net):
    connections = layout["nets"].get(net, [])
    drivers = [(inst, pin) for inst, pin in connections if inst != "PIN" and is_output(pin)]
    if drivers:
        return drivers[0]
    ports = [pin for inst, pin in connections if inst == "PIN"]
    return ("PIN", ports[0]) if ports else None


def source(layout, pins, net):
    """First driver behind the buffers that repair put on a net."""
    for _ in range(50):
        found = driver(layout, net)
        if found is None or found[0] == "PIN" or not layout["components"][found[0]][0].startswith("BUF"):
            return found
        net = pins.get((found[0], "A"))
    return None


def clock_root(layout, pins, flop):
    net = pins.get((flop, "CLK"))
    for _ in range(40):
        found = driver(layout, net) if net else None
        if found is None or found[0] == "PIN":
            return None
        inst, pin = found
        for root, domain in DOMAIN_ROOTS.items():
            if inst.startswith(root + "."):
                return domain
        net = pins.get((inst, "CLK" if pin == "GCLK" else "A"))
    return None


def check_scan(layout, chains, results):
    pins = {}
    for net, connections in layout["nets"].items():
        for connection in connections:
            pins[connection] = net
    results.append(("sixteen scan chains", len(chains) == CHAINS
                    and sorted(chain["index"] for chain in chains) == list(range(CHAINS)),
                    f"{len(chains)} chains"))

    faults = []
    on_chain = set()
    for chain in chains:
        index, flops = chain["index"], chain["flops"]
        if len(flops) != chain["length"] or not flops:
            faults.append(f"chain {index} lists {len(flops)} flops for {chain['length']}")
            continue
        domains = {clock_root(layout, pins, flop) for flop in flops}
        if domains != {chain["domain"]}:
            faults.append(f"chain {index} spans {sorted(str(domain) for domain in domains)}")
        previous = ("PIN", f"scan_in[{index}]")
        for flop in flops:
            if flop.startswith("u_clock_reset."):
                faults.append(f"chain {index} holds {flop}")
            net = pins.get((flop, "SI"))
            if net is None or source(layout, pins, net) != previous:
                faults.append(f"chain {index} breaks at {flop}")
                break
            previous = (flop, "QN")
            on_chain.add(flop)
        port_net = pins.get(("PIN", f"scan_out[{index}]"))
        if port_net is None or source(layout, pins, port_net) != previous:
            faults.append(f"chain {index} does not end on scan_out[{index}]")
        if re.search(r"u_sync_\w+\.u_sync_first$", flops[-1]):
            faults.append(f"chain {index} ends on a synchronizer's first stage")

    scan_flops = {name for name, component in layout["components"].items() if component[0].startswith("SDFH")}
    plain = [name for name, component in layout["components"].items()
             if component[0].startswith("DFF") and not name.startswith("u_clock_reset.")]
    if scan_flops != on_chain:
        faults.append(f"{len(scan_flops - on_chain)} scan flops on no chain, {len(on_chain - scan_flops)} listed but absent")
    if plain:
        faults.append(f"{len(plain)} plain flops outside u_clock_reset, such as {plain[0]}")
    results.append(("chains stitched, each in one domain", not faults,
                    "; ".join(faults[:4]) if faults else
                    ", ".join(f"{domain} {sum(1 for chain in chains if chain['domain'] == domain)}"
                              for domain in ("clk_core", "clk_div2", "clk_div4"))))


def check_nets(layout, results):
    inputs = layout.get("inputs", set())
    undriven = [name for name, connections in layout["nets"].items()
                if not any((inst == "PIN" and pin in inputs) or (inst != "PIN" and is_output(pin))
                           for inst, pin in connections)
                and any(inst != "PIN" for inst, pin in connections)]
    results.append(("every net with a load has a driver", not undriven,
                    f"{len(undriven)} undriven, such as {undriven[0]}" if undriven else "all driven"))


# REFERENCE FLOORPLAN
def show(value):
    if isinstance(value, tuple):
        return " ".join(show(item) for item in value)
    if isinstance(value, float):
        return f"{value:.3f}"
    return str(value)


def compare(name, reference, layouts, items_of, summary, results):
    expected = items_of(reference)
    faults = []
    for stage, layout in layouts:
        found = items_of(layout)
        faults += [f"{stage}: no {show(key)}" for key in sorted(expected.keys() - found.keys(), key=str)]
        faults += [f"{stage}: {show(key)} is new" for key in sorted(found.keys() - expected.keys(), key=str)]
        faults += [f"{stage}: {show(key)} {show(found[key])} for {show(expected[key])}"
                   for key in sorted(expected.keys() & found.keys(), key=str) if found[key] != expected[key]]
    results.append((name, not faults,
                    "; ".join(faults[:3]) + (f" and {len(faults) - 3} more" if len(faults) > 3 else "")
                    if faults else summary(expected)))


def outline_items(layout):
    items = {"die": tuple(layout["die"]), "core": tuple(core_of(layout))}
    items.update((f"row {index}", row) for index, row in enumerate(layout["rows"]))
    return items


def keepout_items(layout):
    items = collections.defaultdict(tuple)
    for layer, box in layout["blockages"]:
        items[f"{layer} blockage"] += (tuple(box),)
    return items


def macro_items(layout):
    return {name: component[:4] for name, component in layout["components"].items()
            if component[0].startswith("fakeram")}


def order_items(layout):
    sides = collections.defaultdict(list)
    for name, (layer, x, y) in layout["pins"].items():
        side = pin_side(layout, x, y)
        sides[side].append((x if side in ("south", "north") else y, name))
    return {(side, index): name for side, pins in sides.items() for index, (place, name) in enumerate(sorted(pins))}


def supply_pins(layout):
    return {key: count for key, count in layout["pin_shapes"].items() if key[0] not in layout["pins"]}


def signal_pins(layout):
    return {key: count for key, count in layout["pin_shapes"].items() if key[0] in layout["pins"]}


def grid_summary(grid):
    straps = collections.Counter()
    for (net, wire), count in grid.items():
        layer, width = wire.split()[:2]
        if net != "via" and width != "0":
            straps[(layer, int(width))] += count
    return (f"{sum(grid.values())} wires, vias and via rules, wires by layer and width " +
            ", ".join(f"{layer} {width / 1000:.3f} um ({count})" for (layer, width), count in sorted(straps.items())))


def check_reference(reference, layouts, results):
    compare("die and core as the reference", reference, layouts, outline_items,
            lambda items: f"die {show(items['die'][2:])} um, core {show(items['core'])} um, {len(items) - 2} rows", results)
    compare("keep-out and its M1 to M7 obstructions as the reference", reference, layouts, keepout_items,
            lambda items: f"{', '.join(sorted(key.split()[0] for key in items))} at {show(items['PLACEMENT blockage'])}",
            results)
    compare("macro places and orientations as the reference", reference, layouts, macro_items,
            lambda items: f"{len(items)} macros", results)
    compare("pin names, layers, shapes and places as the reference", reference, layouts, signal_pins,
            lambda items: f"{len({name for name, piece in items})} pins, {sum(items.values())} shapes and places", results)
    compare("pin order along each side as the reference", reference, layouts, order_items,
            lambda items: ", ".join(f"{side} {sum(1 for key in items if key[0] == side)}"
                                    for side in ("south", "north", "west", "east", "inside")
                                    if any(key[0] == side for key in items)), results)
    compare("supply grid as the reference", reference, layouts, lambda layout: layout["grid"], grid_summary, results)
    compare("supply pins as the reference", reference, layouts, supply_pins,
            lambda items: f"{', '.join(sorted({name for name, piece in items}))}, "
                          f"{sum(items.values())} shapes and places", results)


def main():
    parser = argparse.ArgumentParser(description="Floorplan and scan targets on the placed layout")
    parser.add_argument("--config", required=True)
    parser.add_argument("--floorplan", required=True, help="DEF after the floorplan")
    parser.add_argument("--placed", required=True, help="DEF after placement")
    parser.add_argument("--chains", required=True, help="scan chains from the stitch step")
    parser.add_argument("--reference", help="floorplan DEF whose outline, keep-out, macros, pins and supply grid "
                        "are given; the utilization is then reported, not held to its window")
    arguments = parser.parse_args()

    results = []
    try:
        flow_home = os.environ.get("FLOW_HOME")
        if not flow_home:
            raise Failure("FLOW_HOME is not set")
        sizes = read_sizes(flow_home)
        check_settings(read(arguments.config), results)
        floorplan = read_def(arguments.floorplan, placed=False)
        reference = None
        if arguments.reference:
            if os.path.realpath(arguments.reference) == os.path.realpath(arguments.floorplan):
                raise Failure(f"{arguments.floorplan} is given as its own reference")
            reference = read_def(arguments.reference, placed=False)
        check_utilization(floorplan, sizes, results, reference)
        placed = read_def(arguments.placed)
        for name, component in placed["components"].items():
            if component[0] not in sizes:
                raise Failure(f"no LEF size for {component[0]}")
        check_keepout(placed, sizes, results)
        check_pins(placed, results)
        check_macros(placed, sizes, results)
        check_scan(placed, read_chains(arguments.chains), results)
        check_nets(placed, results)
        if reference is not None:
            check_reference(reference, [("floorplan", floorplan), ("placed", placed)], results)
    except Failure as failure:
        results.append(("inputs", False, str(failure)))

    for name, passed, detail in results:
        print(f"{'NOTE' if passed is None else 'PASS' if passed else 'FAIL'}  {name}: {detail}")
    failed = sum(1 for result in results if result[1] is False)
    reported = sum(1 for result in results if result[1] is None)
    print(f"{len(results) - failed - reported} passed, {failed} failed" + (f", {reported} reported" if reported else ""))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
