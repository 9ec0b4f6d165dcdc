#!/usr/bin/env python3
# Check of the monitor's opening in M8
import argparse
import hashlib
import re
import sys
from pathlib import Path

import klayout.db as db

from check_handoff import Verdicts

SIGNAL_LAYERS = ("M1", "M2", "M3", "M4", "M5", "M6", "M7")


def box_argument(text):
    values = [float(value) for value in text.split(",")]
    if len(values) != 4 or values[0] >= values[2] or values[1] >= values[3]:
        raise argparse.ArgumentTypeError(f"{text} is no box x1,y1,x2,y2")
    return tuple(values)


def layer_box_argument(text):
    layer, _, box = text.partition("=")
    if not layer or not box:
        raise argparse.ArgumentTypeError(f"{text} is no LAYER=x1,y1,x2,y2")
    return layer, box_argument(box)


def box_text(box):
    return "({:.3f}, {:.3f}) to ({:.3f}, {:.3f}) um".format(*box)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def read_layer_map(tech):
    """GDS layer and datatypes of each drawn layer, from the kit's KLayout technology."""
    text = Path(tech).read_text()
    maps = [found for found in re.findall(r"<layer-map>layer_map\((.*?)\)</layer-map>", text, re.S) if found.strip()]
    if len(maps) != 1:
        raise ValueError(f"{tech}: {len(maps)} layer maps where one was expected")
    layers = {}
    for name, layer, datatype in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", maps[0]):
        base, _, purpose = name.partition(".")
        if purpose in ("", "PIN"):
            layers.setdefault(base, []).append((int(layer), int(datatype)))
    return layers


def read_gds_shapes(path, layer_map, names, area):
    """Merged shapes of each named layer that touch the area, through the whole hierarchy."""
    layout = db.Layout()
    layout.read(str(path))
    tops = [cell for cell in layout.top_cells() if cell.name == "xlat"] or layout.top_cells()
    if len(tops) != 1:
        raise ValueError(f"{path}: {len(tops)} top cells and none named xlat")
    top = tops[0]
    window = db.Box(*(round(value / layout.dbu) for value in area))
    shapes = {}
    for name in names:
        if name not in layer_map:
            raise ValueError(f"{name} is not in the layer map")
        region = db.Region()
        for layer, datatype in layer_map.get(name, []):
            index = layout.find_layer(layer, datatype)
            if index is not None:
                region += db.Region(top.begin_shapes_rec_touching(index, window))
        shapes[name] = region.merged()
    return layout.dbu, shapes


def read_lef_obstructions(path):
    """Obstruction rectangles of the abstract by layer, in um."""
    text = Path(path).read_text()
    start = re.search(r"^\s*OBS\b", text, re.M)
    if not start:
        raise ValueError(f"{path}: no OBS section")
    end = re.search(r"^\s*END\b", text[start.end():], re.M)
    if not end:
        raise ValueError(f"{path}: OBS section without END")
    obstructions = {}
    layer = None
    for line in text[start.end():start.end() + end.start()].splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and layer and len(words) == 5:
            obstructions.setdefault(layer, []).append(tuple(float(value) for value in words[1:]))
        else:
            raise ValueError(f"{path}: unread line in OBS: {line.strip()}")
    return obstructions


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True, help="layout to judge")
    parser.add_argument("--lef", required=True, help="its abstract")
    parser.add_argument("--tech", required=True, help="the kit's KLayout technology, for the GDS layers")
    parser.add_argument("--keepout", type=box_argument, required=True)
    parser.add_argument("--footprint", type=box_argument, required=True)
    parser.add_argument("--clear", type=layer_box_argument, action="append", required=True,
                        help="LAYER=x1,y1,x2,y2: area left to the top on LAYER")
    parser.add_argument("--clearance", type=float, required=True, help="least distance of the block's metal from a clear area, um")
    parser.add_argument("--released-sums", required=True, help="sha256 list of the released files, written before the change")
    parser.add_argument("--released-dir", required=True, help="folder of the released files")
    arguments = parser.parse_args()
    verdicts = Verdicts()
    clear = dict(arguments.clear)

    # Measure the block's metal round each clear area
    print(f"check-monitor-window: {arguments.gds}", flush=True)
    shown = [min(box[index] for box in clear.values()) - 2 * arguments.clearance for index in (0, 1)] + \
        [max(box[index] for box in clear.values()) + 2 * arguments.clearance for index in (2, 3)]
    dbu, shapes = read_gds_shapes(arguments.gds, read_layer_map(arguments.tech), list(clear) + ["M9"], shown)
    for layer, box in clear.items():
        guarded = db.Region(db.Box(*(round(value / dbu) for value in box)).enlarged(round(arguments.clearance / dbu)))
        near = shapes[layer] & guarded
        where = ", ".join(box_text(tuple(value * dbu for value in (found.bbox().left, found.bbox().bottom, found.bbox().right, found.bbox().top)))
                          for found in list(near.each())[:3])
        verdicts.report(f"gds/{layer}", near.is_empty(),
                        f"block metal within {arguments.clearance:.3f} um of the clear area {box_text(box)}"
                        + (f": {near.count()} shapes, {where}" if not near.is_empty() else ": none"))
    over = shapes["M9"] & db.Region(db.Box(*(round(value / dbu) for value in arguments.footprint)))
    verdicts.report("gds/footprint", over.is_empty(),
                    f"block M9 over the bump footprint {box_text(arguments.footprint)}: "
                    + (f"{over.area() * dbu * dbu:.3f} um2" if not over.is_empty() else "none"))

    # Read the abstract's obstructions over the monitor's site
    print(f"check-monitor-window: {arguments.lef}", flush=True)
    obstructions = read_lef_obstructions(arguments.lef)
    for layer, box in clear.items():
        closed = [rect for rect in obstructions.get(layer, []) if overlaps(rect, box)]
        verdicts.report(f"lef/{layer}", not closed,
                        f"obstructions over the clear area {box_text(box)}: "
                        + (", ".join(box_text(rect) for rect in closed[:3]) if closed else "none"))
    closed = [rect for rect in obstructions.get("M9", []) if overlaps(rect, arguments.footprint)]
    verdicts.report("lef/footprint", not closed,
                    "M9 obstructions over the bump footprint: "
                    + (", ".join(box_text(rect) for rect in closed[:3]) if closed else "none"))
    closed = [layer for layer in SIGNAL_LAYERS
              if any(overlaps(rect, arguments.keepout) for rect in obstructions.get(layer, []))]
    verdicts.report("lef/keep-out", not closed,
                    f"obstructions in the keep-out {box_text(arguments.keepout)} on M1 to M7: "
                    + (", ".join(closed) if closed else "none"))

    # Compare the released files with their sums from before the change
    listed = Path(arguments.released_sums).read_text().split("\n")
    sums = [line.split() for line in listed if line.strip() and not line.startswith("#")]
    if not sums or any(len(entry) != 2 for entry in sums):
        raise ValueError(f"{arguments.released_sums}: no list of sha256 and file name")
    for expected, name in sums:
        path = Path(arguments.released_dir) / name
        actual = sha256(path) if path.is_file() else "missing"
        verdicts.report("released", actual == expected,
                        f"{path} {'unchanged' if actual == expected else 'changed: ' + actual[:16]}")
    return verdicts.finish()


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, RuntimeError) as error:
        print(f"FAIL  check-monitor-window could not run: {error}")
        sys.exit(1)
