#!/usr/bin/env python3
#------------------------------------------------------------------------------
# a1_picture.py
# Picture of a metal-only revision and its changed nets
#------------------------------------------------------------------------------

import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

import metal_layers
import spare_picture
from spare_picture import USED_COLOUR, BadInput, write_text

# Canvas in pixels, one pixel to 1000 database units
DBU              = 0.001
MARGIN           = 20.0
GAP              = 44.0
TITLE_HEIGHT     = 56.0
HEADING          = 30.0
LINE             = 24.0
OVERVIEW_WIDTH   = 760.0
CLOSE_UP_HEIGHT  = 470.0
RAIL_TOP         = 24.0
RAIL_PITCH       = 26.0
LEADER_GAP       = 8.0
LEADER_WIDTH     = 1.5
LEGEND_WIDTH     = 360.0
FONT_SIZE        = 2

# Rendered font at FONT_SIZE, measured on a test picture
CHARACTER_WIDTH  = 11.0
TEXT_HEIGHT      = 14.0

WINDOW_MARGIN    = 8.0
CLOSE_UP_MARGIN  = 3.0
THINNEST_WIRE    = 3.0
VIA_SIDE         = {"zoom": 5.0, "close-up": 9.0}

# Drawn widths in um, as in the technology LEF
WIRE_WIDTHS = {"Metal1": 0.16, "Metal2": 0.20, "Metal3": 0.20, "Metal4": 0.20, "Metal5": 0.20}
METAL_COLOURS = {"Metal1": 0x1f6fd1, "Metal2": 0x2e9e44, "Metal3": 0xe08a00, "Metal4": 0x8a4fc2,
                 "Metal5": 0x6b6b6b}
VIA_STYLES = {"Via1": (0x202020, 0x202020), "Via2": (0xffffff, 0x202020), "Via3": (0xb0b0b0, 0x202020),
              "Via4": (0xb0b0b0, 0x202020)}
REMOVED_COLOUR = 0xb4b4b4
NO_CELLS = ("sg13g2_fill_", "sg13g2_decap_")

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
RECT = re.compile(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)")
VIA = re.compile(r"\)\s*([A-Za-z]\w*)\s*$")


# ---- Wiring -----------------------------------------------------------------

def wiring(text, units):
    """Wires, patches and vias of one net's routing, in um."""
    found = set()
    for part in re.split(r"\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)|\bNEW\b", text)[1:]:
        part = re.split(r"\+\s", part)[0].strip()
        layer, _, rest = part.partition(" ")
        rect = RECT.search(rest)
        body = rest[:rect.start()] if rect else rest
        points, last = [], None
        for x, y in POINT.findall(body):
            last = (int(x) if x != "*" else last[0], int(y) if y != "*" else last[1])
            points.append(last)
        if not points:
            continue
        points = tuple((x / units, y / units) for x, y in points)

        # A patch is a rectangle relative to its point.
        if rect:
            x, y = points[0]
            left, bottom, right, top = (int(value) / units for value in rect.groups())
            found.add(("patch", layer, (x + left, y + bottom, x + right, y + top)))
            continue
        if len(points) > 1:
            found.add(("wire", layer, points))
        via = VIA.search(body)
        if via:
            found.add(("via", metal_layers.via_layers(via.group(1))[0], points[-1]))
    return found


def changed_nets(a0_path, a1_path):
    base = metal_layers.sections(a0_path)
    revision = metal_layers.sections(a1_path)
    before = metal_layers.statements(base["NETS"])
    after = metal_layers.statements(revision["NETS"])
    nets = {}
    for name in sorted(set(before) | set(after)):
        if metal_layers.shapes(before.get(name, "")) == metal_layers.shapes(after.get(name, "")):
            continue
        old = wiring(before.get(name, ""), base["units"])
        new = wiring(after.get(name, ""), revision["units"])
        nets[name] = {"new": name not in before, "wiring": new, "removed": old - new}
    if not nets:
        raise BadInput(f"{a1_path} is routed exactly as {a0_path}")
    return nets


def extent(shapes):
    xs, ys = [], []
    for kind, _, geometry in shapes:
        if kind == "patch":
            xs += [geometry[0], geometry[2]]
            ys += [geometry[1], geometry[3]]
        elif kind == "wire":
            xs += [x for x, _ in geometry]
            ys += [y for _, y in geometry]
        else:
            xs.append(geometry[0])
            ys.append(geometry[1])
    return (min(xs), min(ys), max(xs), max(ys))


def grow(area, margin):
    return (area[0] - margin, area[1] - margin, area[2] + margin, area[3] + margin)


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


# ---- Drawing ----------------------------------------------------------------

def pixels(value):
    return round(value / DBU)


def pixel_box(x0, y0, x1, y1):
    return db.Box(pixels(x0), pixels(y0), pixels(x1), pixels(y1))


class Panel:
    """Maps a window of the die in um onto a box of the canvas in pixels."""

    def __init__(self, window, left, top, width=None, height=None):
        self.window = window
        span_x, span_y = window[2] - window[0], window[3] - window[1]
        self.scale = width / span_x if width else height / span_y
        self.left, self.top = left, top
        self.width, self.height = span_x * self.scale, span_y * self.scale
        self.bottom = top - self.height
        self.frame = pixel_box(left, self.bottom, left + self.width, top)

    def point(self, x, y):
        return (self.left + (x - self.window[0]) * self.scale, self.bottom + (y - self.window[1]) * self.scale)

    def box(self, area):
        x0, y0 = self.point(area[0], area[1])
        x1, y1 = self.point(area[2], area[3])
        return pixel_box(x0, y0, x1, y1)


def text_width(text):
    return CHARACTER_WIDTH * len(text)


def draw_wiring(panel, name, nets, layers):
    regions = {}

    def add(layer, shape):
        regions.setdefault(layer, db.Region()).insert(shape)

    for net in nets.values():
        for source, style in ((net["removed"], "removed"), (net["wiring"], None)):
            for kind, layer, geometry in source:
                key = style or layer
                if kind == "patch":
                    add(key, panel.box(geometry))
                elif kind == "wire":
                    width = WIRE_WIDTHS.get(layer, 0.2) * panel.scale
                    width = max(width, THINNEST_WIRE if style is None else 1.0)
                    points = [db.Point(*map(pixels, panel.point(x, y))) for x, y in geometry]
                    half = pixels(width / 2)
                    add(key, db.Path(points, pixels(width), half, half))
                elif style is None:
                    x, y = panel.point(*geometry)
                    side = VIA_SIDE[name] / 2
                    add(layer, pixel_box(x - side, y - side, x + side, y + side))
    for layer, region in regions.items():
        if layer in layers:
            layers[layer].insert(region.merged() & db.Region(panel.frame))


def draw_cells(panel, cells, cluster, used, layers):
    frame = db.Region(panel.frame)
    for name, area in cells:
        if not overlaps(area, panel.window):
            continue
        shape = db.Region(panel.box(area)) & frame
        if name in used:
            layers["in use"].insert(shape)
        elif name in cluster:
            layers["spare"].insert(shape)
        else:
            layers["cell"].insert(shape)


def draw(model, cells, nets, used, title, png):
    layout = db.Layout()
    layout.dbu = DBU
    top = layout.create_cell("a1")
    styles = []

    def layer(name, fill, frame, width=1, pattern=0):
        index = layout.layer(len(styles) + 1, 0, name)
        styles.append((len(styles) + 1, name, fill, frame, width, pattern))
        return top.shapes(index)

    # Layers, listed from the bottom of the drawing up
    layers = {}
    layers["sram"]    = layer("sram", 0xd8d8d8, 0x8a8a8a)
    layers["cell"]    = layer("cell", 0xf1f1f1, 0xdcdcdc)
    layers["spare"]   = layer("spare", 0xffffff, 0x202020, width=2, pattern=1)
    layers["in use"]  = layer("in use", USED_COLOUR, 0x202020, width=2)
    layers["removed"] = layer("removed", REMOVED_COLOUR, REMOVED_COLOUR)
    metals = sorted({layer_name for net in nets.values() for kind, layer_name, _ in net["wiring"]
                     if kind != "via"})
    vias = sorted({layer_name for net in nets.values() for kind, layer_name, _ in net["wiring"]
                   if kind == "via"})
    for name in metals:
        colour = METAL_COLOURS.get(name, 0x6b6b6b)
        layers[name] = layer(name, colour, colour)
    for name in vias:
        fill, frame = VIA_STYLES.get(name, (0xb0b0b0, 0x202020))
        layers[name] = layer(name, fill, frame)
    layers["panel"]  = layer("panel", 0xffffff, 0x202020, width=2, pattern=1)
    layers["window"] = layer("window", 0xffffff, USED_COLOUR, width=2, pattern=1)
    layers["leader"] = layer("leader", 0x505050, 0x505050)
    text = layer("labels", 0x202020, 0x202020)

    # Windows: the changed nets' wiring, and the cluster that holds most spares in use
    window = grow(extent([shape for net in nets.values() for shape in net["wiring"] | net["removed"]]),
                  WINDOW_MARGIN)
    spares = model["spares"]
    number = None
    if used:
        numbers = [spares[name]["cluster"] for name in used]
        number = max(set(numbers), key=numbers.count)
    cluster = {name for name, spare in spares.items() if spare["cluster"] == number}
    if cluster:
        boxes = [spares[name]["box"] for name in cluster]
        close_window = grow((min(area[0] for area in boxes), min(area[1] for area in boxes),
                             max(area[2] for area in boxes), max(area[3] for area in boxes)), CLOSE_UP_MARGIN)
        window = (min(window[0], close_window[0]), min(window[1], close_window[1]),
                  max(window[2], close_window[2]), max(window[3], close_window[3]))

    # Panels: overview and close-up on the left, zoom and legend on the right
    die = model["die"]
    left_top = -TITLE_HEIGHT - HEADING
    overview = Panel(die, MARGIN, left_top, width=OVERVIEW_WIDTH)
    close_up = None
    column_height = overview.height
    if cluster:
        close_top = overview.bottom - GAP - HEADING
        close_up = Panel(close_window, MARGIN, close_top, width=OVERVIEW_WIDTH)
        if close_up.height > CLOSE_UP_HEIGHT:
            close_up = Panel(close_window, MARGIN, close_top, height=CLOSE_UP_HEIGHT)
        places = place_names(close_up, used, spares, MARGIN, MARGIN + OVERVIEW_WIDTH)
        rail = RAIL_TOP + max(row for *_, row in places) * RAIL_PITCH + TEXT_HEIGHT
        column_height = left_top - (close_up.bottom - rail)
    zoom_left = MARGIN + OVERVIEW_WIDTH + GAP
    zoom = Panel(window, zoom_left, left_top, height=column_height)
    legend_x = zoom_left + zoom.width + GAP
    canvas_width = legend_x + LEGEND_WIDTH + MARGIN
    canvas_bottom = left_top - column_height - MARGIN

    write_text(text, title, MARGIN, -TITLE_HEIGHT / 2)

    # Overview
    write_text(text, f"Die, {die[2] - die[0]:.1f} x {die[3] - die[1]:.1f} um", MARGIN, left_top + HEADING / 2)
    layers["panel"].insert(overview.frame)
    for name, area in model["srams"]:
        layers["sram"].insert(overview.box(area))
        x, y = overview.point((area[0] + area[2]) / 2, (area[1] + area[3]) / 2)
        frame = overview.box(area)
        if text_width(name) + 8.0 > frame.width() * DBU:
            y = frame.bottom * DBU - TEXT_HEIGHT
        write_text(text, name, x, y, "centre")
    layers["window"].insert(overview.box(window))
    x, y = overview.point(window[0], (window[1] + window[3]) / 2)
    write_text(text, "zoom", x - 6.0, y, "right")

    # Zoom on the changed nets
    write_text(text, f"Changed nets, {window[2] - window[0]:.0f} x {window[3] - window[1]:.0f} um",
               zoom_left, left_top + HEADING / 2)
    layers["panel"].insert(zoom.frame)
    draw_cells(zoom, cells, cluster, used, layers)
    draw_wiring(zoom, "zoom", nets, layers)
    if close_up:
        layers["window"].insert(zoom.box(close_window))
        x, y = zoom.point(close_window[0], close_window[3])
        write_text(text, f"c{number:02d}", x, y + 10.0, "left")

    # Close-up of the cluster, with the spares in use named below it
    if close_up:
        write_text(text, f"Spare cluster c{number:02d}, {close_window[2] - close_window[0]:.0f} x "
                   f"{close_window[3] - close_window[1]:.0f} um", MARGIN, close_up.top + HEADING / 2)
        layers["panel"].insert(close_up.frame)
        draw_cells(close_up, cells, cluster, used, layers)
        draw_wiring(close_up, "close-up", nets, layers)
        draw_names(close_up, places, text, layers["leader"])

    # Legend
    y = left_top - 6.0
    x = legend_x
    write_text(text, f"Changed nets ({len(nets)})", x, y)
    y -= HEADING
    for name in nets:
        label = name.replace("\\", "")
        write_text(text, label + (" (new)" if nets[name]["new"] else ""), x + 14.0, y)
        y -= LINE
    y -= LINE / 2
    write_text(text, f"Spares in use ({len(used)})", x, y)
    y -= HEADING
    for name in sorted(used):
        write_text(text, name, x + 14.0, y)
        y -= LINE
    y -= LINE / 2
    write_text(text, "Key", x, y)
    y -= HEADING
    keys = [(name, name) for name in metals] + [(name, name) for name in vias]
    keys += [("removed", "A0 wiring removed"), ("in use", "spare in use"),
             ("spare", "other spare of the cluster"), ("cell", "other cell"), ("sram", "SRAM")]
    for name, label in keys:
        if name in vias:
            side = VIA_SIDE["close-up"] / 2
            layers[name].insert(pixel_box(x + 20.0 - side, y - side, x + 20.0 + side, y + side))
        elif name in metals or name == "removed":
            layers[name].insert(pixel_box(x + 4.0, y - 2.5, x + 36.0, y + 2.5))
        else:
            layers[name].insert(pixel_box(x + 6.0, y - 8.0, x + 34.0, y + 8.0))
        write_text(text, label, x + 48.0, y)
        y -= LINE
    canvas_bottom = min(canvas_bottom, y - MARGIN)

    # Render
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("grid-show-ruler", "false")
    view.set_config("text-color", "#202020")
    view.set_config("default-font-size", str(FONT_SIZE))
    index = view.create_layout(False)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell_name = "a1"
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
    width = round(canvas_width)
    height = round(-canvas_bottom)
    area = db.DBox(0, canvas_bottom, width, 0)
    view.save_image_with_options(png, width, height, 0, 2, 0, area, False)
    if not os.path.exists(png) or os.path.getsize(png) == 0:
        raise BadInput(f"no picture was written to {png}")
    return width, height, window


def place_names(panel, names, spares, left, right):
    """Rows under the close-up for the names, each beside the end of its leader.

    Names run leftwards from their leaders where they fit, in order of x, so
    that they form a staircase in which no leader crosses a name.
    """
    cells = []
    for name in names:
        area = spares[name]["box"]
        cells.append((name, *panel.point((area[0] + area[2]) / 2, area[1])))
    cells.sort(key=lambda cell: cell[1])

    placed = []

    def free(start, end, x, row):
        for other_start, other_end, other_x, other_row in placed:
            if start - LEADER_GAP < other_x < end + LEADER_GAP and other_row >= row:
                return False
            if other_start - LEADER_GAP < x < other_end + LEADER_GAP and other_row <= row:
                return False
            if other_row == row and start < other_end + LEADER_GAP and other_start < end + LEADER_GAP:
                return False
        return True

    places = []
    for name, x, y in cells:
        width = text_width(name)
        spans = [(x - LEADER_GAP - width, x - LEADER_GAP), (x + LEADER_GAP, x + LEADER_GAP + width)]
        spans = [span for span in spans if left <= span[0] and span[1] <= right] or spans[:1]
        last = max((other[3] for other in placed), default=-1) + 1
        row, span = next(((row, span) for span in spans for row in range(last + 1) if free(*span, x, row)),
                         (last, spans[0]))
        placed.append((*span, x, row))
        places.append((name, x, y, "right" if span[1] < x else "left", row))
    return places


def draw_names(panel, places, text, leaders):
    for name, x, y, anchor, row in places:
        row_y = panel.bottom - RAIL_TOP - row * RAIL_PITCH
        write_text(text, name, x - LEADER_GAP if anchor == "right" else x + LEADER_GAP, row_y, anchor)
        leaders.insert(db.Path([db.Point(pixels(x), pixels(y)), db.Point(pixels(x), pixels(row_y))],
                               pixels(LEADER_WIDTH)))


# ---- Input ------------------------------------------------------------------

def placed_cells(design, sizes, units):
    cells = []
    for name, (master, place) in design["components"].items():
        if master.startswith(NO_CELLS) or place is None or master not in sizes:
            continue
        cells.append((name, spare_picture.cell_box(name, master, place, sizes, units)))
    return cells


def main():
    parser = argparse.ArgumentParser(description="Draw a metal-only revision against its base.")
    parser.add_argument("a0_def", metavar="A0_DEF")
    parser.add_argument("a1_def", metavar="A1_DEF")
    parser.add_argument("png", metavar="PNG")
    parser.add_argument("--used", nargs="+", default=[], metavar="NAME")
    parser.add_argument("--title", default="partition_engine, A1 of the base revision")
    arguments = parser.parse_args()
    used = list(dict.fromkeys(arguments.used))
    try:
        if os.path.exists(arguments.png):
            os.remove(arguments.png)
        design = spare_picture.read_def(arguments.a0_def, with_nets=True)
        model = spare_picture.collect(design)
        spare_picture.check_used(used, model, design, arguments.a0_def, arguments.a1_def)
        sizes = spare_picture.read_sizes(spare_picture.lef_paths(set()))
        cells = placed_cells(design, sizes, design["units"])
        nets = changed_nets(arguments.a0_def, arguments.a1_def)
        width, height, window = draw(model, cells, nets, used, arguments.title, arguments.png)
    except (BadInput, OSError) as problem:
        print(f"A1 picture failed: {problem}", file=sys.stderr)
        return 1
    print(f"{len(nets)} changed nets, {len(used)} spares in use, window "
          f"({window[0]:.1f} {window[1]:.1f}) ({window[2]:.1f} {window[3]:.1f}) um, "
          f"{width}x{height} px: {arguments.png}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
