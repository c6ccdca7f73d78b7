"""Derives the gate changes of a functional ECO from two synthesized netlists.

Both netlists come from the same synthesis script, so registers keep their
names, while combinational cells and nets are numbered afresh. Every net is
given a structural key, built from the registers, ports and cell types below
it. An endpoint (a register or macro input, or an output port) whose key
differs between the netlists has changed. The new netlist's cone of each
changed endpoint is walked from the endpoint down, and a net whose key is
also the key of a net in the routed layout's netlist is taken from there.
The layout's keys take buffers, hold buffers and pairs of inverters as
wires, since timing repair adds them. The rest of the cone becomes new
cells. The result is a Tcl file of lists that
the ECO script reads, and a short report.
"""

import argparse
import fnmatch
import gzip
import re
import sys
from collections import defaultdict

STATE_PREFIXES = ("DFF", "SDF", "ICG", "DHL", "DLL", "ASYNC", "fakeram")


def read_directions(library_list):
    directions = defaultdict(dict)
    for path in open(library_list).read().split():
        opener = gzip.open if path.endswith(".gz") else open
        text = opener(path, "rt").read()
        for cell_match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", text):
            cell = cell_match.group(1)
            start = cell_match.end()
            following = re.search(r"\n\s*cell\s*\(", text[start:])
            body = text[start:start + following.start()] if following else text[start:]
            for pin_match in re.finditer(r"\b(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body):
                direction = re.search(r"direction\s*:\s*\"?(\w+)", body[pin_match.end():pin_match.end() + 400])
                if direction:
                    directions[cell][pin_match.group(2)] = direction.group(1)
    return directions


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(";") + 1:]
    ports = {"input": [], "output": []}
    for match in re.finditer(r"^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?([^;]+);", body, re.M):
        kind, _, high, low, names = match.groups()
        for name in names.split(","):
            name = clean(name)
            if high is None:
                ports[kind].append(name)
            else:
                step = 1 if int(high) >= int(low) else -1
                for bit in range(int(low), int(high) + step, step):
                    ports[kind].append(f"{name}[{bit}]")
    cells = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", re.M | re.S)
    for match in pattern.finditer(body):
        master, name, connections = match.groups()
        if master in ("input", "output", "wire", "module", "assign"):
            continue
        pins = {}
        for pin_match in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", connections):
            net = clean(pin_match.group(2))
            if net:
                pins[pin_match.group(1)] = net
        cells[clean(name)] = (master, pins)
    assigns = re.findall(r"^\s*assign\s+", body, re.M)
    if assigns:
        sys.exit(f"{path}: {len(assigns)} assign statements, which this script does not read")
    return ports, cells


def is_state(master):
    return master.startswith(STATE_PREFIXES)


def function(master):
    # Size and threshold flavour leave a cell's function alone, and a hold buffer is a buffer.
    match = re.match(r"^(.*?)x(p?\d)", master)
    name = match.group(1) if match else master
    return "BUF" if re.match(r"^HB\d$", name) else name


def library_cell(master, directions):
    """The Liberty cell of a master, whose pins are those of its RVT twin in every flavour."""
    if master in directions:
        return master
    return re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", master)


SYMMETRIC = re.compile(r"^(AND|OR|NAND|NOR|XOR|XNOR|MAJ|MAJI|FA|HA)\d*$")
TWO_LEVEL = re.compile(r"^(AO|OA|AOI|OAI)\d+$")


def canonical_inputs(cell_function, inputs):
    """Input keys in an order that ignores swaps of like pins."""
    if SYMMETRIC.match(cell_function):
        return ("any", tuple(sorted(key for _, key in inputs)))
    groups = defaultdict(list)
    for pin, key in inputs:
        groups[re.sub(r"\d+$", "", pin)].append(key)
    if TWO_LEVEL.match(cell_function):
        return ("groups", tuple(sorted((len(keys), tuple(sorted(keys))) for keys in groups.values())))
    return ("named", tuple(sorted((letter, tuple(sorted(keys))) for letter, keys in groups.items())))


def register_key(name):
    # Synthesis appends the flop's kind ($_DFF_P_, $_DFFE_PP_), which can change with the RTL.
    return name.split("$")[0]


class Netlist:
    """A flat netlist whose net keys come from a table shared with the other netlist."""

    def __init__(self, path, directions, table):
        self.path = path
        self.ports, self.cells = read_netlist(path)
        self.directions = directions
        self.driver = {}
        for name in self.ports["input"]:
            self.driver[name] = ("port", name, None)
        for name, (master, pins) in self.cells.items():
            if library_cell(master, directions) not in directions:
                sys.exit(f"{path}: no Liberty view of {master}")
            for pin, net in pins.items():
                if self.direction(master, pin) == "output":
                    self.driver[net] = ("cell", name, pin)
        self.keys = {}
        self.table = table
        self.from_port = {}

    def direction(self, master, pin):
        known = self.directions[library_cell(master, self.directions)]
        if pin in known:
            return known[pin]
        return known.get(re.sub(r"\[\d+\]$", "", pin), "input")

    def inputs(self, name):
        master, pins = self.cells[name]
        return sorted((pin, net) for pin, net in pins.items() if self.direction(master, pin) != "output")

    def key(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.keys:
                stack.pop()
                continue
            source = self.driver.get(current)
            from_port = False
            if current in ("1'b0", "1'b1", "1'h0", "1'h1"):
                value = ("const", current[-1])
            elif source is None:
                value = ("undriven", current)
            elif source[0] == "port":
                value = ("port", current)
                from_port = True
            else:
                _, name, pin = source
                master, _ = self.cells[name]
                if is_state(master):
                    value = ("state", register_key(name), pin)
                else:
                    waiting = [input_net for _, input_net in self.inputs(name) if input_net not in self.keys]
                    if waiting:
                        stack.extend(waiting)
                        continue
                    if function(master) == "BUF":
                        self.keys[current] = self.keys[self.inputs(name)[0][1]]
                        stack.pop()
                        continue
                    # Timing repair splits loads with pairs of inverters, so two in a row are
                    # one wire. The inner inverter's input already has its key.
                    if function(master) == "INV":
                        inner = self.driver.get(self.inputs(name)[0][1])
                        if inner is not None and inner[0] == "cell" and function(self.cells[inner[1]][0]) == "INV":
                            self.keys[current] = self.keys[self.inputs(inner[1])[0][1]]
                            stack.pop()
                            continue
                    from_port = any(self.from_port[self.keys[input_net]] for _, input_net in self.inputs(name))
                    value = ("cell", function(master), pin, canonical_inputs(
                        function(master), [(input_pin, self.keys[input_net])
                                           for input_pin, input_net in self.inputs(name)]))
            self.keys[current] = self.table.setdefault(value, len(self.table))
            self.from_port[self.keys[current]] = from_port
            stack.pop()
        return self.keys[net]

    def endpoints(self):
        points = {}
        for name, (master, pins) in self.cells.items():
            if is_state(master):
                for pin, net in pins.items():
                    if self.direction(master, pin) != "output":
                        points[(register_key(name), pin)] = net
        for name in self.ports["output"]:
            points[("port", name)] = name
        return points


def tcl_reference(reference):
    return "{" + " ".join(reference) + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="netlist that the layout was built from")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--layout", required=True, help="netlist written from the start layout")
    parser.add_argument("--libraries", required=True, help="list of the Liberty files")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--registers", nargs="+", required=True,
                        help="patterns of the registers whose next state the RTL change alters")
    parser.add_argument("--port-buffer", required=True, help="cell that takes a port into the new cone")
    parser.add_argument("--max-cells", type=int, default=2000)
    args = parser.parse_args()

    directions = read_directions(args.libraries)
    table = {}
    old = Netlist(args.old, directions, table)
    new = Netlist(args.new, directions, table)
    layout = Netlist(args.layout, directions, table)
    layout_registers = {register_key(name): name for name, (master, _) in layout.cells.items()
                        if is_state(master)}

    old_points = old.endpoints()
    new_points = new.endpoints()
    missing = sorted(set(new_points) ^ set(old_points))
    if missing:
        sys.exit(f"endpoints that only one netlist has: {missing[:10]}")

    # Nets of the layout by key, named by their driver there. The key is taken from the
    # layout's own netlist, because timing repair may leave a cell's name on a net of the
    # other polarity. A net driven by logic is preferred to a buffered copy of it. Logic
    # behind an input port is not shared: the layout delays some port paths for hold, so
    # the new cone takes each port through a buffer of its own.
    in_layout = {}
    for net, source in sorted(layout.driver.items()):
        if source[0] == "port":
            continue
        key = layout.key(net)
        if layout.from_port[key]:
            continue
        _, name, pin = source
        rank = 1 if function(layout.cells[name][0]) == "BUF" else 0
        if key not in in_layout or rank < in_layout[key][0]:
            in_layout[key] = (rank, ("pin", name, pin))
    in_layout = {key: reference for key, (_, reference) in in_layout.items()}

    # Synthesis maps unchanged logic differently too, so only the registers that the RTL
    # change reaches are patched. The equivalence check of the result covers the rest.
    changed = [point for point, net in sorted(new_points.items())
               if point[0] != "port" and any(fnmatch.fnmatchcase(point[0], pattern) for pattern in args.registers)
               and new.key(net) != old.key(old_points[point])]

    cells = []
    connections = []
    reference = {}

    def resolve(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in reference:
                stack.pop()
                continue
            key = new.key(current)
            if key in in_layout:
                reference[current] = in_layout[key]
                stack.pop()
                continue
            source = new.driver.get(current)
            if source is not None and source[0] == "port":
                cell_name = f"eco_port_buffer_{len(cells)}"
                cells.append((cell_name, args.port_buffer))
                reference[current] = ("new", f"{cell_name}_Y")
                connections.append((cell_name, "A", ("port", current)))
                connections.append((cell_name, "Y", reference[current]))
                stack.pop()
                continue
            if source is None or source[0] != "cell" or is_state(new.cells[source[1]][0]):
                sys.exit(f"net {current} of the new netlist is driven by nothing that the layout holds")
            name = source[1]
            waiting = [input_net for _, input_net in new.inputs(name) if input_net not in reference]
            if waiting:
                stack.extend(waiting)
                continue
            master, pins = new.cells[name]
            cell_name = f"eco_cell_{len(cells)}"
            cells.append((cell_name, master))
            if len(cells) > args.max_cells:
                sys.exit(f"the patch passes {args.max_cells} cells")
            for pin, pin_net in sorted(pins.items()):
                if new.direction(master, pin) == "output":
                    reference[pin_net] = ("new", f"{cell_name}_{pin}")
            for pin, pin_net in sorted(pins.items()):
                connections.append((cell_name, pin, reference[pin_net]))
            stack.pop()
        return reference[net]

    endpoints = []
    for point in changed:
        if point[0] == "port":
            sys.exit(f"output port {point[1]} changed, which this script does not rewire")
        register, pin = point
        if register not in layout_registers:
            sys.exit(f"register {register} is not in the layout")
        endpoints.append((layout_registers[register], pin, resolve(new_points[point])))

    with open(args.tcl, "w") as out:
        out.write("# Generated by eco/cone_patch.py from the two synthesized netlists; do not edit.\n")
        out.write("set eco_cells {\n")
        for name, master in cells:
            out.write(f"  {{{name} {master}}}\n")
        out.write("}\nset eco_connections {\n")
        for name, pin, ref in connections:
            out.write(f"  {{{name} {pin} {tcl_reference(ref)}}}\n")
        out.write("}\nset eco_endpoints {\n")
        for name, pin, ref in endpoints:
            out.write(f"  {{{{{name}}} {pin} {tcl_reference(ref)}}}\n")
        out.write("}\n")

    masters = defaultdict(int)
    for _, master in cells:
        masters[master] += 1
    with open(args.report, "w") as out:
        out.write(f"old netlist {args.old}: {len(old.cells)} cells\n")
        out.write(f"new netlist {args.new}: {len(new.cells)} cells\n")
        out.write(f"changed endpoints {len(changed)}\n")
        for name, pin, ref in endpoints:
            out.write(f"  {name}/{pin} <- {' '.join(ref)}\n")
        out.write(f"new cells {len(cells)}\n")
        for master, count in sorted(masters.items()):
            out.write(f"  {master} {count}\n")
    print(f"cone_patch: {len(changed)} changed endpoints, {len(cells)} new cells")


if __name__ == "__main__":
    main()
