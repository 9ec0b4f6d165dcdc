#!/usr/bin/env python3
# Monitor keep-out picture on M8 and M9
import argparse
import math
import os
import re
import struct
import sys
import time
import xml.etree.ElementTree as ElementTree
import zlib

import klayout.db as db

LAYERS = ("M8", "V8", "M9")
DEFAULT_TOP = "xlat"
DEFAULT_AREA = (155.0, 55.0, 195.0, 95.0)

WHITE = (255, 255, 255)
M8_COLOUR = (60, 110, 220)
V8_COLOUR = (200, 0, 0)
M9_COLOUR = (235, 140, 0)
M9_HATCH = 6
TEXT_COLOUR = (0, 0, 0)
FRAME_COLOUR = (130, 130, 130)
BOX_COLOURS = ((0, 150, 0), (210, 0, 210), (0, 150, 150), (120, 70, 0), (90, 0, 160))

MARGIN = 8
PANEL_GAP = 14
TEXT_HEIGHT = 12
LINE_HEIGHT = 22
BOX_LINE = 2


def fail(message):
    print(f"ERROR: {message}", file=sys.stderr)
    sys.exit(1)


# Collect the colours of the picture
class Palette:
    def __init__(self):
        self.colours = []
        self.index = {}

    def __call__(self, colour):
        if colour not in self.index:
            if len(self.colours) == 256:
                fail("picture needs more than 256 colours")
            self.index[colour] = len(self.colours)
            self.colours.append(colour)
        return self.index[colour]


def parse_arguments():
    parser = argparse.ArgumentParser(
        description="Draw M8, V8 and M9 around the process-monitor keep-out for one or more layouts.")
    parser.add_argument("--layout", action="append", required=True, metavar="LABEL=GDS",
                        help="layout to draw, one panel each, left to right")
    parser.add_argument("--tech", required=True, metavar="LYT",
                        help="KLayout technology file of the kit, for the GDS layer numbers")
    parser.add_argument("--area", nargs=4, type=float, default=DEFAULT_AREA,
                        metavar=("X1", "Y1", "X2", "Y2"), help="area to show in um (default %(default)s)")
    parser.add_argument("--box", action="append", default=[], metavar="NAME=X1,Y1,X2,Y2",
                        help="box to outline, in um")
    parser.add_argument("--top", help=f"top cell (default {DEFAULT_TOP}, or the only top cell)")
    parser.add_argument("--width", type=int, default=900, help="picture width in pixels (default %(default)s)")
    parser.add_argument("-o", "--output", required=True, metavar="PNG")
    arguments = parser.parse_args()

    layouts = []
    for item in arguments.layout:
        label, separator, path = item.partition("=")
        if not separator or not label or not path:
            fail(f"--layout wants LABEL=GDS, got '{item}'")
        layouts.append((label, path))
    arguments.layout = layouts

    boxes = []
    for item in arguments.box:
        name, separator, numbers = item.partition("=")
        try:
            corners = [float(value) for value in numbers.split(",")]
        except ValueError:
            corners = []
        if not separator or not name or len(corners) != 4:
            fail(f"--box wants NAME=X1,Y1,X2,Y2 in um, got '{item}'")
        boxes.append((name, db.DBox(*corners)))
    if len(boxes) > len(BOX_COLOURS):
        fail(f"at most {len(BOX_COLOURS)} boxes can be outlined")
    arguments.box = boxes

    area = db.DBox(*arguments.area)
    if area.width() <= 0 or area.height() <= 0:
        fail(f"empty area {arguments.area}")
    arguments.area = area
    return arguments


# Read the GDS layer numbers from the technology file
def read_layer_numbers(tech_path):
    if not os.path.isfile(tech_path):
        fail(f"technology file {tech_path} not found")
    try:
        root = ElementTree.parse(tech_path).getroot()
    except ElementTree.ParseError as error:
        fail(f"cannot parse {tech_path}: {error}")

    # The kit keeps its names in the LEF/DEF reader map, while the GDS reader map is empty.
    entry = re.compile(r"'\s*([^':]+?)\s*:\s*(\d+)/(\d+)\s*'")
    numbers = {}
    for element in root.iter("layer-map"):
        for name, layer, datatype in entry.findall(element.text or ""):
            numbers.setdefault(name, (int(layer), int(datatype)))

    missing = [name for name in LAYERS if name not in numbers]
    if missing:
        fail(f"no GDS number for {', '.join(missing)} in the layer map of {tech_path}")
    for name in LAYERS:
        print(f"  {name} : {numbers[name][0]}/{numbers[name][1]}")
    return {name: numbers[name] for name in LAYERS}


# Load one layout with the drawn layers only
def load_layout(label, path, numbers, top_name, area):
    if not os.path.isfile(path):
        fail(f"layout '{label}': file {path} not found")
    start = time.time()
    options = db.LoadLayoutOptions()
    layer_map = db.LayerMap()
    for target, name in enumerate(LAYERS):
        layer_map.map(db.LayerInfo(*numbers[name], name), target)
    options.layer_map = layer_map
    options.create_other_layers = False
    options.text_enabled = False
    options.properties_enabled = False
    layout = db.Layout()
    try:
        layout.read(path, options)
    except RuntimeError as error:
        fail(f"layout '{label}': cannot read {path}: {error}")

    # Find the top cell
    tops = layout.top_cells()
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            fail(f"layout '{label}': no cell {top_name} in {path}")
    elif layout.cell(DEFAULT_TOP) is not None:
        top = layout.cell(DEFAULT_TOP)
    elif len(tops) == 1:
        top = tops[0]
    else:
        names = ", ".join(cell.name for cell in tops) or "none"
        fail(f"layout '{label}': no cell {DEFAULT_TOP} and not exactly one top cell in {path} (top cells: {names})")

    # Clip each layer to the area
    window = area.to_itype(layout.dbu)
    regions = {}
    for name in LAYERS:
        index = layout.find_layer(db.LayerInfo(*numbers[name]))
        if index is None or top.begin_shapes_rec(index).at_end():
            fail(f"layout '{label}': no {name} ({numbers[name][0]}/{numbers[name][1]}) shapes under {top.name} in {path}")
        region = db.Region(top.begin_shapes_rec_touching(index, window)) & db.Region(window)
        region.merge()
        regions[name] = region

    counts = ", ".join(f"{name} {regions[name].count()}" for name in LAYERS)
    print(f"read {label}: {path} ({os.path.getsize(path) / 1e6:.1f} MB, top {top.name}, "
          f"{time.time() - start:.1f} s), merged polygons in area: {counts}")
    if regions["M8"].is_empty():
        print(f"  warning: {label} has no M8 in the area")
    return layout.dbu, regions


# Rasterize a region into rows of booleans, bottom row first
def rasterize(region, origin, pixel, columns, rows, threshold):
    coverage = region.rasterize(origin, db.Vector(pixel, pixel), columns, rows)
    limit = threshold * pixel * pixel
    return [[value > limit for value in row] for row in coverage]


# Render text into rows of booleans, top row first
def text_mask(text, height):
    region = db.TextGenerator.default_generator().text(text.upper(), 0.001)
    bounds = region.bbox()
    pixel = math.ceil(bounds.height() / height)
    columns = math.ceil(bounds.width() / pixel)
    mask = rasterize(region, bounds.p1, pixel, columns, height, 0.3)
    return mask[::-1]


def paste_text(canvas, text, left, top, colour):
    mask = text_mask(text, TEXT_HEIGHT)
    for row_offset, row in enumerate(mask):
        line = canvas[top + row_offset]
        for column_offset, ink in enumerate(row):
            column = left + column_offset
            if ink and column < len(line):
                line[column] = colour
    return len(mask[0]) if mask else 0


# Draw one panel into the canvas
def draw_panel(canvas, palette, regions, dbu, area, boxes, pixel, columns, rows, left, top):
    window = area.to_itype(dbu)
    origin = window.p1
    m8 = rasterize(regions["M8"], origin, pixel, columns, rows, 0.5)
    m9 = rasterize(regions["M9"], origin, pixel, columns, rows, 0.5)

    # Any touched pixel shows a via, because a single V8 cut is smaller than a pixel.
    v8 = rasterize(regions["V8"], origin, pixel, columns, rows, 0.0)

    background = palette(WHITE)
    metal8 = palette(M8_COLOUR)
    via8 = palette(V8_COLOUR)
    metal9 = palette(M9_COLOUR)

    for row in range(rows):
        source = rows - 1 - row
        line = canvas[top + row]
        m8_row, v8_row, m9_row = m8[source], v8[source], m9[source]
        m9_below = m9[source - 1] if source > 0 else m9_row
        m9_above = m9[source + 1] if source + 1 < rows else m9_row
        for column in range(columns):
            colour = via8 if v8_row[column] else metal8 if m8_row[column] else background
            if m9_row[column]:
                inside = (m9_below[column] and m9_above[column]
                          and (column == 0 or m9_row[column - 1])
                          and (column == columns - 1 or m9_row[column + 1]))
                if not inside or (row + column) % M9_HATCH < 2:
                    colour = metal9
            line[left + column] = colour

    # Outline the boxes
    pixel_um = pixel * dbu
    for (name, box), box_colour in zip(boxes, BOX_COLOURS):
        colour = palette(box_colour)
        x1 = round((box.left - area.left) / pixel_um)
        x2 = round((box.right - area.left) / pixel_um) - 1
        y1 = rows - round((box.top - area.bottom) / pixel_um)
        y2 = rows - 1 - round((box.bottom - area.bottom) / pixel_um)
        for row in range(max(y1, 0), min(y2, rows - 1) + 1):
            for column in range(max(x1, 0), min(x2, columns - 1) + 1):
                if (row - y1 < BOX_LINE or y2 - row < BOX_LINE
                        or column - x1 < BOX_LINE or x2 - column < BOX_LINE):
                    canvas[top + row][left + column] = colour

    # Frame the panel
    frame = palette(FRAME_COLOUR)
    for column in range(left - 1, left + columns + 1):
        canvas[top - 1][column] = frame
        canvas[top + rows][column] = frame
    for row in range(top - 1, top + rows + 1):
        canvas[row][left - 1] = frame
        canvas[row][left + columns] = frame


def legend_items(boxes):
    items = [(M8_COLOUR, "M8", False), (V8_COLOUR, "V8", False), (M9_COLOUR, "M9", True)]
    items += [(colour, name, False) for (name, box), colour in zip(boxes, BOX_COLOURS)]
    return items


# Draw a legend swatch, hatched like M9 if asked
def paste_swatch(canvas, colour, hatched, left, top, width, height):
    for row in range(top, top + height):
        for column in range(left, left + width):
            edge = row in (top, top + height - 1) or column in (left, left + width - 1)
            if not hatched or edge or (row + column) % M9_HATCH < 2:
                canvas[row][column] = colour


# Write an 8-bit palette PNG
def write_png(path, canvas, colours):
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    height = len(canvas)
    width = len(canvas[0])
    raw = b"".join(b"\x00" + bytes(line) for line in canvas)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        handle.write(chunk(b"PLTE", b"".join(bytes(colour) for colour in colours)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    arguments = parse_arguments()
    area = arguments.area

    # Read the layer numbers
    print(f"reading layer map from {arguments.tech}")
    numbers = read_layer_numbers(arguments.tech)

    # Read the layouts
    panels = []
    for label, path in arguments.layout:
        dbu, regions = load_layout(label, path, numbers, arguments.top, area)
        for name, box in arguments.box:
            inside = (regions["M8"] & db.Region(box.to_itype(dbu))).area() * dbu * dbu
            print(f"  {label}: M8 inside {name} {inside:.2f} um2")
        panels.append((label, dbu, regions))

    # Size the panels
    count = len(panels)
    dbu = panels[0][1]
    if any(panel[1] != dbu for panel in panels):
        fail("the layouts have different database units")
    target = (arguments.width - 2 * MARGIN - (count - 1) * PANEL_GAP) / count
    window = area.to_itype(dbu)
    pixel = max(1, math.ceil(window.width() / target))
    columns = math.ceil(window.width() / pixel)
    rows = math.ceil(window.height() / pixel)

    # Lay out the legend lines
    legend = [f"AREA {area.left:g},{area.bottom:g} TO {area.right:g},{area.top:g} UM, "
              f"{pixel * dbu * 1000:g} NM A PIXEL"]
    legend_lines = [[]]
    width = 2 * MARGIN + count * columns + (count - 1) * PANEL_GAP
    used = MARGIN
    for colour, name, hatched in legend_items(arguments.box):
        needed = 2 * TEXT_HEIGHT + len(name) * TEXT_HEIGHT + TEXT_HEIGHT
        if used + needed > width - MARGIN and legend_lines[-1]:
            legend_lines.append([])
            used = MARGIN
        legend_lines[-1].append((colour, name, hatched))
        used += needed

    title_top = MARGIN
    panel_top = title_top + LINE_HEIGHT
    legend_top = panel_top + rows + MARGIN + 2
    height = legend_top + (len(legend_lines) + len(legend)) * LINE_HEIGHT + MARGIN

    palette = Palette()
    background = palette(WHITE)
    canvas = [bytearray([background]) * width for _ in range(height)]

    # Draw the panels and their titles
    for number, (label, panel_dbu, regions) in enumerate(panels):
        left = MARGIN + number * (columns + PANEL_GAP)
        paste_text(canvas, label, left, title_top + 2, palette(TEXT_COLOUR))
        draw_panel(canvas, palette, regions, panel_dbu, area, arguments.box,
                   pixel, columns, rows, left, panel_top)

    # Draw the legend
    top = legend_top
    for line in legend_lines:
        left = MARGIN
        for colour, name, hatched in line:
            paste_swatch(canvas, palette(colour), hatched, left, top, 2 * TEXT_HEIGHT, TEXT_HEIGHT)
            left += 2 * TEXT_HEIGHT + TEXT_HEIGHT // 2
            left += paste_text(canvas, name, left, top, palette(TEXT_COLOUR)) + TEXT_HEIGHT
        top += LINE_HEIGHT
    for text in legend:
        paste_text(canvas, text, MARGIN, top, palette(TEXT_COLOUR))
        top += LINE_HEIGHT

    # Write the picture
    output_directory = os.path.dirname(os.path.abspath(arguments.output))
    os.makedirs(output_directory, exist_ok=True)
    write_png(arguments.output, canvas, palette.colours)
    print(f"wrote {arguments.output}: {width} x {height} pixels, {len(palette.colours)} colours, "
          f"{os.path.getsize(arguments.output) / 1000:.1f} kB")
    return 0


if __name__ == "__main__":
    sys.exit(main())
