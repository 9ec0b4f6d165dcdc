#!/usr/bin/env python3
# Abstract with one pin moved along its edge
import argparse
import re
import sys
from decimal import Decimal, InvalidOperation

RECT = re.compile(r"^(\s*RECT\s+)((?:MASK\s+\S+\s+)?)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)(\s*;.*)$")


def number(value):
    text = format(value.normalize(), "f")
    return "0" if text in ("-0", "0.0") else text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("good", help="abstract to copy")
    parser.add_argument("bad", help="copy with the pin moved")
    parser.add_argument("--pin", default="s_axis_tdata[100]", help="signal pin to move")

    # Default to one M4 track of the kit (M4 PITCH 0.048 in the tech LEF). The edge pins sit ten tracks apart,
    # so a single track changes the pin's place but not the order along the edge.
    parser.add_argument("--by", default="0.048", help="distance along the edge in um, one routing track by default")
    args = parser.parse_args()
    try:
        by = Decimal(args.by)
    except InvalidOperation:
        by = None
    if by is None or not by.is_finite():
        sys.exit(f"--by {args.by} is not a number")

    print(f"reading {args.good}")
    try:
        with open(args.good) as handle:
            text = handle.read()
    except OSError as error:
        sys.exit(f"cannot read {args.good}: {error.strerror}")

    # Find the outline and the pin's block
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size:
        sys.exit(f"{args.good}: no SIZE")
    if re.search(r"^\s*ORIGIN\s+(?!0\s+0\s*;)", text, re.M):
        sys.exit(f"{args.good}: the macro has an ORIGIN other than 0 0, which this copy does not handle")
    width, height = Decimal(size.group(1)), Decimal(size.group(2))
    block = re.search(r"^\s*PIN\s+" + re.escape(args.pin) + r"\s*\n(.*?)^\s*END\s+" + re.escape(args.pin) + r"\s*$",
                      text, re.M | re.S)
    if not block:
        sys.exit(f"{args.good}: no PIN {args.pin}")
    body = block.group(1)
    if re.search(r"^\s*USE\s+(POWER|GROUND)\b", body, re.M):
        sys.exit(f"{args.pin} is a supply pin")
    if re.search(r"^\s*(VIA|POLYGON|PATH)\b", body, re.M):
        sys.exit(f"{args.pin} has shapes other than RECT, which this copy does not move")
    lines = body.splitlines(keepends=True)
    rects = [(index, RECT.match(line.rstrip("\n"))) for index, line in enumerate(lines) if line.lstrip().startswith("RECT")]
    if not rects or not all(found for _, found in rects):
        sys.exit(f"{args.pin} has no RECT or one this copy cannot read")

    # Tell the edge from the shapes' box against the outline
    values = [[Decimal(found.group(group)) for group in (3, 4, 5, 6)] for _, found in rects]
    box = (min(min(value[0], value[2]) for value in values), min(min(value[1], value[3]) for value in values),
           max(max(value[0], value[2]) for value in values), max(max(value[1], value[3]) for value in values))
    gaps = {"bottom": box[1], "right": width - box[2], "top": height - box[3], "left": box[0]}
    edge = min(gaps, key=gaps.get)
    if gaps[edge] != 0:
        sys.exit(f"{args.pin} touches no edge of the outline")
    along = (0, 2) if edge in ("bottom", "top") else (1, 3)
    limit = width if edge in ("bottom", "top") else height
    if box[along[0]] + by < 0 or box[along[1]] + by > limit:
        sys.exit(f"moving {args.pin} by {by} um takes it off the {edge} edge")

    # Shift each rectangle of the pin along the edge
    described = []
    for (index, found), value in zip(rects, values):
        moved = list(value)
        for position in along:
            moved[position] += by
        lines[index] = found.group(1) + found.group(2) + " ".join(number(coordinate) for coordinate in moved) \
            + found.group(7) + "\n"
        described.append(f"({', '.join(number(coordinate) for coordinate in value)}) to "
                         f"({', '.join(number(coordinate) for coordinate in moved)})")
    text = text[:block.start(1)] + "".join(lines) + text[block.end(1):]
    text = f"# written by tests/cases/make_moved_pin_lef.py from {args.good}, {args.pin} moved by {number(by)} um\n" + text

    with open(args.bad, "w") as handle:
        handle.write(text)
    print(f"moved {args.pin} on the {edge} edge by {number(by)} um along {'x' if along == (0, 2) else 'y'}: "
          + ", ".join(described))
    print(f"wrote {args.bad}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
