#!/usr/bin/env python3
# Bad timing view for the hand-off check
import argparse
import re
import sys


def pin_span(text, name):
    """Start and end of the pin group of the named pin, its closing brace included."""
    match = re.search(r'^\s*pin\s*\(\s*"?' + re.escape(name) + r'"?\s*\)\s*\{', text, re.M)
    if not match:
        sys.exit(f"no pin {name} in the view")
    depth = 0
    for position in range(match.end() - 1, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return match.start(), position + 1
    sys.exit(f"the pin group of {name} does not close")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("good")
    parser.add_argument("bad")
    parser.add_argument("--drop", required=True, help="pin whose group is removed")
    parser.add_argument("--shift", required=True, action="append", help="input pin whose setup arc is moved")
    parser.add_argument("--by", type=float, required=True, action="append", help="shift in the view's time unit, one a pin")
    parser.add_argument("--lef", nargs=2, metavar=("GOOD", "BAD"), help="abstract to copy with an obstruction in the keep-out")
    args = parser.parse_args()

    print(f"reading {args.good}")
    with open(args.good) as handle:
        text = handle.read()

    # Take out the dropped pin's group
    start, end = pin_span(text, args.drop)
    text = text[:start] + text[end:]
    print(f"dropped pin {args.drop}")

    # Add each shift to every value of its pin's setup tables
    if len(args.shift) != len(args.by):
        sys.exit("give one --by for each --shift")
    for pin, by in zip(args.shift, args.by):
        start, end = pin_span(text, pin)
        group = text[start:end]
        setup = re.search(r"timing\s*\(\s*\)\s*\{[^{}]*timing_type\s*:\s*setup_rising\s*;.*?\n      \}", group, re.S)
        if not setup:
            sys.exit(f"no setup_rising arc on {pin}")

        def shifted(values):
            numbers = re.sub(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?", lambda number: f"{float(number.group()) + by:g}", values.group(2))
            return values.group(1) + numbers + values.group(3)

        arc, count = re.subn(r'(values\s*\()([^;]*)(\)\s*;)', shifted, setup.group())
        if not count:
            sys.exit(f"the setup arc of {pin} has no values")
        text = text[:start] + group[:setup.start()] + arc + group[setup.end():] + text[end:]
        print(f"shifted {count} setup tables of {pin} by {by:g}")

    with open(args.bad, "w") as handle:
        handle.write(text)
    print(f"wrote {args.bad}")

    # Close the monitor's keep-out on M5 in a copy of the abstract
    if args.lef:
        good, bad = args.lef
        print(f"reading {good}")
        with open(good) as handle:
            text = handle.read()
        text, count = re.subn(r"^  OBS\s*$", "  OBS\n    LAYER M5 ;\n      RECT 170 70 180 80 ;", text, count=1, flags=re.M)
        if not count:
            sys.exit(f"{good}: no OBS section")
        with open(bad, "w") as handle:
            handle.write(text)
        print(f"wrote {bad}, M5 obstruction from (170, 70) to (180, 80)")


if __name__ == "__main__":
    main()
