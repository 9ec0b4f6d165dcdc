#!/usr/bin/env python3
"""Frozen-table exceptions of the ECN layout"""

import argparse
import re
import sys

# Read the ECO's cell list
parser = argparse.ArgumentParser(description="Write the ECO's new flops and removed cells into the ECN sign-off configuration.")
parser.add_argument("--cells", required=True, help="ecn_cells.txt that the ECO writes")
parser.add_argument("--config", required=True, help="sign-off configuration to rewrite")
parser.add_argument("--check", action="store_true", help="only compare, and fail when the list differs")
args = parser.parse_args()

flops = []
removed = []
for number, line in enumerate(open(args.cells), 1):
    fields = line.split()
    if len(fields) not in (2, 3) or fields[0] not in ("added", "removed", "filler"):
        sys.exit(f"ecn_frozen_list: FAIL, line {number} of {args.cells} does not read as a cell: {line.rstrip()}")
    name = fields[1].replace("\\", "")
    if fields[0] == "added" and not name.startswith("ecn_"):
        flops.append(name)
    elif fields[0] == "removed":
        removed.append(name)
if not flops or not removed:
    sys.exit(f"ecn_frozen_list: FAIL, {len(flops)} new flops and {len(removed)} removed cells in {args.cells}")

# Format the array as the configuration holds it
names = flops + sorted(removed, key=lambda name: (not name.startswith("_"), name))
lines = []
current = "   "
for name in names:
    item = f' "{name}",'
    if len(current) + len(item) > 118:
        lines.append(current)
        current = "   "
    current += item
lines.append(current.rstrip(","))
array = "except = [\n" + "\n".join(lines) + "\n]"

# Replace the array and the count in its reason
text = open(args.config).read()
pattern = re.compile(r"except = \[\n.*?\n\]", re.S)
if len(pattern.findall(text)) != 1:
    sys.exit(f"ecn_frozen_list: FAIL, {args.config} has no single except array")
updated = pattern.sub(lambda match: array, text)
updated = re.sub(r"and the \d+ gates, repair buffers", f"and the {len(removed)} gates, repair buffers", updated)
if args.check:
    if updated != text:
        sys.exit(f"ecn_frozen_list: FAIL, {args.config} does not list the {len(flops)} new flops and {len(removed)} removed cells of {args.cells}")
    print(f"ecn_frozen_list: PASS, {args.config} lists the {len(flops)} new flops and {len(removed)} removed cells")
else:
    open(args.config, "w").write(updated)
    print(f"ecn_frozen_list: {len(flops)} new flops and {len(removed)} removed cells written to {args.config}")
