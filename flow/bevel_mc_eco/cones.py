#!/usr/bin/env python3
# Register cones of the ECO

import argparse
import gzip
import hashlib
import random
import re
import sys
from collections import defaultdict

# Random patterns a round, and the chance of a one in each round
# Biased rounds reach wide decodes, such as an address of all zeros, that even patterns rarely hit.
ROUND_BITS = 2048
BIASES = (0.5, 0.125, 0.875, 0.25, 0.75, 0.0625, 0.9375, 0.5)
WIDTH = ROUND_BITS * len(BIASES)
ALL = (1 << WIDTH) - 1


def say(text):
    print(f"cones: {text}", flush=True)


def fail(text):
    say(f"FAIL, {text}")
    sys.exit(1)


# Liberty: pin directions and functions, and which cells hold state

class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.buses = {}
        self.sequential = False
        self.clock_gate = False


def read_liberty(path, cells):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    stack = []
    cell = None
    pin = None
    for line in text.splitlines():
        line = line.strip()
        group = re.match(r"(\w+)\s*\(([^)]*)\)\s*\{", line)
        if group:
            kind, name = group.group(1), group.group(2).strip().strip('"')
            stack.append((kind, name))
            if kind == "cell" and len(stack) == 2:
                cell = cells.setdefault(name, Cell(name))
            elif kind in ("pin", "bus") and cell is not None and len(stack) == 3:
                pin = name
            elif kind in ("ff", "latch", "statetable") and cell is not None:
                cell.sequential = True
            continue
        if line.startswith("}"):
            if stack:
                kind, _ = stack.pop()
                if kind == "cell" and len(stack) == 1:
                    cell = None
                elif kind in ("pin", "bus") and len(stack) == 2:
                    pin = None
            continue
        if cell is None or pin is None or len(stack) != 3:
            if cell is not None and "clock_gating_integrated_cell" in line:
                cell.clock_gate = True
                cell.sequential = True
            continue
        attribute = re.match(r"(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", line)
        if not attribute:
            continue
        key, value = attribute.groups()
        if key == "direction":
            if value == "input":
                cell.inputs.append(pin)
            elif value == "output":
                cell.outputs.setdefault(pin, None)
            if stack[-1][0] == "bus":
                cell.buses[pin] = value
        elif key == "function" and pin in cell.outputs:
            cell.outputs[pin] = value


def compile_function(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!()*+^']", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    # Fully bracketed Python, since Python binds & before ^ and ^ before |
    def either():
        terms = [both()]
        while peek() == "+":
            take()
            terms.append(both())
        return "(" + " | ".join(terms) + ")"

    def both():
        factors = [differ()]
        while peek() not in (None, "+", ")"):
            if peek() == "*":
                take()
            factors.append(differ())
        return "(" + " & ".join(factors) + ")"

    def differ():
        factors = [invert()]
        while peek() == "^":
            take()
            factors.append(invert())
        return "(" + " ^ ".join(factors) + ")"

    def invert():
        token = take()
        if token == "!":
            result = f"(ALL ^ {invert()})"
        elif token == "(":
            result = either()
            take()
        elif token == "1":
            result = "ALL"
        elif token == "0":
            result = "0"
        else:
            result = f"v['{token}']"
        while peek() == "'":
            take()
            result = f"(ALL ^ {result})"
        return result

    body = either()
    return eval(f"lambda v: {body}", {"ALL": ALL})


# Gate-level Verilog as written by synthesis and by the layout

class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        self.inputs = set()
        self.outputs = set()
        for direction, msb, lsb, names in re.findall(
                r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", text, re.M):
            for name in (n.strip() for n in names.split(",")):
                bits = [name] if not msb else [f"{name}[{i}]" for i in range(int(lsb), int(msb) + 1)]
                (self.inputs if direction == "input" else self.outputs).update(bits)
        self.instances = {}
        body = text[text.index(";") + 1:]
        for match in re.finditer(r"^\s*([A-Za-z]\w*)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", body, re.S | re.M):
            master, name, pins = match.groups()
            if master in ("input", "output", "wire", "assign", "module", "endmodule"):
                continue
            connections = {}
            for pin, value in re.findall(r"\.(\w+)\s*\(\s*((?:\{[^}]*\})|[^()]*?)\s*\)", pins):
                value = value.strip()
                if value.startswith("{"):
                    connections[pin] = [clean(v) for v in value[1:-1].split(",")]
                elif value:
                    connections[pin] = clean(value)
            self.instances[name.lstrip("\\")] = (master, connections)
        say(f"{path}: {len(self.instances)} cells")


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def pin_bits(connections, pin):
    value = connections[pin]
    if isinstance(value, list):
        return [(f"{pin}[{len(value) - 1 - i}]", net) for i, net in enumerate(value)]
    return [(pin, value)]


# Random start values, equal in both netlists for a start point of the same name

def start_value(name):
    seed = int.from_bytes(hashlib.sha256(name.encode()).digest()[:8], "little")
    generator = random.Random(seed)
    value = 0
    for index, bias in enumerate(BIASES):
        word = generator.getrandbits(ROUND_BITS)
        if bias != 0.5:
            depth = {0.25: 2, 0.75: 2, 0.125: 3, 0.875: 3, 0.0625: 4, 0.9375: 4}[bias]
            for _ in range(depth - 1):
                other = generator.getrandbits(ROUND_BITS)
                word = word & other if bias < 0.5 else word | other
        value |= word << (index * ROUND_BITS)
    return value


# Next states of every register, inputs of every partition pin and every output port

class Design:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        self.starts = {}
        self.registers = {}
        self.gates = {}
        self.macros = {}
        self.combinational = []
        for name, (master, connections) in netlist.instances.items():
            cell = cells.get(master)
            if cell is None:
                fail(f"cell {master} of {name} is in no Liberty file")
            if cell.clock_gate:
                self.gates[connections["GCLK"]] = name
            elif cell.sequential:
                self.registers[name] = (master, connections)
            elif not any(cell.outputs.values()) and cell.outputs:
                self.macros[name] = (master, connections)
            else:
                self.combinational.append(name)
            for pin in cell.outputs:
                if pin in connections:
                    for bit, net in pin_bits(connections, pin):
                        self.driver[net] = (name, bit)
        for net in netlist.inputs:
            self.starts[net] = f"port {net}"
        for name, (master, connections) in self.registers.items():
            for pin in cells[master].outputs:
                if pin in connections:
                    self.starts[connections[pin]] = f"register {name} {pin}"
        for name, (master, connections) in self.macros.items():
            for pin in cells[master].outputs:
                if pin in connections:
                    for bit, net in pin_bits(connections, pin):
                        self.starts[net] = f"pin {name} {bit}"
        for net, name in self.gates.items():
            self.starts[net] = f"clock {name}"

    def simulate(self):
        values = {"1'b0": 0, "1'b1": ALL}
        for net, start in self.starts.items():
            if start.startswith("register"):
                # Both flop kinds give QN, so a register's start is the complement of its state
                name = start.split()[1]
                values[net] = ALL ^ start_value(f"register {name}")
            else:
                values[net] = start_value(start)
        functions = {}
        waiting = {}
        readers = defaultdict(list)
        for name in self.combinational:
            master, connections = self.netlist.instances[name]
            inputs = [connections[p] for p in self.cells[master].inputs if p in connections]
            missing = [net for net in inputs if net not in values]
            waiting[name] = len(missing)
            for net in missing:
                readers[net].append(name)
        ready = [name for name, count in waiting.items() if count == 0]
        done = 0
        while ready:
            name = ready.pop()
            done += 1
            master, connections = self.netlist.instances[name]
            cell = self.cells[master]
            pins = {p: values.get(connections.get(p), 0) for p in cell.inputs}
            for pin, function in cell.outputs.items():
                if pin not in connections:
                    continue
                if function not in functions:
                    functions[function] = compile_function(function)
                net = connections[pin]
                values[net] = functions[function](pins)
                for reader in readers.pop(net, []):
                    waiting[reader] -= 1
                    if waiting[reader] == 0:
                        ready.append(reader)
        if done != len(self.combinational):
            fail(f"{len(self.combinational) - done} gates lie on a loop or read an undriven net")
        self.values = values

    def value(self, net):
        if net not in self.values:
            fail(f"net {net} has no driver")
        return self.values[net]

    def endpoints(self):
        points = {}
        for name, (master, connections) in self.registers.items():
            if "SETN" in connections or "RESETN" in connections:
                for pin in ("D", "SETN", "RESETN"):
                    if pin in connections:
                        points[f"register {name} {pin}"] = self.value(connections[pin])
                continue
            state = start_value(f"register {name}")
            next_state = self.value(connections["D"])
            gate = self.gates.get(connections["CLK"])
            if gate is not None:
                _, gate_pins = self.netlist.instances[gate]
                enable = self.value(gate_pins["ENA"]) | self.value(gate_pins["SE"])
                next_state = (next_state & enable) | (state & (ALL ^ enable))
            points[f"register {name}"] = next_state
        for name, (master, connections) in self.macros.items():
            for pin in self.cells[master].inputs:
                if pin in connections:
                    for bit, net in pin_bits(connections, pin):
                        points[f"pin {name} {bit}"] = self.value(net)
        for net in self.netlist.outputs:
            points[f"port {net}"] = self.value(net)
        return points

    def clock_gate(self, register):
        return self.gates.get(self.registers[register][1]["CLK"])

    # Gates from a register's D pin back to the start points, in the order they can be built
    def cone(self, nets):
        order = []
        seen = set()
        inputs = {}

        def visit(net):
            if net in self.starts:
                inputs[net] = self.starts[net]
                return
            if net not in self.driver:
                fail(f"net {net} of the new cones has no driver")
            name, _ = self.driver[net]
            if name in seen:
                return
            seen.add(name)
            master, connections = self.netlist.instances[name]
            for pin in self.cells[master].inputs:
                if pin in connections:
                    visit(connections[pin])
            order.append(name)

        for net in nets:
            visit(net)
        return order, inputs


# Tcl lists of the patch, one item a line

def tcl_word(text):
    return "{" + text + "}"


def write_patch(path, old, new, changed, added, order, inputs):
    netname = {}
    for index, net in enumerate(sorted(inputs), 1):
        netname[net] = f"eco_in_{index}"
    count = 0
    for name in order:
        master, connections = new.netlist.instances[name]
        for pin in new.cells[master].outputs:
            if pin in connections:
                count += 1
                netname[connections[pin]] = f"eco_net_{count}"
    with open(path, "w") as out:
        out.write("# ECO patch of release 1.1, written by flow/bevel_mc_eco/cones.py from the patched synthesis\n\n")
        out.write("# Registers of release 1.0 whose next state changes\n")
        out.write("set changed_registers {\n")
        for name in changed:
            out.write(f"    {tcl_word(name)}\n")
        out.write("}\n\n")
        out.write("# Registers that the patch adds, with the master of their synthesis\n")
        out.write("set new_registers {\n")
        for name in added:
            out.write(f"    {{{tcl_word(name)} {new.registers[name][0]}}}\n")
        out.write("}\n\n")
        out.write("# Nets that enter the cones: a register's output, an input port or a partition pin\n")
        out.write("set cone_inputs {\n")
        for net in sorted(inputs, key=lambda n: netname[n]):
            kind, *where = inputs[net].split()
            out.write(f"    {{{netname[net]} {kind} {' '.join(tcl_word(w) for w in where)}}}\n")
        out.write("}\n\n")
        out.write("# Gates of the cones, each with the nets on its pins\n")
        out.write("set cone_cells {\n")
        for index, name in enumerate(order, 1):
            master, connections = new.netlist.instances[name]
            pins = " ".join(f"{pin} {netname[net]}" for pin, net in connections.items()
                            if pin in new.cells[master].inputs or pin in new.cells[master].outputs)
            out.write(f"    {{eco_cell_{index} {master} {{{pins}}}}}\n")
        out.write("}\n\n")
        out.write("# Nets of the D pins, for the changed and the new registers\n")
        out.write("set register_inputs {\n")
        for name in changed + added:
            net = new.registers[name][1]["D"]
            out.write(f"    {{{tcl_word(name)} {netname[net]}}}\n")
        out.write("}\n")


def main():
    parser = argparse.ArgumentParser(description="Compare the registers' next states of two netlists")
    parser.add_argument("--lib", action="append", required=True, help="Liberty file of cells or partitions")
    parser.add_argument("--old", required=True, help="synthesis of the released RTL")
    parser.add_argument("--new", required=True, help="synthesis of the patched RTL")
    parser.add_argument("--patch", required=True, help="Tcl lists of the patch to write")
    parser.add_argument("--report", required=True, help="list of the changed points to write")
    args = parser.parse_args()

    cells = {}
    for path in args.lib:
        read_liberty(path, cells)
    say(f"{len(cells)} cells read from {len(args.lib)} Liberty files")

    old = Design(Netlist(args.old), cells)
    new = Design(Netlist(args.new), cells)
    for design, label in ((old, "released"), (new, "patched")):
        design.simulate()
        say(f"{label}: {len(design.registers)} registers, {len(design.gates)} clock gates, "
            f"{len(design.combinational)} gates simulated with {WIDTH} patterns")
    old_points = old.endpoints()
    new_points = new.endpoints()

    # Sort the points into kept, changed, added and dropped
    dropped = sorted(set(old_points) - set(new_points))
    added_points = sorted(set(new_points) - set(old_points))
    changed_points = sorted(p for p in set(old_points) & set(new_points) if old_points[p] != new_points[p])
    kept = len(old_points) - len(dropped) - len(changed_points)
    say(f"{kept} points keep their function, {len(changed_points)} change, {len(added_points)} are new, "
        f"{len(dropped)} are gone")
    if dropped:
        fail(f"the patched synthesis has lost {', '.join(dropped[:5])}")
    others = [p for p in changed_points + added_points if not re.match(r"register \S+$", p)]
    if others:
        fail(f"points other than plain registers change: {', '.join(others[:5])}; the patch covers registers only")

    changed = [p.split()[1] for p in changed_points]
    added = [p.split()[1] for p in added_points]
    for name in changed + added:
        if new.clock_gate(name) or (name in old.registers and old.clock_gate(name)):
            fail(f"register {name} sits behind a clock gate, which the patch does not rebuild")

    # Take the new cones from the patched synthesis
    order, inputs = new.cone([new.registers[name][1]["D"] for name in changed + added])
    # The new registers' outputs come from the new flops, so they are cone inputs too
    missing = [inputs[net] for net in inputs
               if inputs[net].startswith("register") and inputs[net].split()[1] not in old.registers
               and inputs[net].split()[1] not in added]
    if missing:
        fail(f"cone inputs without a register of release 1.0: {', '.join(missing[:5])}")
    masters = defaultdict(int)
    for name in order:
        masters[new.netlist.instances[name][0]] += 1
    say(f"{len(changed)} registers change and {len(added)} are new; their cones take {len(order)} gates "
        f"and {len(inputs)} input nets")

    write_patch(args.patch, old, new, changed, added, order, inputs)
    with open(args.report, "w") as out:
        out.write("Registers whose next state changes\n")
        for name in changed:
            out.write(f"  {name}\n")
        out.write("New registers\n")
        for name in added:
            out.write(f"  {name}\n")
        out.write("Cone inputs\n")
        for net in sorted(inputs.values()):
            out.write(f"  {net}\n")
        out.write(f"Gates of the new cones: {len(order)}\n")
        for master in sorted(masters):
            out.write(f"  {master} {masters[master]}\n")
    say(f"wrote {args.patch} and {args.report}")


if __name__ == "__main__":
    main()
