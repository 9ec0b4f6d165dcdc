#!/usr/bin/env python3
# SLVT share check
import re
import sys
from collections import Counter

LIMIT_PCT = 25.0
CELL = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*_ASAP7_75t_(L|R|SL))\s+\S+\s*\(", re.M)
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: check_slvt.py NETLIST")
    netlist = sys.argv[1]

    # Read the netlist
    print(f"reading {netlist}")
    try:
        with open(netlist) as handle:
            text = handle.read()
    except OSError as error:
        print(f"FAIL  slvt_share             cannot read the netlist: {error.strerror}")
        return 1

    # Count the standard cells by flavour
    flavours = Counter(flavour for master, flavour in CELL.findall(text) if not PHYSICAL.match(master))
    cells = sum(flavours.values())
    if not cells:
        print(f"FAIL  slvt_share             no ASAP7 standard cell found in {netlist}")
        return 1

    # Judge the share
    share = 100.0 * flavours["SL"] / cells
    detail = (f"{share:.1f}% SLVT (under {LIMIT_PCT:g}% wanted): {flavours['SL']} SLVT, {flavours['R']} RVT, "
              f"{flavours['L']} LVT of {cells} cells")
    if share < LIMIT_PCT:
        print(f"PASS  slvt_share             {detail}")
        return 0
    print(f"FAIL  slvt_share             {detail}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
