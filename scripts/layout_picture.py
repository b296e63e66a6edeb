#!/usr/bin/env python3
import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

# Dump units in drawing order, with legend text and colour.
UNITS = {
    "physical": ("taps and fill", "#c8c8c8"),
    "loader": ("loader", "#1f77b4"),
    "exchange": ("exchange", "#ff7f0e"),
    "cache": ("cache", "#2ca02c"),
    "multiplier": ("multipliers", "#d62728"),
    "butterfly": ("butterfly adders", "#8c564b"),
    "twiddle": ("twiddle fetch", "#9467bd"),
    "pilot": ("pilot extractor", "#17becf"),
    "equalizer": ("equalizer", "#e377c2"),
    "sequencer": ("sequencer", "#bcbd22"),
    "registers": ("AXI registers", "#0b2a7a"),
    "clocking": ("clocks and resets", "#ffd400"),
    "repair": ("repair buffers", "#000000"),
    "other": ("no unit found", "#ff00ff"),
}

MARKER_COLOUR = "#ff0000"
MARKER_SIZE = 3.0  # um; a marker is drawn at least this wide, to show at the picture's scale
MACRO_FILL = "#dcdcdc"
MACRO_FRAME = "#606060"
TEXT_COLOUR = "#202020"
OUTLINE_COLOUR = "#000000"
DIE_FILL = "#f7f7f7"

WIDTH = 1200
DBU = 0.001


def fail(message):
    sys.exit(f"layout_picture: {message}")


def number(text, path, line_number):
    try:
        return float(text)
    except ValueError:
        fail(f"{path}:{line_number}: not a number: {text}")


def read_dump(path):
    try:
        with open(path) as dump:
            lines = dump.read().splitlines()
    except OSError as error:
        fail(f"{path}: {error.strerror}")

    design = None
    boxes = {}
    macros = []
    cells = {unit: [] for unit in UNITS}
    for line_number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields:
            continue
        kind = fields[0]
        if kind == "design" and len(fields) == 2:
            design = fields[1]
            continue
        if kind in ("die", "core") and len(fields) == 5:
            boxes[kind] = [number(field, path, line_number) for field in fields[1:]]
            continue
        if kind == "macro" and len(fields) == 7:
            box = [number(field, path, line_number) for field in fields[1:5]]
            macros.append((box, fields[5]))
            continue
        if kind == "cell" and len(fields) == 6:
            if fields[5] not in UNITS:
                fail(f"{path}:{line_number}: unknown unit {fields[5]}")
            cells[fields[5]].append([number(field, path, line_number) for field in fields[1:5]])
            continue
        fail(f"{path}:{line_number}: can't parse: {line}")

    if design is None:
        fail(f"{path}: no design line")
    for kind in ("die", "core"):
        if kind not in boxes:
            fail(f"{path}: no {kind} box")
    return design, boxes["die"], boxes["core"], macros, cells


MARKER_BOX = re.compile(r"bbox = \(\s*(\S+),\s*(\S+)\s*\) - \(\s*(\S+),\s*(\S+)\s*\) on Layer (\S+)")


def read_markers(path):
    """Boxes of the detailed router's violation report (detailed_route -output_drc)."""
    try:
        with open(path) as report:
            lines = report.read().splitlines()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    markers = []
    expected = 0
    for line_number, line in enumerate(lines, 1):
        text = line.strip()
        if text.startswith("violation type:"):
            expected += 1
        elif text.startswith("bbox"):
            found = MARKER_BOX.fullmatch(text)
            if not found:
                fail(f"{path}:{line_number}: can't parse: {text}")
            markers.append([number(field, path, line_number) for field in found.groups()[:4]])
    if len(markers) != expected:
        fail(f"{path}: {expected} violations but {len(markers)} boxes")
    return markers


def to_box(box):
    left, bottom, right, top = box
    return db.DBox(left, bottom, right, top)


def text_region(text, x, y, height, centred=False):
    generator = db.TextGenerator.default_generator()
    region = generator.text(text, DBU, height / generator.dheight())
    if centred:
        centre = region.bbox().center()
        region.move(-centre.x, -centre.y)
    return region.moved(round(x / DBU), round(y / DBU))


def main():
    parser = argparse.ArgumentParser(description="Draw a placed database dump as a PNG.")
    parser.add_argument("dump", help="dump written by flow/picture.tcl")
    parser.add_argument("png", help="picture to write")
    parser.add_argument("--markers", help="detailed router's violation report, drawn in red")
    args = parser.parse_args()

    design, die, core, macros, cells = read_dump(args.dump)
    markers = read_markers(args.markers) if args.markers else None

    layout = db.Layout()
    layout.dbu = DBU
    top = layout.create_cell(design)
    layers = []

    def new_layer(fill, frame, stipple=0, frame_width=1):
        index = layout.layer(len(layers) + 1, 0)
        properties = lay.LayerPropertiesNode()
        properties.source_layer = len(layers) + 1
        properties.source_datatype = 0
        properties.fill_color = int(fill[1:], 16)
        properties.frame_color = int(frame[1:], 16)
        properties.dither_pattern = stipple
        properties.width = frame_width
        layers.append(properties)
        return top.shapes(index)

    # Layers are made top down. The view draws the last layer of its list on top,
    # so each goes in at the head of the list.
    text_shapes = new_layer(TEXT_COLOUR, TEXT_COLOUR)
    marker_shapes = new_layer(MARKER_COLOUR, MARKER_COLOUR)
    core_shapes = new_layer(OUTLINE_COLOUR, OUTLINE_COLOUR, stipple=1, frame_width=2)
    macro_shapes = new_layer(MACRO_FILL, MACRO_FRAME, frame_width=2)
    unit_shapes = {}
    for unit in reversed(list(UNITS)):
        colour = UNITS[unit][1]
        unit_shapes[unit] = new_layer(colour, colour)
    die_shapes = new_layer(DIE_FILL, "#a0a0a0")

    # LAYOUT
    die_box = to_box(die)
    die_shapes.insert(die_box)
    core_shapes.insert(db.DPath([db.DPoint(core[0], core[1]), db.DPoint(core[2], core[1]),
                                 db.DPoint(core[2], core[3]), db.DPoint(core[0], core[3]),
                                 db.DPoint(core[0], core[1])], 0.0))
    for unit, boxes in cells.items():
        shapes = unit_shapes[unit]
        for box in boxes:
            shapes.insert(to_box(box))

    for box in markers or []:
        centre_x = (box[0] + box[2]) / 2
        centre_y = (box[1] + box[3]) / 2
        half_width = max(box[2] - box[0], MARKER_SIZE) / 2
        half_height = max(box[3] - box[1], MARKER_SIZE) / 2
        marker_shapes.insert(db.DBox(centre_x - half_width, centre_y - half_height,
                                     centre_x + half_width, centre_y + half_height))

    # Labels scale with the narrowest macro, so they fit across it.
    label_height = min((min(box[2] - box[0], box[3] - box[1]) for box, _ in macros), default=10.0) * 0.45
    for box, label in macros:
        macro_shapes.insert(to_box(box))
        text_shapes.insert(text_region(label, (box[0] + box[2]) / 2, (box[1] + box[3]) / 2,
                                       label_height, centred=True))

    # LEGEND
    die_width = die_box.width()
    die_height = die_box.height()
    margin = die_width * 0.02
    entries = [(unit, len(boxes)) for unit, boxes in cells.items() if boxes]
    row = die_height / max(15, len(entries) + 2)
    swatch = row * 0.6
    text_height = row * 0.45
    left = die_box.right + margin
    y = die_box.top - row
    text_shapes.insert(text_region(f"{design} {die_width:.1f} x {die_height:.1f} um",
                                   left, y, text_height))
    y -= row
    for unit, count in entries:
        unit_shapes[unit].insert(db.DBox(left, y, left + swatch, y + swatch))
        text_shapes.insert(text_region(f"{UNITS[unit][0]}  {count:,}", left + swatch * 1.5,
                                       y + (swatch - text_height) / 2, text_height))
        y -= row
    macro_shapes.insert(db.DBox(left, y, left + swatch, y + swatch))
    text_shapes.insert(text_region(f"SRAM  {len(macros)}", left + swatch * 1.5,
                                   y + (swatch - text_height) / 2, text_height))
    if markers is not None:
        y -= row
        marker_shapes.insert(db.DBox(left, y, left + swatch, y + swatch))
        text_shapes.insert(text_region(f"route violations  {len(markers):,}", left + swatch * 1.5,
                                       y + (swatch - text_height) / 2, text_height))

    # PICTURE
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(layout, False)
    view.active_cellview().cell = top
    view.clear_layers()
    for properties in layers:
        view.insert_layer(view.begin_layers(), properties)
    view.max_hier()

    extent = top.dbbox().enlarged(margin, margin)
    height = round(WIDTH * extent.height() / extent.width())
    directory = os.path.dirname(args.png)
    if directory:
        os.makedirs(directory, exist_ok=True)
    view.save_image_with_options(args.png, WIDTH, height, 1, 2, 0, extent, False)
    if not os.path.isfile(args.png):
        fail(f"{args.png} was not written")
    print(f"{args.png}: {WIDTH} x {height} pixels, {len(macros)} macros, "
          f"{sum(len(boxes) for boxes in cells.values())} cells")


if __name__ == "__main__":
    main()
