#!/usr/bin/env python3
# Floorplan and scan target check

import argparse
import re
import sys
import tomllib
from collections import defaultdict
from itertools import zip_longest
from pathlib import Path

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
FLIPPED = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}


class Failure(Exception):
    pass


class Check:
    def __init__(self):
        self.failed = []

    def step(self, title):
        print(f"check_floorplan: {title}", flush=True)

    def expect(self, condition, message):
        if condition:
            print(f"  pass  {message}")
        else:
            print(f"  FAIL  {message}")
            self.failed.append(message)
        return condition


def layer_index(name):
    if name not in LAYERS:
        raise Failure(f"unknown layer {name}")
    return LAYERS.index(name)


def read_lef(paths):
    macros = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            name, body = match.groups()
            size = re.search(r"SIZE ([0-9.]+) BY ([0-9.]+)", body)
            kind = re.search(r"CLASS (\S+)", body)
            pins = {}
            for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1", body, re.S | re.M):
                use = re.search(r"USE (\S+)", pin.group(2))
                pins[pin.group(1)] = {
                    "use": use.group(1) if use else "SIGNAL",
                    "layers": set(re.findall(r"LAYER (\S+)", pin.group(2))),
                }
            obstruction = re.search(r"^\s*OBS(.*?)^\s*END\s*$", body, re.S | re.M)
            macros[name] = {
                "class": kind.group(1) if kind else "CORE",
                "size": (float(size.group(1)), float(size.group(2))) if size else (0.0, 0.0),
                "pins": pins,
                "obstructions": set(re.findall(r"LAYER (\S+)", obstruction.group(1))) if obstruction else set(),
            }
    return macros


def sections(text):
    found = {}
    for name in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        found[name] = match.group(1) if match else None
    return found


def statements(body):
    for item in body.split(";"):
        item = " ".join(item.split())
        if item.startswith("- "):
            yield item[2:]


def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) ", text, re.M)
    parts = sections(text)
    missing = [name for name, found in [("UNITS", units), ("DIEAREA", die), ("ROW", rows)] if not found]
    missing += [name for name, body in parts.items() if body is None]
    if missing:
        raise Failure(f"{path} lacks the section(s) {', '.join(missing)}")
    scale = float(units.group(1))
    design = {"die": [int(value) / scale for value in die.groups()], "components": {}, "pins": {}, "nets": {}, "supply_layers": set()}

    for item in statements(parts["COMPONENTS"]):
        words = item.split()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", item)
        design["components"][words[0].replace("\\", "")] = {
            "master": words[1],
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "orient": FLIPPED.get(place.group(4)) if place else None,
        }

    for item in statements(parts["PINS"]):
        name = item.split()[0].replace("\\", "")
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item)
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", item)
        use = re.search(r"\+ USE (\S+)", item)
        design["pins"][name] = {
            "use": use.group(1) if use else "SIGNAL",
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "ports": [port_shapes(port, scale) for port in (item.split("+ PORT")[1:] or [item])],
        }

    for item in statements(parts["NETS"]):
        name = item.split()[0].replace("\\", "")
        members = re.findall(r"\( (\S+) (\S+) \)", item.split(" + ")[0])
        design["nets"][name] = [(inst.replace("\\", ""), pin.replace("\\", "")) for inst, pin in members]

    for item in statements(parts["SPECIALNETS"]):
        design["supply_layers"] |= set(re.findall(r"(?:ROUTED|NEW) (M\d|Pad) ", item))

    rows = [(int(x) / scale, int(y) / scale) for x, y in rows]
    design["rows"] = rows
    return design


def port_shapes(port, scale):
    # Shapes of one pin port as placed, with the placement's orientation
    place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
    shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
    return {
        "x": int(place.group(2)) / scale if place else None,
        "y": int(place.group(3)) / scale if place else None,
        "orient": place.group(4) if place else None,
        "shapes": [(layer, *(int(value) / scale for value in box)) for layer, *box in shapes],
    }


def pin_boxes(name, pin):
    # Absolute boxes of a pin, layer first
    boxes = []
    for port in pin["ports"]:
        if port["x"] is None:
            continue
        if port["orient"] != "N":
            raise Failure(f"pin {name} is placed with orientation {port['orient']}, which the check does not read")
        for layer, x0, y0, x1, y1 in port["shapes"]:
            boxes.append((layer, round(port["x"] + x0, 4), round(port["y"] + y0, 4), round(port["x"] + x1, 4), round(port["y"] + y1, 4)))
    return sorted(boxes)


def signal_pins(design):
    return {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}


def orientation_size(size, orient):
    return (size[1], size[0]) if orient in ("R90", "R270", "MX90", "MY90") else size


def box_of(design, macros, name):
    component = design["components"][name]
    width, height = orientation_size(macros[component["master"]]["size"], component["orient"])
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def placed_cells(design, macros):
    for name, component in design["components"].items():
        master = macros.get(component["master"])
        if master is None:
            raise Failure(f"no LEF for {component['master']} of {name}")
        if master["class"].startswith("BLOCK") or component["x"] is None:
            continue
        yield name, component, master


def pin_side(pin, die):
    x, y = pin["x"], pin["y"]
    distances = {"W": x - die[0], "E": die[2] - x, "S": y - die[1], "N": die[3] - y}
    return min(distances, key=distances.get)


def settings_value(path, pattern, what):
    path = Path(path)
    if not path.exists():
        raise Failure(f"settings file {path} is missing, so {what} can't be read")
    match = re.search(pattern, path.read_text(), re.M)
    if not match:
        raise Failure(f"{path} does not set {what}")
    return match.groups()


def driver_of(design, net):
    for inst, pin in design["nets"].get(net, []):
        if inst == "PIN":
            return ("PIN", pin)
        if pin in ("Y", "QN", "Q", "GCLK", "CON", "SN"):
            return (inst, pin)
    return None


def clock_root(design, nets_of, net, depth=0):
    # Follow the clock net back through buffers, inverters and clock gates to a port
    driver = driver_of(design, net)
    if driver is None or depth > 40:
        return None
    inst, pin = driver
    if inst == "PIN":
        return pin
    if not re.match(r"(BUF|INV|ICG|CKINV|HB)", design["components"][inst]["master"]):
        return None
    for candidate in ("A", "CLK"):
        if candidate in nets_of[inst]:
            return clock_root(design, nets_of, nets_of[inst][candidate], depth + 1)
    return None


def loads(design, nets_of, readers, net, depth=0):
    # Readers of a net, looking through buffers and inverters that repair added
    found = []
    for inst, pin in readers[net]:
        if inst == "PIN":
            found.append((inst, pin))
        elif depth < 20 and pin == "A" and re.match(r"(BUF|INV|HB)", design["components"][inst]["master"]):
            found += loads(design, nets_of, readers, nets_of[inst].get("Y"), depth + 1)
        else:
            found.append((inst, pin))
    return found


def trace_chains(design, chains):
    nets_of = defaultdict(dict)
    readers = defaultdict(list)
    for net, members in design["nets"].items():
        for inst, pin in members:
            nets_of[inst][pin] = net
            readers[net].append((inst, pin))
    found = {}
    for chain in chains:
        net = nets_of["PIN"].get(f"scan_in[{chain}]")
        flops = []
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            step = [inst for inst, pin in loads(design, nets_of, readers, net) if pin == "SI"]
            if not step:
                break
            flops.append(step[0])
            net = nets_of[step[0]].get("QN") or nets_of[step[0]].get("Q")
        found[chain] = flops
    return found, nets_of, readers


def check_scan(check, design, macros, chains, clocks, through=None):
    check.step("scan chains")
    scan_flops = [name for name, component in design["components"].items() if component["master"].startswith("SDF")]
    check.expect(scan_flops, f"{len(scan_flops)} scan flops placed")
    found, nets_of, readers = trace_chains(design, chains)
    for chain in chains:
        flops = found[chain]
        if through and chain in through:
            inst, pin = through[chain]
            net = nets_of["PIN"].get(f"scan_in[{chain}]")
            reached = net is not None and (inst, pin) in loads(design, nets_of, readers, net)
            check.expect(reached, f"scan_in[{chain}] reaches {inst}/{pin}")
            continue
        roots = {clock_root(design, nets_of, nets_of[flop].get("CLK")) for flop in flops}
        check.expect(len(flops) > 0, f"chain {chain} holds {len(flops)} flops")
        end = nets_of[flops[-1]].get("QN") if flops else None
        check.expect(end is not None and ("PIN", f"scan_out[{chain}]") in loads(design, nets_of, readers, end),
                     f"chain {chain} ends at scan_out[{chain}]")
        check.expect(len(roots) == 1 and None not in roots, f"chain {chain} runs on one clock ({', '.join(sorted(str(r) for r in roots))})")
        if chain in clocks and roots:
            check.expect(roots == {clocks[chain]}, f"chain {chain} is on {clocks[chain]}")
    return found


def check_top(check, design, macros, args):
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]

    check.step("outline")
    check.expect(1.8 <= width / height <= 2.3, f"die {width:.1f} x {height:.1f} um, ratio {width / height:.2f} (about 2)")

    check.step("partitions")
    pipes = {name: c for name, c in design["components"].items() if c["master"] == "mc_pipe"}
    check.expect(sorted(pipes) == [f"u_pipe{i}" for i in range(8)], f"eight partitions u_pipe0 to u_pipe7 ({len(pipes)} found)")
    if len(pipes) != 8:
        raise Failure("the partition checks need all eight partitions")
    boxes = {name: box_of(design, macros, name) for name in pipes}
    for name, component in sorted(pipes.items()):
        index = int(name[len("u_pipe"):])
        wanted = "R0" if index < 4 else "MX"
        check.expect(component["orient"] == wanted, f"{name} is {component['orient']}, pin edge toward the spine ({wanted})")
        check.expect(component["status"] in ("FIXED", "FIRM", "COVER"), f"{name} is fixed")
    north = sorted((boxes[f"u_pipe{i}"] for i in range(4)), key=lambda box: box[0])
    south = sorted((boxes[f"u_pipe{i}"] for i in range(4, 8)), key=lambda box: box[0])
    check.expect([boxes[f"u_pipe{i}"] for i in range(4)] == north and [boxes[f"u_pipe{i}"] for i in range(7, 3, -1)] == south,
                 "pipes 0 to 3 run west to east in the north row, pipes 4 to 7 east to west in the south row")
    check.expect(min(box[1] for box in north) > max(box[3] for box in south), "pipes 0 to 3 form the north row")

    check.step("channels, spine and west band")
    for row in (north, south):
        for left, right in zip(row, row[1:]):
            gap = right[0] - left[2]
            check.expect(0 < gap <= 10.0 + 1e-6, f"channel at x {left[2]:.2f} is {gap:.3f} um (at most 10)")
    spine = min(box[1] for box in north) - max(box[3] for box in south)
    check.expect(45.0 <= spine <= 60.0, f"spine {spine:.2f} um (about 50)")
    band = min(box[0] for box in north + south) - die[0]
    planned_band = float(settings_value(args.floorplan_settings, r"^set band ([0-9.]+)", "the west band")[0])
    check.expect(planned_band <= band <= planned_band + 1.0, f"west band {band:.2f} um ({planned_band:g})")

    check.step("stream slices")
    slices = [(name, box_of(design, macros, name)) for name, component in design["components"].items()
              if re.match(r"g_stream\[\d\]\.u_(cmd|pred)_slice\.", name) and component["master"].startswith(("SDF", "DFF"))]
    outside = [name for name, box in slices if box[2] > die[0] + band + 1e-6]
    check.expect(slices, f"{len(slices)} slice registers placed")
    check.expect(not outside, f"every slice register lies in the west band ({len(outside)} outside{': ' + ', '.join(outside[:3]) if outside else ''})")

    check.step("keep-outs")
    halo_x, halo_y = (float(value) for value in settings_value(
        args.floorplan_settings, r"-halo_width_x ([0-9.]+) \\?\s*-halo_width_y ([0-9.]+)", "the partition halo"))
    intruders = []
    for name, component, master in placed_cells(design, macros):
        x0, y0 = component["x"], component["y"]
        x1, y1 = x0 + master["size"][0], y0 + master["size"][1]
        for pipe, box in boxes.items():
            if x0 < box[2] + halo_x - 1e-6 and box[0] - halo_x + 1e-6 < x1 and y0 < box[3] + halo_y - 1e-6 and box[1] - halo_y + 1e-6 < y1:
                intruders.append(f"{name} in {pipe}")
    check.expect(not intruders, f"no cell within {halo_x} x {halo_y} um of a partition ({len(intruders)} found{': ' + ', '.join(intruders[:3]) if intruders else ''})")

    check.step("pin sides")
    pins = signal_pins(design)
    unplaced = [name for name, pin in pins.items() if pin["x"] is None]
    check.expect(not unplaced, f"every pin is placed ({len(unplaced)} unplaced)")
    if unplaced:
        raise Failure("pin sides need placed pins")
    sides = {name: pin_side(pin, die) for name, pin in pins.items()}
    centre = (boxes["u_pipe1"][2] + boxes["u_pipe2"][0]) / 2

    def group(pattern):
        return {name: pin for name, pin in pins.items() if re.match(pattern, name)}

    stream = group(r"(cmd|pred)_")
    check.expect(stream and all(sides[name] == "W" for name in stream), f"{len(stream)} stream pins on the west edge")
    widths = defaultdict(int)
    for name in stream:
        base, bit = re.match(r"(\w+)\[(\d+)\]", name).groups()
        widths[base] = max(widths[base], int(bit) + 1)
    heights = defaultdict(list)
    for name, pin in stream.items():
        base, bit = re.match(r"(\w+)\[(\d+)\]", name).groups()
        heights[int(bit) // (widths[base] // 8)].append(pin["y"])
    ordered = all(min(heights[s]) > max(heights[s + 1]) for s in range(7))
    check.expect(ordered, "streams in order down the west edge, stream 0 at the north")
    axi = group(r"axi_")
    check.expect(axi and all(sides[name] == "N" and abs(pin["x"] - centre) <= 60 for name, pin in axi.items()),
                 f"{len(axi)} AXI pins at the north edge within 60 um of the centre line")
    ahb = group(r"ahb_")
    check.expect(ahb and all(sides[name] == "S" and pin["x"] > centre for name, pin in ahb.items()),
                 f"{len(ahb)} AHB pins on the south edge east of the centre line")
    control = group(r"(clk|hclk|rst_n|hresetn)$")
    check.expect(len(control) == 4 and all(sides[name] == "S" and abs(pin["x"] - centre) <= 10 for name, pin in control.items()),
                 "clk, hclk and the resets on the south edge at the centre line")
    scan = group(r"(scan_|test_mode)")
    check.expect(scan and all(sides[name] == "S" and pin["x"] < centre for name, pin in scan.items()),
                 f"{len(scan)} scan pins on the south edge west of the centre line")

    check.step("routing layers")
    signal_low, signal_high = settings_value(args.place_settings, r"set_routing_layers -signal (M\d)-(M\d)", "the signal layers")
    limits = tomllib.loads(Path(args.limits).read_text())["routing"]
    check.expect(layer_index(signal_high) <= layer_index("M7") and limits["top_layer"] == "M7",
                 f"signals route {signal_low} to {signal_high}, limit {limits['top_layer']} (top up to M7)")
    high_pins = [name for name, pin in pins.items() if pin["layer"] and layer_index(pin["layer"]) > layer_index("M7")]
    check.expect(not high_pins, f"no signal pin above M7 ({len(high_pins)} found)")
    check.expect({"M8", "M9"} <= design["supply_layers"] and limits["top_supply_layer"] == "M9",
                 f"supply straps on {', '.join(sorted(design['supply_layers']))} reach M8 and M9")
    check.expect(not any(layer_index(layer) > layer_index("M9") for layer in design["supply_layers"]), "no supply above M9")

    through = {4 * p + c: (f"u_pipe{p}", f"scan_in[{c}]") for p in range(8) for c in range(4)}
    clocks = {32: "clk", 33: "clk", 34: "clk", 35: "clk", 36: "hclk"}
    check_scan(check, design, macros, list(range(37)), clocks, through)


def check_pipe(check, design, macros, args):
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]

    check.step("utilization")
    blocks = {name: c for name, c in design["components"].items() if macros.get(c["master"], {}).get("class", "").startswith("BLOCK")}
    rows_x = [x for x, _ in design["rows"]]
    rows_y = [y for _, y in design["rows"]]
    core = (min(rows_x), min(rows_y), die[2], max(rows_y) + 0.27)
    macro_area = sum(macros[c["master"]]["size"][0] * macros[c["master"]]["size"][1] for c in blocks.values())
    cell_area = sum(m["size"][0] * m["size"][1] for name, c, m in placed_cells(design, macros)
                    if not re.match(r"(TAPCELL|FILLER|DECAP)", c["master"]))
    utilization = 100 * cell_area / (width * height - macro_area)
    low, high = args.utilization - args.utilization_tolerance, args.utilization + args.utilization_tolerance
    check.expect(low <= utilization <= high, f"standard cells fill {utilization:.1f}% of the outline less the macros "
                 f"({args.utilization:g} +- {args.utilization_tolerance:g})")

    check.step("macros")
    banks = {}
    for name, component in blocks.items():
        match = re.search(r"u_bank([01])_([ab])", name)
        if match:
            banks[match.groups()] = (name, component)
    check.expect(len(blocks) == 4 and len(banks) == 4, f"four bank macros ({len(blocks)} macros, {len(banks)} banks)")
    if len(banks) != 4:
        raise Failure("the macro checks need all four banks")
    box = {key: box_of(design, macros, name) for key, (name, _) in banks.items()}
    for (bank, half), (name, component) in sorted(banks.items()):
        wanted = "MY" if bank == "0" else "R0"
        check.expect(component["orient"] == wanted, f"{name} is {component['orient']} ({wanted})")
        edge = box[(bank, half)][0] - die[0] if bank == "0" else die[2] - box[(bank, half)][2]
        check.expect(abs(edge) < 0.5, f"{name} flush with the {'west' if bank == '0' else 'east'} edge ({edge:.3f} um)")
    for bank in "01":
        check.expect(box[(bank, "a")][1] >= box[(bank, "b")][3] - 1e-6, f"bank {bank}: A above B")
        check.expect(abs(die[3] - box[(bank, "a")][3]) < 0.5, f"bank {bank}: A flush with the far edge")

    check.step("keep-outs")
    (halo,) = settings_value(args.floorplan_settings, r"^set halo ([0-9.]+)", "the macro halo")
    halo = float(halo)
    intruders = []
    for name, component, master in placed_cells(design, macros):
        x0, y0 = component["x"], component["y"]
        x1, y1 = x0 + master["size"][0], y0 + master["size"][1]
        for key, (x_low, y_low, x_high, y_high) in box.items():
            if x0 < x_high + halo - 1e-6 and x_low - halo + 1e-6 < x1 and y0 < y_high + halo - 1e-6 and y_low - halo + 1e-6 < y1:
                intruders.append(name)
    check.expect(not intruders, f"no cell within {halo} um of a macro ({len(intruders)} found{': ' + ', '.join(intruders[:3]) if intruders else ''})")

    check.step("pin sides")
    pins = signal_pins(design)
    sides = {name: pin_side(pin, die) for name, pin in pins.items() if pin["x"] is not None}
    check.expect(len(sides) == len(pins) and all(side == "S" for side in sides.values()),
                 f"all {len(pins)} signal pins on the spine edge (south in the partition's frame)")
    check.expect("clk" in pins and abs(pins["clk"]["x"] - (die[0] + die[2]) / 2) <= 5.0, "clk at the centre of the spine edge")

    check.step("routing layers")
    (signal_high,) = settings_value(args.place_settings, r"set_routing_layers -signal M\d-(M\d)", "the signal layers")
    limits = tomllib.loads(Path(args.limits).read_text())["routing"]
    check.expect(layer_index(signal_high) <= layer_index("M6") and limits["top_layer"] == "M6",
                 f"signals route up to {signal_high}, limit {limits['top_layer']} (partition up to M6)")
    high_pins = [name for name, pin in pins.items() if pin["layer"] and layer_index(pin["layer"]) > layer_index("M6")]
    check.expect(not high_pins, f"no signal pin above M6 ({len(high_pins)} found)")
    check.expect(design["supply_layers"] and max(layer_index(layer) for layer in design["supply_layers"]) == layer_index("M6"),
                 f"supply straps on {', '.join(sorted(design['supply_layers']))}, top at M6")

    check_scan(check, design, macros, [0, 1, 2, 3], {c: "clk" for c in range(4)})


def check_reference(check, design, macros, path):
    check.step(f"outline, pins and blocks of {path}")
    reference = read_def(path)
    check.expect(design["die"] == reference["die"],
                 "die ({:.3f} {:.3f}) ({:.3f} {:.3f}) um, the reference's ({:.3f} {:.3f}) ({:.3f} {:.3f})".format(*design["die"], *reference["die"]))

    pins, wanted = signal_pins(design), signal_pins(reference)
    missing, extra = sorted(set(wanted) - set(pins)), sorted(set(pins) - set(wanted))
    check.expect(not missing and not extra, f"the reference's {len(wanted)} signal pins ({len(missing)} missing"
                 f"{': ' + ', '.join(missing[:3]) if missing else ''}, {len(extra)} extra{': ' + ', '.join(extra[:3]) if extra else ''})")
    moved = []
    for name in sorted(set(pins) & set(wanted)):
        here, there = pin_boxes(name, pins[name]), pin_boxes(name, wanted[name])
        if here == there:
            continue
        if len(here) == len(there) == 1 and here[0][0] == there[0][0]:
            moved.append(f"{name} by ({here[0][1] - there[0][1]:+.3f}, {here[0][2] - there[0][2]:+.3f}) um")
        else:
            moved.append(f"{name} has {len(here)} shapes on {', '.join(box[0] for box in here) or 'no layer'}")
    check.expect(not moved, f"every signal pin has the reference's shape and place ({len(moved)} differ"
                 f"{': ' + ', '.join(moved[:3]) if moved else ''})")

    def blocks(level):
        return {name: (c["master"], c["x"], c["y"], c["orient"]) for name, c in level["components"].items()
                if macros.get(c["master"], {}).get("class", "").startswith("BLOCK")}

    placed, planned = blocks(design), blocks(reference)
    changed = sorted(name for name in set(placed) | set(planned) if placed.get(name) != planned.get(name))
    check.expect(planned and not changed, f"the reference's {len(planned)} blocks in their places ({len(changed)} differ"
                 f"{': ' + ', '.join(changed[:3]) if changed else ''})")


def pin_order(design):
    # Signal pins edge by edge as the hand-off writes them: the west and east edges from north to south, the
    # north and south edges from west to east, and a pin within 1 um of the west or east side counted there.
    # Two pins at one place would keep the DEF's order here and the database's there, which can differ.
    die = design["die"]
    rows = {"W": [], "N": [], "S": [], "E": []}
    for name, pin in signal_pins(design).items():
        boxes = pin_boxes(name, pin)
        if not boxes:
            raise Failure(f"pin {name} is not placed, so the pin order can't be read")
        x = (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2 - die[0]
        y = (min(box[2] for box in boxes) + max(box[4] for box in boxes)) / 2 - die[1]
        edge = "W" if x < 1.0 else "E" if x > die[2] - die[0] - 1.0 else "S" if y < 1.0 else "N"
        rows[edge].append((-y if edge in "WE" else x, name))
    return {edge: [name for _, name in sorted(row, key=lambda item: item[0])] for edge, row in rows.items()}


def read_pin_order(path):
    rows = {}
    edge = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if line in ("#W", "#N", "#S", "#E"):
            edge = line[1:]
            rows[edge] = []
        elif line.startswith("# ") and edge is None:
            continue
        elif edge is None or not re.fullmatch(r"\S+", line):
            raise Failure(f"{path} line {number} is not a pin of an edge: {line}")
        else:
            rows[edge].append(line)
    if sorted(rows) != sorted("WNSE"):
        raise Failure(f"{path} lacks an edge ({', '.join(sorted(rows))} found)")
    return rows


def check_pin_order(check, design, path):
    check.step(f"pin order of {path}")
    placed, committed = pin_order(design), read_pin_order(path)
    differences = []
    for edge in "WNSE":
        for place, (here, there) in enumerate(zip_longest(placed[edge], committed[edge]), 1):
            if here != there:
                differences.append(f"{edge} edge place {place}: {here or 'nothing'}, the file has {there or 'nothing'}")
                break
    count = sum(len(row) for row in placed.values())
    check.expect(not differences, f"{count} signal pins in the committed order"
                 f"{' (' + '; '.join(differences) + ')' if differences else ''}")


def main():
    parser = argparse.ArgumentParser(description="Hold a placed level to the floorplan and scan targets.")
    parser.add_argument("level", choices=["top", "pipe"])
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", default=[], help="LEF with the cells and macros of the DEF")
    parser.add_argument("--floorplan-settings", required=True, help="floorplan script that sets the halos")
    parser.add_argument("--place-settings", required=True, help="placement script that sets the routing layers")
    parser.add_argument("--limits", required=True, help="locked limits of the level")
    parser.add_argument("--utilization", type=float, default=53.0, help="utilization target of the partition in percent")
    parser.add_argument("--utilization-tolerance", type=float, default=3.0, help="allowed distance from it in percent")
    parser.add_argument("--reference-def", help="placed DEF whose die, signal pins and blocks the level must keep")
    parser.add_argument("--pin-order", help="committed pin order that the level's signal pins must follow")
    args = parser.parse_args()

    check = Check()
    try:
        check.step(f"reading {args.def_file}")
        macros = read_lef(args.lef)
        design = read_def(args.def_file)
        print(f"  {len(design['components'])} components, {len(design['pins'])} pins, {len(design['nets'])} nets")
        (check_top if args.level == "top" else check_pipe)(check, design, macros, args)
        if args.reference_def:
            check_reference(check, design, macros, args.reference_def)
        if args.pin_order:
            check_pin_order(check, design, args.pin_order)
    except (Failure, OSError, KeyError, ValueError) as error:
        print(f"check_floorplan: FAIL, could not check: {error}")
        return 2
    if check.failed:
        print(f"check_floorplan: FAIL, {len(check.failed)} target(s) missed on {args.level}")
        return 1
    print(f"check_floorplan: PASS on {args.level}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
