# Structural netlist reader

import re

TOKEN = re.compile(r"""
    \s*(?:
      (?P<escaped>\\\S+)
    | (?P<number>\d*'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+)
    | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
    | (?P<symbol>[()\[\]{},;.:=#])
    )""", re.X)


def tokens(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    position = 0
    end = len(text)
    while True:
        while position < end and text[position].isspace():
            position += 1
        if position >= end:
            return
        match = TOKEN.match(text, position)
        if not match:
            raise ValueError(f"unparsed netlist text near '{text[position:position + 40]}'")
        position = match.end()
        if match.group("escaped"):
            yield match.group("escaped")[1:]
        else:
            yield match.group(0).strip()


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.instances = []
        self.assigns = []


def bits(name, width):
    if width is None:
        return [name]
    msb, lsb = width
    step = -1 if msb >= lsb else 1
    return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]


def read(path):
    with open(path) as handle:
        stream = list(tokens(handle.read()))
    modules = {}
    k = 0

    def take(expected=None):
        nonlocal k
        token = stream[k]
        if expected is not None and token != expected:
            raise ValueError(f"{path}: expected '{expected}', found '{token}'")
        k += 1
        return token

    def parse_range():
        take("[")
        msb = int(take())
        take(":")
        lsb = int(take())
        take("]")
        return msb, lsb

    # Net expression: a name, a bit, a part select, a constant or a concatenation, MSB first
    def parse_expression(module):
        token = stream[k]
        if token == "{":
            take("{")
            result = []
            while True:
                result += parse_expression(module)
                if take() == "}":
                    return result
        if token == ")":
            return []
        take()
        if "'" in token:
            base = token.split("'")[1][0].lower()
            digits = token.split("'")[1][1:]
            size = int(token.split("'")[0] or 32)
            if base == "b":
                value = digits.zfill(size)
            else:
                value = bin(int(digits, 16 if base == "h" else 10))[2:].zfill(size)
            return [f"1'b{b}" for b in value[-size:]]
        if stream[k] == "[":
            take("[")
            msb = int(take())
            if stream[k] == ":":
                take(":")
                lsb = int(take())
                take("]")
                return bits(token, (msb, lsb))
            take("]")
            return [f"{token}[{msb}]"]
        return bits(token, module.widths.get(token))

    while k < len(stream):
        token = take()
        if token != "module":
            continue
        module = Module(take())
        modules[module.name] = module
        if stream[k] == "(":
            take("(")
            while stream[k] != ")":
                name = take()
                if name != ",":
                    module.ports.append(name)
            take(")")
        take(";")
        while True:
            token = take()
            if token == "endmodule":
                break
            if token in ("input", "output", "inout", "wire"):
                width = parse_range() if stream[k] == "[" else None
                while True:
                    name = take()
                    module.widths[name] = width
                    if token != "wire":
                        module.directions[name] = token
                    if take() == ";":
                        break
            elif token == "assign":
                left = parse_expression(module)
                take("=")
                right = parse_expression(module)
                take(";")
                module.assigns += list(zip(left, right))
            else:
                cell = token
                if stream[k] == "#":
                    raise ValueError(f"{path}: parameters on instance of {cell}")
                name = take()
                take("(")
                connections = {}
                while stream[k] != ")":
                    if stream[k] == ",":
                        take(",")
                        continue
                    take(".")
                    pin = take()
                    take("(")
                    connections[pin] = parse_expression(module)
                    take(")")
                take(")")
                take(";")
                module.instances.append((cell, name, connections))
    return modules


def cell_directions(model_path):
    directions = {}
    current = None
    with open(model_path) as handle:
        for line in handle:
            match = re.match(r"\s*module\s+(\w+)", line)
            if match:
                current = directions.setdefault(match.group(1), {})
                continue
            match = re.match(r"\s*(input|output)\s+(\w+)\s*;", line)
            if match and current is not None:
                current[match.group(2)] = match.group(1)
    return directions
