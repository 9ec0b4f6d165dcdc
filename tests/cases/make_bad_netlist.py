#!/usr/bin/env python3
# Bad netlist case
import re
import sys

# A two-input NAND of any flavour, with its three pins
NAND = re.compile(r"^(\s*)NAND2x1(_ASAP7_75t_\w+)(\s+\S+\s*\((?:[^;]*?)\);)", re.M | re.S)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: make_bad_netlist.py GOOD_NETLIST BAD_NETLIST")
    good, bad = sys.argv[1:]
    print(f"reading {good}")
    with open(good) as handle:
        text = handle.read()

    # Turn the first NAND that no scan port drives into a NOR
    # The check holds scan_en and scan_mode at 0, under which a gate on them may change nothing.
    for match in NAND.finditer(text):
        if "scan_" in match.group(3):
            continue
        name = match.group(3).split()[0]
        text = text[:match.start()] + f"{match.group(1)}NOR2x1{match.group(2)}{match.group(3)}" + text[match.end():]
        break
    else:
        sys.exit(f"{good}: no NAND2x1 cell to change")

    with open(bad, "w") as handle:
        handle.write(text)
    print(f"changed {name} from NAND2x1 to NOR2x1")
    print(f"wrote {bad}")


if __name__ == "__main__":
    main()
