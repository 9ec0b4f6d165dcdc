#!/usr/bin/env python3
# Register records of the released and the ECN netlists
import argparse
import sys
from pathlib import Path


def read(path):
    # Keep each source register's fate and instance
    records = {}
    for line in path.read_text().splitlines():
        if not line or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) < 3:
            sys.exit(f"ecn_registers: unreadable line in {path}: {line}")
        records[fields[0]] = (fields[1], fields[2])
    if not records:
        sys.exit(f"ecn_registers: {path} holds no register")
    return records


parser = argparse.ArgumentParser()
parser.add_argument("--released", required=True, type=Path)
parser.add_argument("--changed", required=True, type=Path)
parser.add_argument("--out", required=True, type=Path)
args = parser.parse_args()
released = read(args.released)
changed = read(args.changed)

# Hold every released register to its name and fate
faults = []
for source, (fate, instance) in sorted(released.items()):
    if source not in changed:
        faults.append(f"{source} is gone")
    elif fate == "kept" and changed[source] != (fate, instance):
        faults.append(f"{source} was {fate} as {instance}, now {changed[source][0]} as {changed[source][1]}")
added = sorted(source for source, (fate, _) in changed.items()
               if fate == "kept" and (source not in released or released[source][0] != "kept"))

# Write the comparison
lines = [f"# Register records compared by eco/ecn_registers.py: {args.released} and {args.changed}",
         f"released kept {sum(1 for fate, _ in released.values() if fate == 'kept')}",
         f"changed kept {sum(1 for fate, _ in changed.values() if fate == 'kept')}",
         f"new {len(added)}"]
lines += [f"new {source} {changed[source][1]}" for source in added]
lines += [f"fault {fault}" for fault in faults]
args.out.write_text("\n".join(lines) + "\n")
print("\n".join(lines[1:]))
if faults:
    sys.exit(f"ecn_registers: FAIL, {len(faults)} released registers changed")
print(f"ecn_registers: every released register keeps its name, {len(added)} new")
