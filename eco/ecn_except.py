#!/usr/bin/env python3
# Frozen exceptions of the ECN configuration against the ECO's own list
import argparse
import re
import sys
import tomllib
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--config", required=True, type=Path)
parser.add_argument("--cells", required=True, type=Path, help="the ECO's list of added and removed cells")
parser.add_argument("--registers", required=True, type=Path, help="the register comparison")
args = parser.parse_args()

# Read the listed exceptions
listed = set(tomllib.loads(args.config.read_text()).get("frozen", {}).get("except", []))

# Take the removed cells and the new flops, named as the sign-off command prints them
expected = set()
for line in args.cells.read_text().splitlines():
    fields = line.split()
    if fields and fields[0] == "removed":
        expected.add(fields[1].replace("\\[", "[").replace("\\]", "]"))
for line in args.registers.read_text().splitlines():
    fields = line.split()
    if len(fields) == 3 and fields[0] == "new":
        expected.add(fields[2])
if not expected:
    sys.exit("ecn_except: FAIL, the ECO lists no change")

# Compare both ways
missing = sorted(expected - listed)
extra = sorted(listed - expected)
for name in missing:
    print(f"ecn_except: {name} changed but is not listed")
for name in extra:
    print(f"ecn_except: {name} is listed but did not change")
if missing or extra:
    sys.exit(f"ecn_except: FAIL, {len(missing)} unlisted and {len(extra)} stale names in {args.config}")
print(f"ecn_except: PASS, the {len(listed)} names listed are the ECO's {len(expected)} changes")
