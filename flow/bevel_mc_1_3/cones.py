#!/usr/bin/env python3
# Cones of the release 1.3 ECO

import argparse
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "bevel_mc_eco"))
import cones as release_1_1  # noqa: E402

say = release_1_1.say
fail = release_1_1.fail
tcl_word = release_1_1.tcl_word


# Tcl lists of the patch, one item a line
# Names take a prefix of their own, because the layout of release 1.1 already holds the cells and nets that
# its ECO named.
def write_patch(path, prefix, design, changed, added, pins, order, inputs):
    netname = {}
    for index, net in enumerate(sorted(inputs), 1):
        netname[net] = f"{prefix}_in_{index}"
    count = 0
    for name in order:
        master, connections = design.netlist.instances[name]
        for pin in design.cells[master].outputs:
            if pin in connections:
                count += 1
                netname[connections[pin]] = f"{prefix}_net_{count}"
    lines = ["# ECO patch of release 1.3, written by flow/bevel_mc_1_3/cones.py from the patched synthesis", "",
             "# Prefix of the names of new cells and nets", f"set name_prefix {prefix}", ""]
    lines += ["# Registers whose next state changes", "set changed_registers {"]
    lines += [f"    {tcl_word(name)}" for name in changed]
    lines += ["}", "", "# Registers that the patch adds, with the master and clock of their synthesis", "set new_registers {"]
    lines += [f"    {{{tcl_word(name)} {design.registers[name][0]} {design.registers[name][1]['CLK']}}}" for name in added]
    lines += ["}", "", "# Nets that enter the cones: a register's output, an input port or a partition pin",
              "set cone_inputs {"]
    for net in sorted(inputs, key=lambda n: netname[n]):
        kind, *where = inputs[net].split()
        lines.append(f"    {{{netname[net]} {kind} {' '.join(tcl_word(w) for w in where)}}}")
    lines += ["}", "", "# Gates of the cones, each with the nets on its pins", "set cone_cells {"]
    for index, name in enumerate(order, 1):
        master, connections = design.netlist.instances[name]
        cell = design.cells[master]
        nets = " ".join(f"{pin} {netname[net]}" for pin, net in connections.items()
                        if pin in cell.inputs or pin in cell.outputs)
        lines.append(f"    {{{prefix}_cell_{index} {master} {{{nets}}}}}")
    lines += ["}", "", "# Nets of the D pins, for the changed and the new registers", "set register_inputs {"]
    lines += [f"    {{{tcl_word(name)} {netname[design.registers[name][1]['D']]}}}" for name in changed + added]
    lines += ["}", "", "# Nets of the partition input pins whose function changes", "set pin_inputs {"]
    for instance, pin, net in pins:
        lines.append(f"    {{{tcl_word(instance)} {pin} {netname[net]}}}")
    lines.append("}")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


# Give the patched synthesis's registers the names of the released layout
# A register's name ends in the kind of flop that synthesis first made of it, such as $_SDFF_PP0_ for one with
# a synchronous reset, and that kind can change with the logic around the register. A register whose name
# differs from a released register's in that ending alone, with neither name on both sides, is the same
# register and takes the released name.
def align_register_names(old, new, cells):
    def base(name):
        return re.sub(r"\$_\w+_$", "", name)

    def registers(netlist):
        return [name for name, (master, _) in netlist.instances.items()
                if cells.get(master) is not None and cells[master].sequential and not cells[master].clock_gate]

    old_names = set(registers(old))
    new_names = set(registers(new))
    old_by_base = defaultdict(list)
    for name in old_names - new_names:
        old_by_base[base(name)].append(name)
    renamed = 0
    for name in sorted(new_names - old_names):
        matches = old_by_base.get(base(name), [])
        if len(matches) == 1:
            new.instances[matches[0]] = new.instances.pop(name)
            renamed += 1
    say(f"{renamed} registers of the patched synthesis take their released names")


def main():
    parser = argparse.ArgumentParser(description="Compare the next states and partition pins of two netlists")
    parser.add_argument("--lib", action="append", required=True, help="Liberty file of cells or partitions")
    parser.add_argument("--old", required=True, help="synthesis of the released RTL")
    parser.add_argument("--new", required=True, help="synthesis of the patched RTL")
    parser.add_argument("--prefix", required=True, help="prefix of the new cells and nets")
    parser.add_argument("--patch", required=True, help="Tcl lists of the patch to write")
    parser.add_argument("--report", required=True, help="list of the changed points to write")
    args = parser.parse_args()

    cells = {}
    for path in args.lib:
        release_1_1.read_liberty(path, cells)
    say(f"{len(cells)} cells read from {len(args.lib)} Liberty files")

    old_netlist = release_1_1.Netlist(args.old)
    new_netlist = release_1_1.Netlist(args.new)
    align_register_names(old_netlist, new_netlist, cells)
    old = release_1_1.Design(old_netlist, cells)
    new = release_1_1.Design(new_netlist, cells)
    for design, label in ((old, "released"), (new, "patched")):
        design.simulate()
        say(f"{label}: {len(design.registers)} registers, {len(design.gates)} clock gates, "
            f"{len(design.combinational)} gates simulated with {release_1_1.WIDTH} patterns")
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

    # Take registers and partition input pins; a changed output port or a reset pin is not patched
    changed, added, pins = [], [], []
    for point in changed_points + added_points:
        words = point.split()
        if re.match(r"register \S+$", point):
            (changed if point in changed_points else added).append(words[1])
        elif words[0] == "pin" and point in changed_points:
            instance, bit = words[1], words[2]
            master, connections = new.macros[instance]
            pins.append((instance, bit, dict(release_1_1.pin_bits(connections, re.sub(r"\[\d+\]$", "", bit)))[bit]))
        else:
            fail(f"point {point} changes, and the patch covers registers and partition input pins only")
    for name in changed + added:
        if new.clock_gate(name) or (name in old.registers and old.clock_gate(name)):
            fail(f"register {name} sits behind a clock gate, which the patch does not rebuild")

    # Take the new cones from the patched synthesis
    order, inputs = new.cone([new.registers[name][1]["D"] for name in changed + added] + [net for *_, net in pins])
    missing = [inputs[net] for net in inputs
               if inputs[net].startswith("register") and inputs[net].split()[1] not in old.registers
               and inputs[net].split()[1] not in added]
    if missing:
        fail(f"cone inputs without a register of the released layout: {', '.join(missing[:5])}")
    masters = defaultdict(int)
    for name in order:
        masters[new.netlist.instances[name][0]] += 1
    say(f"{len(changed)} registers change, {len(added)} are new and {len(pins)} partition pins change; their "
        f"cones take {len(order)} gates and {len(inputs)} input nets")

    write_patch(args.patch, args.prefix, new, changed, added, pins, order, inputs)
    with open(args.report, "w") as out:
        out.write("Registers whose next state changes\n")
        out.writelines(f"  {name}\n" for name in changed)
        out.write("New registers\n")
        out.writelines(f"  {name}\n" for name in added)
        out.write("Partition input pins whose function changes\n")
        out.writelines(f"  {instance} {pin}\n" for instance, pin, _ in pins)
        out.write("Cone inputs\n")
        out.writelines(f"  {net}\n" for net in sorted(inputs.values()))
        out.write(f"Gates of the new cones: {len(order)}\n")
        out.writelines(f"  {master} {masters[master]}\n" for master in sorted(masters))
    say(f"wrote {args.patch} and {args.report}")


if __name__ == "__main__":
    main()
