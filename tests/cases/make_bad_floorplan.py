#!/usr/bin/env python3
# Bad floorplan case
import re
import sys

MACRO_MASTER = re.compile(r"^(fakeram|fakeregfile)")
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
KEEPOUT_CENTRE_UM = (175.0, 75.0)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: make_bad_floorplan.py GOOD_DEF BAD_DEF")
    good, bad = sys.argv[1:]

    # Read the good layout
    print(f"reading {good}")
    with open(good) as handle:
        text = handle.read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    section = re.search(r"^COMPONENTS\s+\d+\s*;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    if not (units and die and section):
        sys.exit(f"{good}: no UNITS, DIEAREA or COMPONENTS section")
    scale = int(units.group(1))
    x_origin, y_origin = int(die.group(1)), int(die.group(2))

    # Turn one macro and move one cell, statement by statement
    statements = section.group(1).split(";")
    rotated = moved = None
    for index, statement in enumerate(statements):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        name, master = words[1], words[2]
        placement = PLACEMENT.search(statement)
        if not placement:
            continue
        if rotated is None and MACRO_MASTER.match(master):
            statements[index] = statement[:placement.start(4)] + "S" + statement[placement.end(4):]
            rotated = name
        elif moved is None and placement.group(1) == "PLACED" and not MACRO_MASTER.match(master):
            x = x_origin + round(KEEPOUT_CENTRE_UM[0] * scale)
            y = y_origin + round(KEEPOUT_CENTRE_UM[1] * scale)
            statements[index] = statement[:placement.start(2)] + f"{x} {y}" + statement[placement.end(3):]
            moved = name
        if rotated and moved:
            break
    if not (rotated and moved):
        sys.exit(f"{good}: found no macro to rotate or no placed cell to move")

    # Write the bad copy
    body = ";".join(statements)
    text = text[:section.start(1)] + body + text[section.end(1):]
    with open(bad, "w") as handle:
        handle.write(text)
    print(f"rotated macro {rotated} to R180")
    print(f"moved cell {moved} to ({KEEPOUT_CENTRE_UM[0]}, {KEEPOUT_CENTRE_UM[1]}) um, inside the keep-out")
    print(f"wrote {bad}")


if __name__ == "__main__":
    main()
