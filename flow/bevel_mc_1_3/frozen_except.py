#!/usr/bin/env python3
# Frozen exceptions of an ECO

import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Write the except list of a [frozen] table from an ECO's records")
parser.add_argument("--removed", required=True, help="removed_cells.txt of the ECO")
parser.add_argument("--cones", required=True, help="cones.txt of the ECO, whose new registers become sinks")
parser.add_argument("--per-line", type=int, default=8)
args = parser.parse_args()

# Read the new registers
new_registers = []
section = None
with open(args.cones) as stream:
    for line in stream:
        if not line.startswith(" "):
            section = line.strip()
        elif section == "New registers":
            new_registers.append(line.strip())
if not new_registers:
    sys.exit("frozen: FAIL, no new registers in " + args.cones)

# Read the removed cells in their order
removed = []
with open(args.removed) as stream:
    for line in stream:
        if line.strip():
            removed.append(line.split()[0].replace("\\", ""))
if not removed:
    sys.exit("frozen: FAIL, no removed cells in " + args.removed)

# Print the list, names as the DEF spells them
print("except = [")
print("    # New registers, each a new sink of the hclk tree")
print("    " + ", ".join(f'"{re.sub(r"[$].*$", "", name)}*"' for name in new_registers) + ",")
print(f"    # Gates and repair buffers that drove only the old cones ({len(removed)}, removed_cells.txt of the ECO)")
for start in range(0, len(removed), args.per_line):
    print("    " + " ".join(f'"{name}",' for name in removed[start:start + args.per_line]))
print("]")
print(f"frozen: {len(new_registers)} new registers and {len(removed)} removed cells", file=sys.stderr)
