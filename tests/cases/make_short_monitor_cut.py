#!/usr/bin/env python3
# Cut that stops short of the monitor's clear area
import argparse
import re
import sys
from pathlib import Path

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds", help="layout with the M8 opening")
    parser.add_argument("out", help="copy with the cut ends moved inwards")
    parser.add_argument("--tech", required=True, help="the kit's KLayout technology, for the GDS layers")
    parser.add_argument("--footprint", required=True, help="x1,y1,x2,y2 of the bump footprint in um")
    parser.add_argument("--by", type=float, required=True, help="how far each cut end moves inwards, um")
    arguments = parser.parse_args()

    # Find M8 in the kit's layer map
    text = Path(arguments.tech).read_text()
    found = re.search(r"'M8\s*:\s*(\d+)/(\d+)'", text)
    if not found:
        print(f"make_short_monitor_cut: no M8 in {arguments.tech}")
        return 1
    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.top_cells()[0]
    metal = layout.find_layer(int(found.group(1)), int(found.group(2)))
    x1, y1, x2, y2 = (round(float(value) / layout.dbu) for value in arguments.footprint.split(","))
    step = round(arguments.by / layout.dbu)

    # Lengthen each strap segment that ends at the footprint's side
    window = db.Box(x1 - step, y1, x2 + step, y2)
    segments = db.Region(top.begin_shapes_rec_touching(metal, window)).merged() & db.Region(window)
    added = 0
    for segment in segments.each():
        box = segment.bbox()
        if box.right == x1:
            top.shapes(metal).insert(db.Box(x1, box.bottom, x1 + step, box.top))
            added += 1
        if box.left == x2:
            top.shapes(metal).insert(db.Box(x2 - step, box.bottom, x2, box.top))
            added += 1
    if not added:
        print(f"make_short_monitor_cut: no cut end found at the footprint's sides in {arguments.gds}")
        return 1
    layout.write(arguments.out)
    print(f"make_short_monitor_cut: {added} cut ends moved {arguments.by} um inwards, written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
