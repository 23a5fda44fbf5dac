#!/usr/bin/env python3
# Flat timing summary and limits

import argparse
import sys
from pathlib import Path

RUNS = ["derated", "plain"]
CHECKS = ["setup", "hold"]
CLASSES = ["partition", "top", "crossing"]
CLOCKS = ["clk", "hclk"]
LEVELS = ["all", "top", "partitions"]

# Fields of each kind of line in results.tsv
SHAPES = {
    "input": 4,
    "count": None,
    "slack": 8,
    "insertion": 13,
    "path_skew": 5,
    "complete": 2,
    "fail": 2,
}


def number(text):
    try:
        return float(text)
    except ValueError:
        return None


class Corner:
    def __init__(self, name, folder, failures):
        self.name = name
        self.failures = failures
        self.inputs = {}
        self.counts = {}
        self.levels = {}
        self.slack = {}
        self.insertion = {}
        self.path_skew = {}
        self.complete = None
        self.read(folder / "results.tsv")

    def fail(self, text):
        self.failures.append(f"{self.name}: {text}")

    def read(self, path):
        if not path.is_file():
            self.fail(f"no results ({path})")
            return
        for number_, line in enumerate(path.read_text().splitlines(), 1):
            fields = line.split("\t")
            kind = fields[0]
            size = SHAPES.get(kind, -1)
            if size == -1 or (size is not None and len(fields) != size):
                self.fail(f"unparsed line {number_} of {path}: {line}")
                continue
            if kind == "input":
                self.inputs[fields[1]] = (fields[2], fields[3])
            elif kind == "count" and fields[1] == "level" and len(fields) == 6:
                self.levels[fields[2]] = [int(value) for value in fields[3:6]]
            elif kind == "count" and len(fields) == 3 and fields[2].isdigit():
                self.counts[fields[1]] = int(fields[2])
            elif kind == "slack":
                self.slack[tuple(fields[1:4])] = fields[4:]
            elif kind == "insertion":
                self.insertion[tuple(fields[1:4])] = fields[4:]
            elif kind == "path_skew":
                self.path_skew[tuple(fields[1:4])] = number(fields[4])
            elif kind == "complete":
                self.complete = fields[1]
            elif kind == "fail":
                self.fail(f"the session stopped: {fields[1]}")
            else:
                self.fail(f"unparsed line {number_} of {path}: {line}")


def judge(corner, args):
    fail = corner.fail
    if corner.complete is None:
        fail("the session did not finish")

    # Instances
    partitions = sorted(name for name in corner.levels if name != "top")
    if corner.counts.get("partitions") != args.partitions or len(partitions) != args.partitions:
        fail(f"{corner.counts.get('partitions')} partition copies linked, {args.partitions} expected")
    if corner.counts.get("unresolved") != 0:
        fail(f"unresolved cells: {corner.counts.get('unresolved')}")
    for name in partitions:
        cells, flops, macros = corner.levels[name]
        if macros != args.macros:
            fail(f"{name} holds {macros} macros, {args.macros} expected")
        if [cells, flops] != corner.levels[partitions[0]][:2]:
            fail(f"{name} differs from {partitions[0]} in cells or flops")
    if corner.levels.get("top", [0, 0, 0])[2] != 0:
        fail("macros at the top, none expected")
    if corner.counts.get("unannotated_loaded") != 0:
        fail(f"drivers with loads but no parasitics: {corner.counts.get('unannotated_loaded')}")

    # Slack
    for run in RUNS:
        for check in CHECKS:
            for name in CLASSES + partitions:
                entry = corner.slack.get((run, check, name))
                if entry is None:
                    fail(f"no {check} slack of {name} in the {run} run")
                    continue
                wns, failing = number(entry[0]), number(entry[1])
                if wns is None or failing is None:
                    fail(f"no {check} paths in {name} in the {run} run")
                elif wns < 0 or failing > 0:
                    fail(f"{check} {name} {run}: worst slack {entry[0]} ps, {entry[1]} failing endpoints")

    # Clocks
    for run in RUNS:
        sinks = 0
        for clock in CLOCKS:
            for level in LEVELS:
                if (run, clock, level) not in corner.insertion:
                    fail(f"no insertion of {clock} at {level} in the {run} run")
            entry = corner.insertion.get((run, clock, "all"))
            if entry is None:
                continue
            count, flops, macros = (number(value) for value in entry[0:3])
            low, high, mean, skew = (number(value) for value in entry[3:7])
            if None in (count, flops, macros, low, high, mean, skew) or count == 0:
                fail(f"{clock} reaches no sink in the {run} run")
                continue
            sinks += flops
            if clock in args.limited and macros != args.partitions * args.macros:
                fail(f"{clock} reaches {int(macros)} macro clock pins in the {run} run, "
                     f"{args.partitions * args.macros} expected")
            if clock in args.limited and high > args.insertion_limit:
                fail(f"{clock} insertion {run}: {entry[4]} ps at {entry[8]}, over the limit of "
                     f"{args.insertion_limit:g} ps")
            if clock in args.limited and skew > args.skew_limit:
                fail(f"{clock} skew {run}: {entry[6]} ps ({entry[7]} to {entry[8]}), over the limit of "
                     f"{args.skew_limit:g} ps")
        if sinks != corner.counts.get("flops"):
            fail(f"{int(sinks)} flop clock pins reached in the {run} run, {corner.counts.get('flops')} flops linked")
        for check in CHECKS:
            if run == "derated" and corner.path_skew.get((run, check, "clk")) is None:
                fail(f"no {check} path skew of clk in the {run} run")


def cell(value, width):
    return f"{value:>{width}}"


def tables(corners, args):
    lines = []
    lines.append("Slack (ps): worst slack / failing endpoints")
    lines.append("")
    head = f"{'corner':<7}{'run':<9}{'check':<7}" + "".join(cell(name, 18) for name in CLASSES)
    lines.append(head)
    lines.append("-" * len(head))
    for corner in corners:
        for run in RUNS:
            for check in CHECKS:
                row = f"{corner.name:<7}{run:<9}{check:<7}"
                for name in CLASSES:
                    entry = corner.slack.get((run, check, name))
                    row += cell(f"{entry[0]} / {entry[1]}" if entry else "missing", 18)
                lines.append(row)
    lines.append("")
    lines.append("Clock insertion from the clock port (ps): sinks, earliest, latest, mean, spread, and the worst")
    lines.append("skew on real paths (setup / hold, clock gates and uncertainty included)")
    lines.append("")
    head = (f"{'corner':<7}{'run':<9}{'clock':<6}{'level':<11}" + cell("sinks", 7) + cell("macros", 7)
            + cell("min", 8) + cell("max", 8) + cell("mean", 8) + cell("skew", 8) + cell("path skew", 15))
    lines.append(head)
    lines.append("-" * len(head))
    for corner in corners:
        for run in RUNS:
            for clock in CLOCKS:
                for level in LEVELS:
                    entry = corner.insertion.get((run, clock, level))
                    if entry is None:
                        lines.append(f"{corner.name:<7}{run:<9}{clock:<6}{level:<11}  missing")
                        continue
                    skews = ""
                    if level == "all":
                        values = [corner.path_skew.get((run, check, clock)) for check in CHECKS]
                        skews = " / ".join("-" if value is None else f"{value:.1f}" for value in values)
                    lines.append(f"{corner.name:<7}{run:<9}{clock:<6}{level:<11}" + cell(entry[0], 7)
                                 + cell(entry[2], 7) + cell(entry[3], 8) + cell(entry[4], 8) + cell(entry[5], 8)
                                 + cell(entry[6], 8) + cell(skews, 15))
    lines.append("")
    limited = ", ".join(args.limited)
    lines.append(f"Limits on {limited}: insertion at most {args.insertion_limit:g} ps, spread at most "
                 f"{args.skew_limit:g} ps; every slack at least 0.")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Summarize the flat timing runs and hold them to the limits")
    parser.add_argument("--build", type=Path, required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--partitions", type=int, required=True, help="partition copies expected")
    parser.add_argument("--macros", type=int, required=True, help="macros expected in each copy")
    parser.add_argument("--insertion-limit", type=float, required=True, help="ps")
    parser.add_argument("--skew-limit", type=float, required=True, help="ps")
    parser.add_argument("--limited", nargs="+", default=["clk"], help="clocks held to the limits")
    parser.add_argument("--status", nargs="*", default=[], help="CORNER=EXIT of each session")
    parser.add_argument("--out", type=Path)
    args = parser.parse_args()

    failures = []
    corners = [Corner(name, args.build / name, failures) for name in args.corners]
    for item in args.status:
        name, _, code = item.partition("=")
        if code != "0":
            failures.append(f"{name}: the session ended with status {code}")
    for corner in corners:
        judge(corner, args)

    lines = ["Flat timing of bevel_mc", ""]
    first = next((corner for corner in corners if corner.inputs), None)
    if first:
        lines.append("Inputs:")
        for label, (path, date) in first.inputs.items():
            if not label.startswith("liberty") and label != "top_parasitics" and label != "partition_parasitics":
                lines.append(f"  {label:<22}{date}  {path}")
        for corner in corners:
            for label in ("top_parasitics", "partition_parasitics"):
                if label in corner.inputs:
                    path, date = corner.inputs[label]
                    lines.append(f"  {label:<22}{date}  {path}")
        lines.append("")
    for corner in corners:
        if corner.complete:
            lines.append(f"{corner.name}: session took {corner.complete} s")
    lines.append("")
    lines += tables(corners, args)
    lines.append("")
    if failures:
        lines.append(f"FLAT TIMING FAIL ({len(failures)}):")
        lines += [f"  {text}" for text in failures]
    else:
        lines.append("FLAT TIMING PASS")
    text = "\n".join(lines) + "\n"
    if args.out:
        args.out.write_text(text)
    print(text, end="")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
