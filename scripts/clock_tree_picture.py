#!/usr/bin/env python3
#------------------------------------------------------------------------------
# clock_tree_picture.py
# Picture of the clk tree coloured by arrival
#------------------------------------------------------------------------------

import argparse
import csv
import math
import os
import sys

import klayout.db as db
import klayout.lay as lay

COLUMNS = ["record", "name", "master", "kind", "depth", "x", "y", "driver", "driver_x", "driver_y",
           "arrival", "x_min", "y_min", "x_max", "y_max"]
KINDS = ["trunk", "tap", "pad", "inner", "leaf", "gate", "macro_buffer"]

DBU           = 0.001
PICTURE_WIDTH = 1400
BIN_STEP      = 0.1
LABEL_EVERY   = 2
FONT_SIZE     = 2
LEGEND_WIDTH  = 720.0
MARGIN        = 40.0
TITLE_HEIGHT  = 110.0

# Half size of each kind's mark in um, and its shape
MARKS = {
    "trunk":        (16.0, "square"),
    "tap":          (18.0, "circle"),
    "pad":          (9.0,  "square"),
    "inner":        (7.0,  "square"),
    "leaf":         (4.5,  "square"),
    "gate":         (10.0, "diamond"),
    "macro_buffer": (14.0, "triangle"),
}

OUTLINED = {"trunk", "tap", "gate", "macro_buffer"}

LABELS = {"trunk": "trunk buffer", "tap": "tap", "pad": "tap pad buffer", "inner": "inner tree buffer",
          "leaf": "leaf buffer", "gate": "clock gate", "macro_buffer": "SRAM clock buffer"}

# Wire width in um by the kind of the cell driven
WIRE_WIDTHS = {"trunk": 7.0, "tap": 7.0, "pad": 3.0}

# Colour scale from early (blue) to late (red)
SCALE = [(0.00, (0x30, 0x12, 0x8f)), (0.25, (0x1e, 0x7e, 0xd8)), (0.45, (0x1a, 0xbc, 0x9c)),
         (0.65, (0x9c, 0xcc, 0x2c)), (0.82, (0xf2, 0xa1, 0x1e)), (1.00, (0xc6, 0x1a, 0x1a))]


class BadInput(Exception):
    pass


def scale_colour(fraction):
    for (low, low_rgb), (high, high_rgb) in zip(SCALE, SCALE[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            rgb = [round(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb)]
            return (rgb[0] << 16) | (rgb[1] << 8) | rgb[2]
    return scale_colour(1.0)


def number(row, column, line):
    try:
        value = float(row[column])
    except ValueError:
        raise BadInput(f"line {line}: {column} is not a number: {row[column]!r}")
    if not math.isfinite(value):
        raise BadInput(f"line {line}: {column} is not finite")
    return value


# ---- Input ------------------------------------------------------------------

def read_tree(path):
    cells, srams, port, die = [], [], None, None
    with open(path, newline="") as handle:
        lines = [(index, text) for index, text in enumerate(handle, 1) if not text.startswith("#")]
    if not lines:
        raise BadInput("no header")
    header = next(csv.reader([lines[0][1]]))
    if header != COLUMNS:
        raise BadInput(f"line {lines[0][0]}: header is not {','.join(COLUMNS)}")
    for line, text in lines[1:]:
        if not text.strip():
            continue
        fields = next(csv.reader([text]))
        if len(fields) != len(COLUMNS):
            raise BadInput(f"line {line}: {len(fields)} fields, expected {len(COLUMNS)}")
        row = dict(zip(COLUMNS, fields))
        record = row["record"]
        if record == "cell":
            if row["kind"] not in KINDS:
                raise BadInput(f"line {line}: unknown kind {row['kind']!r}")
            cells.append({
                "name": row["name"], "kind": row["kind"], "driver": row["driver"],
                "x": number(row, "x", line), "y": number(row, "y", line),
                "driver_x": number(row, "driver_x", line), "driver_y": number(row, "driver_y", line),
                "arrival": number(row, "arrival", line),
            })
        elif record in ("sram", "die"):
            box = [number(row, column, line) for column in ("x_min", "y_min", "x_max", "y_max")]
            if box[2] <= box[0] or box[3] <= box[1]:
                raise BadInput(f"line {line}: empty box")
            if record == "sram":
                srams.append((row["name"], box))
            else:
                die = box
        elif record == "port":
            port = (row["name"], number(row, "x", line), number(row, "y", line))
        else:
            raise BadInput(f"line {line}: unknown record {record!r}")

    # The die and port rows come last, so a cut file misses them.
    if die is None:
        raise BadInput("no die row, the file is incomplete")
    if port is None:
        raise BadInput("no port row, the file is incomplete")
    if not srams:
        raise BadInput("no SRAM rows")
    counts = {kind: sum(cell["kind"] == kind for cell in cells) for kind in KINDS}
    for kind in ("tap", "macro_buffer"):
        if not counts[kind]:
            raise BadInput(f"no {kind} cells")
    names = {cell["name"] for cell in cells} | {port[0]}
    orphans = [cell["name"] for cell in cells if cell["driver"] not in names]
    if orphans:
        raise BadInput(f"{len(orphans)} cells have a driver that is not in the file, first {orphans[0]}")
    return cells, srams, port, die, counts


# ---- Drawing ----------------------------------------------------------------

def um(value):
    return round(value / DBU)


def mark_polygon(shape, x, y, half):
    if shape == "square":
        return db.Polygon(db.Box(um(x - half), um(y - half), um(x + half), um(y + half)))
    if shape == "circle":
        points = [(x + half * math.cos(step * math.pi / 8), y + half * math.sin(step * math.pi / 8))
                  for step in range(16)]
    elif shape == "diamond":
        points = [(x, y - half * 1.3), (x + half * 1.3, y), (x, y + half * 1.3), (x - half * 1.3, y)]
    else:
        points = [(x - half, y - half * 0.8), (x + half, y - half * 0.8), (x, y + half * 1.1)]
    return db.Polygon([db.Point(um(px), um(py)) for px, py in points])


ANCHORS = {"left": db.Text.HAlignLeft, "centre": db.Text.HAlignCenter, "right": db.Text.HAlignRight}


def write_text(shapes, text, x, y, anchor="left"):
    label = db.Text(text, um(x), um(y))
    label.halign = ANCHORS[anchor]
    label.valign = db.Text.VAlignCenter
    shapes.insert(label)


def draw(cells, srams, port, die, counts, title, png):
    layout = db.Layout()
    layout.dbu = DBU
    top = layout.create_cell("clock_tree")
    styles = []

    def layer(name, fill, frame, width=1, pattern=0):
        index = layout.layer(len(styles) + 1, 0, name)
        styles.append((len(styles) + 1, name, fill, frame, width, pattern))
        return top.shapes(index)

    # The scale starts and ends on a labelled tick.
    tick = BIN_STEP * LABEL_EVERY
    low = math.floor(min(cell["arrival"] for cell in cells) / tick) * tick
    high = math.ceil(max(cell["arrival"] for cell in cells) / tick) * tick
    bins = max(1, round((high - low) / BIN_STEP))

    # Layers are listed from the bottom of the drawing up.
    die_shapes    = layer("die", 0xffffff, 0x202020, width=2, pattern=1)
    sram_shapes   = layer("sram", 0xd8d8d8, 0x8a8a8a)
    tree_wires    = layer("tree wires", 0xb4b4b4, 0xb4b4b4)
    pad_wires     = layer("pad wires", 0x505050, 0x505050)
    trunk_wires   = layer("trunk wires", 0x101010, 0x101010)
    key_shapes    = layer("key", 0xa0a0a0, 0xa0a0a0)
    bin_shapes    = [layer(f"arrival {low + index * BIN_STEP:.1f} ns", scale_colour((index + 0.5) / bins),
                           scale_colour((index + 0.5) / bins)) for index in range(bins)]
    outline       = layer("outline", 0x000000, 0x000000, pattern=1)
    text_shapes   = layer("labels", 0x202020, 0x202020)
    port_shapes   = layer("port", 0x000000, 0x000000)

    # Die, SRAMs and port
    x0, y0, x1, y1 = die
    die_shapes.insert(db.Box(um(x0), um(y0), um(x1), um(y1)))
    for name, (bx0, by0, bx1, by1) in srams:
        sram_shapes.insert(db.Box(um(bx0), um(by0), um(bx1), um(by1)))
        write_text(text_shapes, name, (bx0 + bx1) / 2, (by0 + by1) / 2, "centre")
    name, px, py = port
    port_shapes.insert(mark_polygon("triangle", px, py - 30.0, 22.0))
    write_text(text_shapes, f"{name} pin", px + 30.0, py - 30.0)

    # Wires from each driver, then the cells over them, the trunk on top
    for cell in cells:
        if cell["driver_x"] == cell["x"] and cell["driver_y"] == cell["y"]:
            continue
        width = WIRE_WIDTHS.get(cell["kind"], 0.8)
        target = {"trunk": trunk_wires, "tap": trunk_wires, "pad": pad_wires}.get(cell["kind"], tree_wires)
        start = db.Point(um(cell["driver_x"]), um(cell["driver_y"]))
        end = db.Point(um(cell["x"]), um(cell["y"]))
        target.insert(db.Path([start, end], um(width), um(width / 2), um(width / 2)))
    order = ["leaf", "inner", "gate", "pad", "macro_buffer", "tap", "trunk"]
    for cell in sorted(cells, key=lambda cell: order.index(cell["kind"])):
        index = min(bins - 1, max(0, int((cell["arrival"] - low) / BIN_STEP)))
        half, shape = MARKS[cell["kind"]]
        polygon = mark_polygon(shape, cell["x"], cell["y"], half)
        bin_shapes[index].insert(polygon)
        if cell["kind"] in OUTLINED:
            outline.insert(polygon)

    write_text(text_shapes, title, x0, y1 + TITLE_HEIGHT * 0.5)

    # Arrival scale, latest on top
    legend_x = x1 + MARGIN + 30.0
    row = 620.0 / bins
    write_text(text_shapes, "clk arrival, slow corner", legend_x, y1 - 10.0)
    bottom = y1 - 60.0 - row * bins
    for index in range(bins):
        y = bottom + row * index
        bin_shapes[index].insert(db.Box(um(legend_x), um(y), um(legend_x + 60.0), um(y + row)))
    for index in range(0, bins + 1, LABEL_EVERY):
        y = bottom + row * index
        key_shapes.insert(db.Box(um(legend_x + 60.0), um(y - 0.8), um(legend_x + 75.0), um(y + 0.8)))
        write_text(text_shapes, f"{low + index * BIN_STEP:.1f} ns", legend_x + 85.0, y)

    # Kinds, with the number of each
    y = bottom - 70.0
    for kind in KINDS:
        half, shape = MARKS[kind]
        polygon = mark_polygon(shape, legend_x + 30.0, y, half)
        key_shapes.insert(polygon)
        if kind in OUTLINED:
            outline.insert(polygon)
        write_text(text_shapes, f"{LABELS[kind]} ({counts[kind]})", legend_x + 85.0, y)
        y -= 46.0
    for shapes, width, label in [(trunk_wires, WIRE_WIDTHS["trunk"], "trunk wire"),
                                 (pad_wires, WIRE_WIDTHS["pad"], "tap and pad wire"),
                                 (tree_wires, 0.8, "tree wire")]:
        shapes.insert(db.Path([db.Point(um(legend_x), um(y)), db.Point(um(legend_x + 60.0), um(y))], um(width)))
        write_text(text_shapes, label, legend_x + 85.0, y)
        y -= 46.0
    write_text(text_shapes, "Registers and the ms_clk", legend_x, y - 20.0)
    write_text(text_shapes, "tree are not drawn.", legend_x, y - 60.0)

    # Render
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("grid-show-ruler", "false")
    view.set_config("text-color", "#202020")
    view.set_config("default-font-size", str(FONT_SIZE))
    index = view.create_layout(False)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell_name = "clock_tree"
    view.clear_layers()
    for source, name, fill, frame, width, pattern in styles:
        properties = lay.LayerProperties()
        properties.source = f"{source}/0@1"
        properties.name = name
        properties.fill_color = fill
        properties.frame_color = frame
        properties.width = width
        properties.dither_pattern = pattern
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    area = db.DBox(x0 - MARGIN, y0 - MARGIN - 60.0, x1 + MARGIN + LEGEND_WIDTH, y1 + TITLE_HEIGHT)
    height = round(PICTURE_WIDTH * area.height() / area.width())
    view.save_image_with_options(png, PICTURE_WIDTH, height, 0, 2, 0, area, False)
    if not os.path.exists(png) or os.path.getsize(png) == 0:
        raise BadInput(f"no picture was written to {png}")
    return height


def main():
    parser = argparse.ArgumentParser(description="Draw the clk tree from its CSV dump.")
    parser.add_argument("csv", nargs="?", default=os.environ.get("TREE_CSV"))
    parser.add_argument("png", nargs="?", default=os.environ.get("TREE_PNG"))
    parser.add_argument("--title", default=os.environ.get("TREE_TITLE", "partition_engine, clk tree"))
    arguments = parser.parse_args()
    if not arguments.csv or not arguments.png:
        parser.error("the CSV and PNG paths are required")
    try:
        if os.path.exists(arguments.png):
            os.remove(arguments.png)
        cells, srams, port, die, counts = read_tree(arguments.csv)
        height = draw(cells, srams, port, die, counts, arguments.title, arguments.png)
    except (BadInput, OSError) as problem:
        print(f"clock tree picture failed: {problem}", file=sys.stderr)
        return 1
    print(f"{len(cells)} clock cells, {len(srams)} SRAMs, {PICTURE_WIDTH}x{height} px: {arguments.png}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
