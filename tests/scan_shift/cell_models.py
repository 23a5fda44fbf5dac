#!/usr/bin/env python3
# Cell models from Liberty

import argparse
import gzip
import os
import re
import sys


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


# Liberty reading
# Only the groups and attributes that describe function are kept. Tables are skipped line by line,
# so a 60 MB library takes a few seconds.

GROUP = re.compile(r'^\s*(\w+)\s*\(([^)]*)\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*(.*?)\s*;?\s*$')
KEPT_GROUPS = {"cell", "pin", "ff", "latch", "statetable", "bus"}
KEPT_ATTRIBUTES = {"direction", "function", "state_function", "internal_node", "clocked_on",
                   "next_state", "clear", "preset", "clear_preset_var1", "clear_preset_var2",
                   "enable", "data_in", "table", "clock_gating_integrated_cell"}


def parse_liberty(path):
    cells = {}
    stack = []
    lines = iter(read_text(path).splitlines())
    for line in lines:
        while line.rstrip().endswith("\\"):
            line = line.rstrip()[:-1] + " " + next(lines, "")

        # Open a group
        match = GROUP.match(line)
        if match:
            kind = match.group(1)
            parent = stack[-1] if stack else None
            node = None
            if kind == "library" or (kind in KEPT_GROUPS and parent is not None):
                node = {"kind": kind, "args": [a.strip().strip('"') for a in match.group(2).split(",")],
                        "children": [], "attributes": {}}
                if parent is not None:
                    parent["children"].append(node)
                if kind == "cell":
                    cells[node["args"][0]] = node
            stack.append(node)
            line = line[match.end():]

        # Keep an attribute
        match = ATTRIBUTE.match(line.replace("}", ""))
        if match and stack and stack[-1] is not None and match.group(1) in KEPT_ATTRIBUTES:
            value = match.group(2).strip().rstrip(";").strip().strip('"')
            stack[-1]["attributes"][match.group(1)] = value

        # Close groups
        for _ in range(line.count("}") - line.count("{")):
            if stack:
                stack.pop()
    return cells


# Boolean expressions
# Liberty writes ! for not, * or a space for and, + for or and ^ for xor.

TOKEN = re.compile(r"\s*(!|\*|\+|\^|\(|\)|'|&|\||[A-Za-z_][A-Za-z0-9_]*|[01])")


def to_verilog(expression):
    tokens = []
    position = 0
    text = expression.strip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ValueError(f"unparsed function '{expression}'")
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    output = []
    previous = None
    for token in tokens:
        operand_start = token == "(" or token == "!" or re.match(r"[A-Za-z_01]", token)
        operand_end = previous is not None and (previous == ")" or previous == "'" or
                                                re.match(r"[A-Za-z_01]", previous))
        if operand_start and operand_end:
            output.append("&")
        if token == "!":
            output.append("~")
        elif token == "*":
            output.append("&")
        elif token == "+":
            output.append("|")
        elif token == "'":
            # Postfix not: wrap the operand before it
            if output and output[-1] == ")":
                depth = 0
                for k in range(len(output) - 1, -1, -1):
                    depth += output[k] == ")"
                    depth -= output[k] == "("
                    if depth == 0:
                        output.insert(k, "~")
                        break
            else:
                output.insert(len(output) - 1, "~")
        elif token in ("0", "1"):
            output.append("1'b" + token)
        else:
            output.append(token)
        previous = token
    return " ".join(output).replace("( ", "(").replace(" )", ")").replace("~ ", "~")


# Statetable of a clock gate
# Each row gives the next internal state for a set of input levels, and N keeps the old one. The
# model is a latch that is open wherever no row says N and loads the sum of the rows that give H.

def statetable_latch(group):
    inputs = group["args"][0].split()
    table = group["attributes"]["table"]
    hold_terms = []
    high_terms = []
    for row in table.split(","):
        fields = row.split(":")
        if len(fields) != 3:
            raise ValueError(f"unparsed statetable row '{row}'")
        levels = fields[0].split()
        result = fields[2].strip()
        term = []
        for name, level in zip(inputs, levels):
            if level == "H":
                term.append(name)
            elif level == "L":
                term.append(f"~{name}")
            elif level != "-":
                raise ValueError(f"unparsed statetable level '{level}'")
        product = " & ".join(term) if term else "1'b1"
        if result == "N":
            hold_terms.append(f"({product})")
        elif result == "H":
            high_terms.append(f"({product})")
        elif result != "L":
            raise ValueError(f"unparsed statetable result '{result}'")
    hold = " | ".join(hold_terms) if hold_terms else "1'b0"
    high = " | ".join(high_terms) if high_terms else "1'b0"
    return hold, high


# Module of one cell

def cell_module(name, cell):
    pins = [child for child in cell["children"] if child["kind"] == "pin"]
    if any(child["kind"] == "bus" for child in cell["children"]):
        return None
    inputs = [pin["args"][0] for pin in pins if pin["attributes"].get("direction") == "input"]
    outputs = [pin["args"][0] for pin in pins if pin["attributes"].get("direction") == "output"]
    ports = inputs + outputs
    lines = [f"module {name} ({', '.join(ports)});"]
    lines += [f"  input {pin};" for pin in inputs]
    lines += [f"  output {pin};" for pin in outputs]

    for group in cell["children"]:
        attributes = group["attributes"]
        if group["kind"] == "ff":
            state, inverse = group["args"][0], group["args"][1]
            clock = to_verilog(attributes["clocked_on"])
            next_state = to_verilog(attributes["next_state"])
            lines.append(f"  reg {state};")
            lines.append(f"  wire {inverse} = ~{state};")
            clear = attributes.get("clear")
            preset = attributes.get("preset")
            lines.append(f"  wire {state}_clock = {clock};")
            if clear or preset:
                both = "1'b1" if attributes.get("clear_preset_var1", "L") == "H" else "1'b0"
                clear_net = to_verilog(clear) if clear else "1'b0"
                preset_net = to_verilog(preset) if preset else "1'b0"
                lines.append(f"  wire {state}_clear = {clear_net};")
                lines.append(f"  wire {state}_preset = {preset_net};")
                lines.append(f"  always @(posedge {state}_clock or posedge {state}_clear or posedge {state}_preset)")
                lines.append(f"    if ({state}_clear && {state}_preset) {state} <= {both};")
                lines.append(f"    else if ({state}_clear) {state} <= 1'b0;")
                lines.append(f"    else if ({state}_preset) {state} <= 1'b1;")
                lines.append(f"    else {state} <= {next_state};")
            else:
                lines.append(f"  always @(posedge {state}_clock) {state} <= {next_state};")
        elif group["kind"] == "latch":
            state, inverse = group["args"][0], group["args"][1]
            enable = to_verilog(attributes["enable"])
            data = to_verilog(attributes["data_in"])
            lines.append(f"  reg {state};")
            lines.append(f"  wire {inverse} = ~{state};")
            lines.append(f"  always @* if ({enable}) {state} = {data};")
        elif group["kind"] == "statetable":
            hold, high = statetable_latch(group)
            state = group["args"][1].strip()
            lines.append(f"  reg {state};")
            lines.append(f"  always @* if (!({hold})) {state} = {high};")

    for pin in pins:
        attributes = pin["attributes"]
        if attributes.get("direction") != "output":
            continue
        function = attributes.get("function") or attributes.get("state_function")
        if function:
            lines.append(f"  assign {pin['args'][0]} = {to_verilog(function)};")
        else:
            raise ValueError(f"{name}: output {pin['args'][0]} has no function")
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Write Verilog models of the cells in Liberty files")
    parser.add_argument("--out", required=True)
    parser.add_argument("--cells", help="netlists whose cells alone are written")
    parser.add_argument("libraries", nargs="+")
    arguments = parser.parse_args()

    # Read the libraries
    cells = {}
    for path in arguments.libraries:
        if not os.path.isfile(path):
            sys.exit(f"cell_models: FAIL, no library {path}")
        found = parse_liberty(path)
        if not found:
            sys.exit(f"cell_models: FAIL, no cells in {path}")
        print(f"cell_models: {len(found)} cells in {path.split('/')[-1]}", flush=True)
        cells.update(found)

    # Keep the cells that the netlists use
    wanted = None
    if arguments.cells:
        wanted = set()
        for netlist in arguments.cells.split(","):
            if not os.path.isfile(netlist):
                sys.exit(f"cell_models: FAIL, no netlist {netlist}")
            wanted |= set(re.findall(r"^\s*(\w+)\s+\S+\s*\(", read_text(netlist), re.M)) & set(cells)

    # Write the models
    count = 0
    with open(arguments.out, "w") as output:
        output.write("// Cell models, written by tests/scan_shift/cell_models.py from the Liberty files\n\n`timescale 1ns/1ps\n\n")
        for name in sorted(cells):
            if wanted is not None and name not in wanted:
                continue
            try:
                text = cell_module(name, cells[name])
            except (KeyError, ValueError) as error:
                sys.exit(f"cell_models: FAIL, {name}: {error}")
            if text is None:
                continue
            output.write(text + "\n\n")
            count += 1
    print(f"cell_models: {count} models written to {arguments.out}", flush=True)


if __name__ == "__main__":
    main()
