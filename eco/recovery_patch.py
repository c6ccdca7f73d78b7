"""Derives the gate changes that remove dead registers from a routed netlist.

The registers named for removal go with their scan links. Those whose value
is constant from reset give that value to the logic they drive, which is
simplified cell by cell: a cell whose output becomes constant goes, a cell
whose output follows one of its inputs is bypassed, and a cell left with a
smaller function is replaced by a library cell with that function. Cells
that then drive nothing go too, clock buffers included. One register input
may also gain a term, taken into a gate input that a constant held at one.
The result is a Tcl file of lists that the ECO script reads, and a report.
"""

import argparse
import fnmatch
import gzip
import itertools
import os
import re
import sys
from collections import defaultdict

STATE_PREFIXES = ("DFF", "SDF", "ICG", "DHL", "DLL", "ASYNC", "fakeram")
FLAVOURS = ("RVT", "LVT", "SLVT")


# LIBERTY
def read_library(library_list):
    """Pin directions and output functions of every cell, in each threshold flavour."""
    paths = set()
    for path in open(library_list).read().split():
        for flavour in FLAVOURS:
            paths.add(re.sub(r"_(RVT|LVT|SLVT)_", f"_{flavour}_", path))
    directions = defaultdict(dict)
    functions = defaultdict(dict)
    areas = {}
    for path in sorted(paths):
        if not os.path.exists(path):
            continue
        opener = gzip.open if path.endswith(".gz") else open
        text = opener(path, "rt").read()
        for cell_match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text):
            cell = cell_match.group(1)
            start = cell_match.end()
            following = re.search(r"\n\s*cell\s*\(", text[start:])
            body = text[start:start + following.start()] if following else text[start:]
            area = re.search(r"\barea\s*:\s*([\d.]+)", body)
            areas[cell] = float(area.group(1)) if area else 0.0
            for pin_match in re.finditer(r"\b(?:pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                section = body[pin_match.end():pin_match.end() + 3000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", section)
                if not direction:
                    continue
                directions[cell][pin_match.group(1)] = direction.group(1)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]+)\"", section[:1500])
                if function and direction.group(1) == "output":
                    functions[cell][pin_match.group(1)] = parse_function(function.group(1))
    return directions, functions, areas


def parse_function(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[!*+^()01]", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def sum_term():
        left = product_term()
        while peek() in ("+", "^"):
            operator = "or" if take() == "+" else "xor"
            left = (operator, left, product_term())
        return left

    def product_term():
        left = factor()
        while peek() not in (None, ")", "+", "^"):
            if peek() == "*":
                take()
            left = ("and", left, factor())
        return left

    def factor():
        token = take()
        if token == "!":
            return ("not", factor())
        if token == "(":
            inner = sum_term()
            if take() != ")":
                raise ValueError(f"unbalanced function {text}")
            return inner
        if token in ("0", "1"):
            return ("const", int(token))
        return ("pin", token)

    tree = sum_term()
    if peek() is not None:
        raise ValueError(f"unread function {text}")
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


# NETLIST
def clean(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


class Netlist:
    def __init__(self, path, directions):
        text = open(path).read()
        body = text[text.index(";") + 1:]
        self.ports = set()
        for match in re.finditer(r"^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?([^;]+);", body, re.M):
            _, _, high, low, names = match.groups()
            for name in names.split(","):
                name = clean(name)
                if high is None:
                    self.ports.add(name)
                else:
                    step = 1 if int(high) >= int(low) else -1
                    for bit in range(int(low), int(high) + step, step):
                        self.ports.add(f"{name}[{bit}]")
        self.masters = {}
        self.pins = {}
        pattern = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", re.M | re.S)
        for match in pattern.finditer(body):
            master, name, connections = match.groups()
            if master in ("input", "output", "wire", "module", "assign"):
                continue
            name = clean(name)
            self.masters[name] = master
            self.pins[name] = {}
            for pin_match in re.finditer(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)", connections):
                pin, value = pin_match.groups()
                if value.startswith("{"):
                    nets = [clean(net) for net in value[1:-1].split(",")]
                    for index, net in enumerate(reversed(nets)):
                        if net:
                            self.pins[name][f"{pin}[{index}]"] = net
                    continue
                net = clean(value)
                if net:
                    self.pins[name][pin] = net
        if re.search(r"^\s*assign\s+", body, re.M):
            sys.exit(f"{path}: assign statements, which this script does not read")
        self.directions = directions
        self.driver = {}
        self.loads = defaultdict(set)
        for name in self.masters:
            if library_cell(self.masters[name], directions) not in directions:
                sys.exit(f"{path}: no Liberty view of {self.masters[name]}")
            for pin, net in self.pins[name].items():
                self.attach(name, pin, net)

    def is_output(self, name, pin):
        known = self.directions[library_cell(self.masters[name], self.directions)]
        return known.get(pin, known.get(re.sub(r"\[\d+\]$", "", pin), "input")) == "output"

    def attach(self, name, pin, net):
        self.pins[name][pin] = net
        if self.is_output(name, pin):
            self.driver[net] = (name, pin)
        else:
            self.loads[net].add((name, pin))

    def detach(self, name, pin):
        net = self.pins[name].pop(pin)
        if self.is_output(name, pin):
            self.driver.pop(net, None)
        else:
            self.loads[net].discard((name, pin))
        return net

    def inputs(self, name):
        return sorted(pin for pin in self.pins[name] if not self.is_output(name, pin))

    def outputs(self, name):
        return sorted(pin for pin in self.pins[name] if self.is_output(name, pin))


def library_cell(master, directions):
    if master in directions:
        return master
    return re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", master)


def is_state(master):
    return master.startswith(STATE_PREFIXES)


def register_key(name):
    return name.split("$")[0]


def is_buffer(master):
    return re.match(r"^(BUF|HB\d)", master) is not None


def truth_table(tree, pin_nets, constants, free_nets):
    rows = []
    for bits in itertools.product((0, 1), repeat=len(free_nets)):
        values = dict(zip(free_nets, bits))
        values.update(constants)
        rows.append(evaluate(tree, {pin: values[net] for pin, net in pin_nets.items()}))
    return tuple(rows)


def drive(master):
    match = re.search(r"x(p?\d+)", master)
    return match.group(1).replace("p", "0.") if match else "1"


def flavour(master):
    return re.search(r"_ASAP7_75t_(\w+)$", master).group(1)


def replacement(functions, areas, master, table, count):
    """The smallest cell of the same flavour with one output, whose function over count
    distinct inputs gives table, with its pin order. Ties go to the cell nearest in drive."""
    choices = []
    for cell, outputs in functions.items():
        if len(outputs) != 1 or flavour(cell) != flavour(master) or is_state(cell):
            continue
        tree = next(iter(outputs.values()))
        cell_pins = sorted(set(re.findall(r"'pin', '(\w+)'", repr(tree))))
        if len(cell_pins) != count:
            continue
        for order in itertools.permutations(range(count)):
            rows = []
            for bits in itertools.product((0, 1), repeat=count):
                rows.append(evaluate(tree, {pin: bits[order[index]] for index, pin in enumerate(cell_pins)}))
            if tuple(rows) == table:
                nearness = abs(float(drive(cell)) - float(drive(master)))
                choices.append((areas.get(cell, 0.0), nearness, cell, [cell_pins[order.index(i)] for i in range(count)]))
                break
    if not choices:
        return None
    choices.sort()
    return choices[0][2], choices[0][3]


# CHANGES
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True, help="netlist written from the start layout")
    parser.add_argument("--libraries", required=True, help="list of the Liberty files")
    parser.add_argument("--remove", nargs="+", required=True, help="patterns of the registers to remove")
    parser.add_argument("--constant", nargs="*", default=[],
                        help="REGISTER=VALUE for removed registers that hold VALUE from reset")
    parser.add_argument("--term", nargs="*", default=[],
                        help="REGISTER/PIN=!NET: the register input is ANDed with the complement of NET")
    parser.add_argument("--inverter", default="INVx2_ASAP7_75t_R")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    directions, functions, areas = read_library(args.libraries)
    netlist = Netlist(args.layout, directions)
    registers = {register_key(name): name for name, master in netlist.masters.items() if is_state(master)}

    removed_registers = sorted(name for name, master in netlist.masters.items() if is_state(master)
                               and any(fnmatch.fnmatchcase(register_key(name), pattern) for pattern in args.remove))
    if not removed_registers:
        sys.exit("no register matches the removal patterns")
    removed = set(removed_registers)
    removed_registers_set = set(removed_registers)

    # SCAN LINKS
    # Each removed flop's scan successors, reached from its output through
    # buffers, take the scan input that the flop took, so that the chain
    # closes round the gap with its order kept.
    def scan_successors(register):
        found = []
        work = [(netlist.pins[register][pin], 0) for pin in netlist.outputs(register)]
        while work:
            net, inversions = work.pop()
            for name, pin in sorted(netlist.loads[net]):
                master = netlist.masters[name]
                if pin == "SI" and is_state(master):
                    if inversions % 2:
                        sys.exit(f"scan link from {register} to {name} passes an odd number of inverters")
                    found.append((name, net))
                elif is_buffer(master) or master.startswith("INV"):
                    step = 1 if master.startswith("INV") else 0
                    work.extend((netlist.pins[name][output], inversions + step) for output in netlist.outputs(name))
        return found

    def scan_source(register):
        # The scan input net of the first removed flop of the run, which the
        # kept predecessor drives.
        while True:
            start = netlist.pins[register]["SI"]
            net = start
            source = netlist.driver.get(net)
            while source is not None and (is_buffer(netlist.masters[source[0]])
                                          or netlist.masters[source[0]].startswith("INV")):
                net = netlist.pins[source[0]]["A"]
                source = netlist.driver.get(net)
            if source is not None and source[0] in removed_registers_set:
                register = source[0]
                continue
            return start

    steps = []
    restitch = []
    for register in removed_registers:
        for successor, _ in scan_successors(register):
            if successor not in removed:
                restitch.append((successor, "SI", scan_source(register)))
    for successor, pin, net in restitch:
        netlist.detach(successor, pin)
        netlist.attach(successor, pin, net)
        steps.append(("restitch", successor, pin, net))

    # CONSTANTS
    constants = {}
    for item in args.constant:
        register, value = item.split("=")
        if register not in registers or registers[register] not in removed:
            sys.exit(f"constant register {register} is not among those removed")
        name = registers[register]
        for pin in netlist.outputs(name):
            constants[netlist.pins[name][pin]] = int(value) ^ (1 if pin.startswith("QN") else 0)

    # Every removed register leaves its outputs, and every removed cell its
    # output nets, with no driver. A constant net keeps its value.
    def drop(name):
        removed.add(name)

    for register in removed_registers:
        drop(register)

    # TERMS
    # A term goes into the first gate behind the register input, through
    # buffers of one load, at an input that a constant holds at one, where the
    # gate ANDs that input. An inverter of the term's net drives it.
    term_gates = {}
    for item in args.term:
        target, source = item.split("=")
        register, pin = target.split("/")
        if not source.startswith("!"):
            sys.exit(f"term {item}: only a complemented term is read")
        source = source[1:]
        if register not in registers or source not in netlist.driver:
            sys.exit(f"term {item}: register or net not in the layout")
        net = netlist.pins[registers[register]][pin]
        gate = netlist.driver[net][0]
        while is_buffer(netlist.masters[gate]) and len(netlist.loads[net]) == 1:
            net = netlist.pins[gate]["A"]
            gate = netlist.driver[net][0]
        if len(netlist.loads[net]) != 1 or is_state(netlist.masters[gate]):
            sys.exit(f"term {item}: the gate behind the input drives other loads")
        term_gates[gate] = (item, source)

    new_cells = []
    term_links = []

    def take_term(gate):
        item, source = term_gates.pop(gate)
        cell = library_cell(netlist.masters[gate], directions)
        output = netlist.outputs(gate)[0]
        held = [pin for pin in netlist.inputs(gate) if constants.get(netlist.pins[gate][pin]) == 1]
        for pin in held:
            pin_nets = {other: netlist.pins[gate][other] for other in netlist.inputs(gate)}
            pin_nets[pin] = "term"
            fixed = {net: constants[net] for net in pin_nets.values() if net in constants}
            free = sorted(set(pin_nets.values()) - set(fixed) - {"term"}) + ["term"]
            with_term = truth_table(functions[cell][output], pin_nets, fixed, free)
            fixed_one = dict(fixed, term=1)
            with_one = truth_table(functions[cell][output], pin_nets, fixed_one, free[:-1])
            rows = list(itertools.product((0, 1), repeat=len(free)))
            if all(with_term[index] == (with_one[index // 2] & bits[-1]) for index, bits in enumerate(rows)):
                inverter = f"eco_recovery_term_{len(new_cells)}"
                new_cells.append((inverter, args.inverter))
                netlist.masters[inverter] = args.inverter
                netlist.pins[inverter] = {}
                netlist.attach(inverter, "A", source)
                netlist.attach(inverter, "Y", f"{inverter}_Y")
                netlist.detach(gate, pin)
                netlist.attach(gate, pin, f"{inverter}_Y")
                term_links.append((gate, pin, inverter, source))
                steps.append(("term", gate, pin, inverter, args.inverter, source))
                return
        sys.exit(f"term {item}: gate {gate} has no input held at one that it ANDs")

    # SIMPLIFICATION
    # Constants and bypasses run to a fixed point first, so that a cell is
    # replaced only with what is finally left of its function.
    bypassed = []
    replaced = []

    def support(table, free):
        kept = []
        for index, net in enumerate(free):
            rows = list(itertools.product((0, 1), repeat=len(free)))
            flips = {bits: table[number] for number, bits in enumerate(rows)}
            if any(flips[bits] != flips[bits[:index] + (1 - bits[index],) + bits[index + 1:]] for bits in rows):
                kept.append(net)
        return kept

    def simplify(name, replace):
        master = netlist.masters[name]
        inputs = netlist.inputs(name)
        fixed = {netlist.pins[name][pin]: constants[netlist.pins[name][pin]]
                 for pin in inputs if netlist.pins[name][pin] in constants}
        if not fixed:
            return False
        if name in term_gates:
            take_term(name)
            fixed = {netlist.pins[name][pin]: constants[netlist.pins[name][pin]]
                     for pin in inputs if netlist.pins[name][pin] in constants}
            if not fixed:
                return True
        cell = library_cell(master, directions)
        free = sorted({netlist.pins[name][pin] for pin in inputs} - set(fixed))
        pin_nets = {pin: netlist.pins[name][pin] for pin in inputs}
        tables = {output: truth_table(functions[cell][output], pin_nets, fixed, free)
                  for output in netlist.outputs(name)}
        if all(len(set(table)) == 1 for table in tables.values()):
            for output, table in tables.items():
                constants[netlist.pins[name][output]] = table[0]
            drop(name)
            return True
        if len(tables) != 1:
            sys.exit(f"cell {name} ({master}) has several outputs and a constant input")
        output, table = next(iter(tables.items()))
        output_net = netlist.pins[name][output]
        used = support(table, free)
        fixed_free = dict(fixed, **{net: 0 for net in free if net not in used})
        table = truth_table(functions[cell][output], pin_nets, fixed_free, used)
        if len(used) == 1 and table == (0, 1) and output_net not in netlist.ports:
            # The loads move to the input net, and the cell goes.
            for load in sorted(netlist.loads[output_net]):
                netlist.detach(*load)
                netlist.attach(load[0], load[1], used[0])
            bypassed.append((name, output_net, used[0]))
            steps.append(("bypass", name, output_net, used[0]))
            drop(name)
            return True
        if not replace:
            return False
        choice = replacement(functions, areas, master, table, len(used))
        if choice is None:
            sys.exit(f"no library cell gives what is left of {name} ({master}): {table} over {used}")
        new_name = f"eco_recovery_cell_{len(replaced)}"
        replaced.append((name, master, choice[0], list(zip(choice[1], used)), output, output_net))
        steps.append(("replace", name, new_name, choice[0], output, list(zip(choice[1], used))))
        drop(name)
        for pin in inputs:
            netlist.detach(name, pin)
        netlist.detach(name, output)
        netlist.masters[new_name] = choice[0]
        netlist.pins[new_name] = {}
        for pin, net in zip(choice[1], used):
            netlist.attach(new_name, pin, net)
        netlist.attach(new_name, "Y", output_net)
        return True

    for replace in (False, True):
        changed = True
        while changed:
            changed = False
            for name in sorted(netlist.masters):
                if name not in removed and not is_state(netlist.masters[name]) and simplify(name, replace):
                    changed = True
    if term_gates:
        sys.exit(f"terms not taken: {sorted(term_gates)}")

    # DEAD CELLS
    # A cell whose outputs reach no kept cell and no port goes, back through
    # its inputs. Registers, macros and tap cells stay unless named.
    def live(net):
        return net in netlist.ports or any(name not in removed for name, _ in netlist.loads[net])

    changed = True
    swept = []
    while changed:
        changed = False
        for name in sorted(netlist.masters):
            master = netlist.masters[name]
            if name in removed or is_state(master) or master.startswith(("TAPCELL", "TIE")):
                continue
            outputs = netlist.outputs(name)
            if outputs and not any(live(netlist.pins[name][pin]) for pin in outputs):
                drop(name)
                swept.append(name)
                changed = True

    # CHECKS
    # No kept cell may be left on a net with no driver, or on a constant net.
    for name in sorted(netlist.masters):
        if name in removed:
            continue
        for pin in netlist.inputs(name):
            net = netlist.pins[name][pin]
            source = netlist.driver.get(net)
            if net in constants:
                sys.exit(f"kept pin {name}/{pin} is on constant net {net}")
            if source is not None and source[0] in removed:
                sys.exit(f"kept pin {name}/{pin} ({netlist.masters[name]}) is on net {net} of removed cell {source[0]}, its loads {sorted(netlist.loads[netlist.pins[name][netlist.outputs(name)[0]]]) if netlist.outputs(name) else None}")
    def functional_loads(name):
        return [(load, pin) for output in netlist.outputs(name) for load, pin in netlist.loads[netlist.pins[name][output]]
                if load not in removed and pin != "SI"]

    dead_registers = sorted(name for name, master in netlist.masters.items() if name not in removed
                            and is_state(master) and not master.startswith("fakeram")
                            and not functional_loads(name)
                            and not any(netlist.pins[name][output] in netlist.ports for output in netlist.outputs(name)))
    if any(name.startswith("eco_recovery_") for name in removed):
        sys.exit("a replacement cell was itself simplified, which this script does not follow")

    clock_buffers = sorted(name for name in swept if name.startswith(("clkbuf", "clkload"))
                           or any(netlist.pins[name][pin].startswith("clknet") for pin in netlist.pins[name]))
    bypassed_names = {entry[0] for entry in bypassed}
    replaced_names = {entry[0] for entry in replaced}
    plain_removed = sorted(name for name in removed if name not in bypassed_names and name not in replaced_names)
    at_constant = [name for name in plain_removed if name not in swept and name not in removed_registers]

    def braced(value):
        return "{" + value + "}"

    with open(args.tcl, "w") as out:
        out.write("# Generated by eco/recovery_patch.py from the start layout's netlist; do not edit.\n")
        out.write("set eco_steps {\n")
        for step in steps:
            kind = step[0]
            if kind == "restitch":
                _, name, pin, net = step
                fields = [kind, braced(name), pin, braced(net)]
            elif kind == "term":
                _, gate, pin, inverter, master, source = step
                fields = [kind, braced(gate), pin, inverter, master, braced(source)]
            elif kind == "bypass":
                _, name, output_net, follows = step
                fields = [kind, braced(name), braced(output_net), braced(follows)]
            else:
                _, name, new_name, master, output, pin_nets = step
                connections = " ".join(braced(f"{pin} {braced(net)}") for pin, net in pin_nets)
                fields = [kind, braced(name), new_name, master, output, braced(connections)]
            out.write("  " + braced(" ".join(fields)) + "\n")
        out.write("}\nset eco_remove {\n")
        for name in plain_removed:
            out.write(f"  {braced(name)}\n")
        out.write("}\nset eco_clock_buffers {\n")
        for name in clock_buffers:
            out.write(f"  {braced(name)}\n")
        out.write("}\n")

    with open(args.report, "w") as out:
        out.write(f"layout netlist {args.layout}: {len(netlist.masters)} cells\n")
        out.write(f"registers removed {len(removed_registers)}\n")
        out.write(f"scan links closed {len(restitch)}\n")
        out.write(f"cells at a constant removed {len(at_constant)}\n")
        out.write(f"cells bypassed {len(bypassed)}\n")
        out.write(f"cells replaced {len(replaced)}\n")
        for name, master, new_master, pin_nets, _, _ in replaced:
            out.write(f"  {name} {master} -> {new_master}\n")
        out.write(f"terms {len(term_links)}\n")
        for gate, pin, inverter, source in term_links:
            out.write(f"  {gate}/{pin} <- !{source}\n")
        out.write(f"cells without loads removed {len(swept)}, clock buffers among them {len(clock_buffers)}\n")
        for name in clock_buffers:
            out.write(f"  clock buffer {name}\n")
        for name in removed_registers:
            out.write(f"removed register {name}\n")
        for name in plain_removed:
            out.write(f"removed {name}\n")
        for name, _, _ in bypassed:
            out.write(f"removed {name}\n")
        for name, _, _, _, _, _ in replaced:
            out.write(f"removed {name}\n")
        out.write(f"registers left without loads {len(dead_registers)}\n")
        for name in dead_registers:
            out.write(f"  {name}\n")
    print(f"recovery_patch: {len(removed_registers)} registers, {len(restitch)} scan links, "
          f"{len(bypassed)} bypassed, {len(replaced)} replaced, {len(swept)} swept, "
          f"{len(dead_registers)} registers left without loads")
    if dead_registers:
        sys.exit("registers are left without loads")


if __name__ == "__main__":
    main()
