#!/usr/bin/env python3
# Bad placement case
import re
import sys
from collections import Counter

MACRO_MASTER = re.compile(r"^(fakeram|fakeregfile)")
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")


def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;\n(.*?)^END {name}", text, re.S | re.M)
    if not match:
        sys.exit(f"no {name} section")
    return match


def set_placement(statement, x=None, y=None, orientation=None):
    placement = PLACEMENT.search(statement)
    old_x, old_y = int(placement.group(2)), int(placement.group(3))
    new = f"+ {placement.group(1)} ( {old_x if x is None else x} {old_y if y is None else y} ) " \
          f"{orientation or placement.group(4)}"
    return statement[:placement.start()] + new + statement[placement.end():]


def break_components(text, scale, die_east):
    found = section(text, "COMPONENTS")
    statements = found.group(1).split(";")
    macros = {}
    cell = None
    for index, statement in enumerate(statements):
        words = statement.split()
        if len(words) < 3 or words[0] != "-" or not PLACEMENT.search(statement):
            continue
        if MACRO_MASTER.match(words[2]):
            macros[words[1]] = index
        elif cell is None and PLACEMENT.search(statement).group(1) == "PLACED" \
                and not words[2].startswith(("TAPCELL", "FILL")):
            cell = index
    if len(macros) < 5 or cell is None:
        sys.exit("fewer than five macros or no placed cell")
    names = sorted(macros)
    done = []

    def position(name):
        placement = PLACEMENT.search(statements[macros[name]])
        return int(placement.group(2)), int(placement.group(3))

    # Turn the first macro to R180
    statements[macros[names[0]]] = set_placement(statements[macros[names[0]]], orientation="S")
    done.append(f"turned {names[0]} to R180")

    # Lift the second by 6 nm, off its pins' tracks
    x, y = position(names[1])
    statements[macros[names[1]]] = set_placement(statements[macros[names[1]]], y=y + 6)
    done.append(f"lifted {names[1]} by 6 nm")

    # Push the third against the die's east edge, past the core
    x, y = position(names[2])
    statements[macros[names[2]]] = set_placement(statements[macros[names[2]]], x=die_east - 10 * scale)
    done.append(f"pushed {names[2]} to 10 um from the die's east edge")

    # Lay the fifth on the fourth
    x, y = position(names[3])
    statements[macros[names[4]]] = set_placement(statements[macros[names[4]]], x=x + scale, y=y + scale)
    done.append(f"laid {names[4]} over {names[3]}")

    # Move one cell 1 nm off its site
    x, y = PLACEMENT.search(statements[cell]).group(2, 3)
    statements[cell] = set_placement(statements[cell], x=int(x) + 1)
    done.append(f"moved cell {statements[cell].split()[1]} 1 nm off its site")

    text = text[:found.start(1)] + ";".join(statements) + text[found.end(1):]
    return text, done, statements[cell].split()[1]


def break_grid(text):
    # Drop every M2 to M3 via of one VDD rail, so that the rail and its cells float
    found = section(text, "SPECIALNETS")
    body = found.group(1)
    ground = body.index("- VSS")
    lines = body[:ground].split("\n")
    via = re.compile(r"^\s*NEW M2 \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) VIA23")
    rows = Counter(int(match.group(2)) for match in map(via.match, lines) if match)
    if not rows:
        sys.exit("no M2 to M3 vias on VDD")
    row = sorted(rows)[len(rows) // 2]
    kept = [line for line in lines if not ((match := via.match(line)) and int(match.group(2)) == row)]
    text = text[:found.start(1)] + "\n".join(kept) + body[ground:] + text[found.end(1):]
    return text, f"cut {rows[row]} vias between M2 and M3 on the VDD rail at y = {row} nm"


def break_supply_pin(text, cell):
    # Tie one cell's VDD pin to a signal net
    found = section(text, "NETS")
    count = re.search(r"^NETS\s+(\d+)\s*;", text, re.M)
    added = f"    - bad_supply ( {cell} VDD ) + USE SIGNAL ;\n"
    text = text[:found.start(1)] + added + text[found.start(1):]
    text = text[:count.start(1)] + str(int(count.group(1)) + 1) + text[count.end(1):]
    return text, f"tied {cell}/VDD to the signal net bad_supply"


def break_scan_chain(text):
    # Take one scan input off its net, so that the chain stops there
    found = section(text, "NETS")
    body = found.group(1)
    pin = re.search(r"\( (\S+) SI \)", body[len(body) // 2:])
    if not pin:
        sys.exit("no scan input on any net")
    start = len(body) // 2 + pin.start()
    body = body[:start] + body[start + len(pin.group(0)):]
    text = text[:found.start(1)] + body + text[found.end(1):]
    return text, f"took {pin.group(1)}/SI off its net"


def break_constraints(sdc):
    done = []

    # Misspell one port of the APB inputs
    if "apb_penable" not in sdc:
        sys.exit("no apb_penable in the constraints")
    sdc = sdc.replace("{apb_psel apb_penable", "{apb_psel apb_enable", 1)
    done.append("misspelled apb_penable as apb_enable")

    # Drop the egress output delays
    lines = sdc.split("\n")
    kept = [line for line in lines if not re.match(r"\s*set_output_delay.*\$egress_outputs", line)]
    if len(kept) == len(lines):
        sys.exit("no output delay on the egress outputs")
    done.append(f"dropped {len(lines) - len(kept)} output delays of the egress outputs")
    return "\n".join(kept), done


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: make_bad_placement.py GOOD_DEF GOOD_SDC BAD_DEF BAD_SDC")
    good_def, good_sdc, bad_def, bad_sdc = sys.argv[1:]

    # Read the good layout and constraints
    print(f"reading {good_def} and {good_sdc}")
    with open(good_def) as handle:
        text = handle.read()
    with open(good_sdc) as handle:
        sdc = handle.read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
    die = re.search(r"DIEAREA\s*\(\s*-?\d+\s+-?\d+\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not (units and die):
        sys.exit(f"{good_def}: no UNITS or DIEAREA")
    scale = int(units.group(1))

    # Plant the faults
    text, done, cell = break_components(text, scale, int(die.group(1)))
    text, note = break_grid(text)
    done.append(note)
    text, note = break_supply_pin(text, cell)
    done.append(note)
    text, note = break_scan_chain(text)
    done.append(note)
    sdc, notes = break_constraints(sdc)
    done.extend(notes)

    # Write the bad copies
    with open(bad_def, "w") as handle:
        handle.write(text)
    with open(bad_sdc, "w") as handle:
        handle.write(sdc)
    for note in done:
        print(note)
    print(f"wrote {bad_def} and {bad_sdc}")


if __name__ == "__main__":
    main()
