#!/usr/bin/env python3
# SLVT share of a placed design

import argparse
import gzip
import os
import re
import sys
from collections import Counter


def say(text):
    print(f"check_slvt: {text}", flush=True)


def fail(text):
    say(f"FAIL, {text}")
    sys.exit(1)


def read_text(path):
    if not os.path.isfile(path):
        fail(f"no file {path}")
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


# Master classes from LEF
# CORE cells count, SPACER (fill and decap) and WELLTAP do not, and BLOCK is a macro.

def read_classes(paths):
    classes = {}
    for path in paths:
        master = None
        for line in read_text(path).splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif words and words[0] == "CLASS" and master is not None:
                classes[master] = " ".join(w for w in words[1:] if w != ";")
            elif len(words) >= 2 and words[0] == "END" and words[1] == master:
                master = None
    if not classes:
        fail("the LEF files name no masters")
    return classes


# Components of a DEF, with their masters

def read_components(path):
    text = read_text(path)
    match = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not match:
        fail(f"{path} has no COMPONENTS section")
    declared = int(match.group(1))
    components = []
    for entry in match.group(2).split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            fail(f"{path}: unparsed component '{' '.join(words[:6])}'")
        components.append((words[1], words[2]))
    if len(components) != declared:
        fail(f"{path} declares {declared} components and holds {len(components)}")
    return components


def flavour(master):
    match = re.search(r"_ASAP7_\w+?_(SL|L|R|SRAM)$", master)
    return match.group(1) if match else "other"


def count(path, classes, label):
    say(f"reading {path}")
    components = read_components(path)
    cells = Counter()
    skipped = Counter()
    macros = Counter()
    for _, master in components:
        if master not in classes:
            fail(f"{label}: master {master} is in no LEF given")
        kind = classes[master]
        if kind.startswith("BLOCK"):
            macros[master] += 1
        elif kind in ("CORE SPACER", "CORE WELLTAP") or kind.startswith("PAD") or kind.startswith("ENDCAP"):
            skipped[kind] += 1
        elif kind.startswith("CORE"):
            cells[flavour(master)] += 1
        else:
            fail(f"{label}: master {master} has class {kind}, which the check does not know")
    total = sum(cells.values())
    if total == 0:
        fail(f"{label}: no standard cells in {path}")
    say(f"{label}: {total} standard cells, less {sum(skipped.values())} fill and tap cells and "
        f"{sum(macros.values())} macros")
    return cells, macros


def main():
    parser = argparse.ArgumentParser(description="Hold the SLVT share of a placed design to its limit")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--lef", action="append", default=[], required=True)
    parser.add_argument("--limit", type=float, required=True, help="largest SLVT share in percent")
    parser.add_argument("--partition", action="append", default=[],
                        help="MASTER=DEF of a partition whose cells count once for each instance")
    arguments = parser.parse_args()

    classes = read_classes(arguments.lef)
    cells, macros = count(arguments.def_file, classes, "design")
    rows = [("own cells", cells)]

    # Cells of the partitions, once for each instance
    if arguments.partition:
        whole = Counter(cells)
        for item in arguments.partition:
            master, _, path = item.partition("=")
            if macros[master] == 0:
                fail(f"the design holds no instance of {master}")
            inner, _ = count(path, classes, master)
            for key, value in inner.items():
                whole[key] += value * macros[master]
            rows.append((f"{master} (each)", inner))
        rows.append(("whole design", whole))

    # Report
    print(f"{'':16} {'cells':>8} {'LVT':>8} {'RVT':>8} {'SLVT':>8} {'SLVT %':>8}")
    failed = []
    for label, counter in rows:
        total = sum(counter.values())
        share = 100.0 * counter["SL"] / total
        print(f"{label:16} {total:>8} {counter['L']:>8} {counter['R']:>8} {counter['SL']:>8} {share:>8.2f}")
        if share > arguments.limit:
            failed.append(f"{label} {share:.2f}%")
    if failed:
        fail(f"SLVT share above the limit of {arguments.limit:g}%: {', '.join(failed)}")
    say(f"PASS, every SLVT share is within {arguments.limit:g}%")


if __name__ == "__main__":
    main()
