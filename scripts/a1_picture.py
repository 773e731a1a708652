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
KEPT_SHARE     = 0.3
KEPT_WIRE      = 1.5
NO_CELLS = ("sg13g2_fill_", "sg13g2_decap_")
CUT = re.compile(r"(Via|TopVia)\d+")


# ---- Wiring -----------------------------------------------------------------

def drawn_shape(layer, shape, units):
    """A shape as metal_layers.py gives it, in um, or None for a bare point."""
    kind, *words = shape.split()
    try:
        if kind == "wire" and len(words) == 4:
            x0, y0, x1, y1 = (int(word) / units for word in words)
            return ("wire", layer, ((x0, y0), (x1, y1)))
        if kind == "rect" and len(words) == 7 and words[4] == "@":
            left, bottom, right, top, x, y = (int(word) / units for word in words[:4] + words[5:])
            return ("patch", layer, (x + left, y + bottom, x + right, y + top))
        cut = metal_layers.via_layers(layer)[0]
        if kind == "via" and len(words) == 3 and words[0] == "at" and CUT.fullmatch(cut):
            x, y = (int(word) / units for word in words[1:])
            return ("via", cut, (x, y))
        if kind == "point" and len(words) == 2:
            [int(word) for word in words]
            return None
    except ValueError:
        pass
    raise BadInput(f"cannot draw the shape '{shape}' on {layer}")


def changed_nets(a0_path, a1_path, allowed):
    """Changed nets' shapes, added, removed and kept, and the layers that differ."""
    base = metal_layers.sections(a0_path)
    revision = metal_layers.sections(a1_path)
    if base["units"] != revision["units"]:
        raise BadInput(f"{a0_path} and {a1_path} have different database units")
    units = base["units"]
    before_nets = metal_layers.statements(base["NETS"])
    after_nets = metal_layers.statements(revision["NETS"])
    changed = metal_layers.changed_nets(before_nets, after_nets)
    if not changed:
        raise BadInput(f"{a1_path} is routed exactly as {a0_path}")

    # The layers that differ are found as metal_layers.py finds them, so the
    # key names the same masks as its report.
    nets, layers = {}, set()
    for name, (before, after) in changed.items():
        for layer, shape in before ^ after:
            layers.update(metal_layers.touched_layers(layer, shape))
        net = {"new": name not in before_nets}
        for part, found in (("added", after - before), ("removed", before - after), ("kept", before & after)):
            net[part] = {drawn for drawn in (drawn_shape(layer, shape, units) for layer, shape in found) if drawn}
        nets[name] = net
    if allowed is not None and not layers <= allowed:
        raise BadInput(f"shapes differ on {', '.join(sorted(layers - allowed))}, outside "
                       f"{', '.join(sorted(allowed))}")
    return nets, layers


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


def faint(colour):
    channels = [(colour >> shift) & 0xff for shift in (16, 8, 0)]
    channels = [round(255 - (255 - channel) * KEPT_SHARE) for channel in channels]
    return (channels[0] << 16) | (channels[1] << 8) | channels[2]


def draw_wiring(panel, name, nets, layers):
    regions = {}

    def add(layer, shape):
        regions.setdefault(layer, db.Region()).insert(shape)

    for net in nets.values():
        for part in ("removed", "kept", "added"):
            for kind, layer, geometry in net[part]:
                key = {"removed": "removed", "kept": layer + " kept", "added": layer}[part]
                if kind == "patch":
                    add(key, panel.box(geometry))
                elif kind == "wire":
                    thinnest = {"removed": 1.0, "kept": KEPT_WIRE, "added": THINNEST_WIRE}[part]
                    width = max(WIRE_WIDTHS.get(layer, 0.2) * panel.scale, thinnest)
                    points = [db.Point(*map(pixels, panel.point(x, y))) for x, y in geometry]
                    half = pixels(width / 2)
                    add(key, db.Path(points, pixels(width), half, half))
                elif part != "removed":
                    x, y = panel.point(*geometry)
                    side = VIA_SIDE[name] / 2
                    add(key, pixel_box(x - side, y - side, x + side, y + side))
    for layer, region in regions.items():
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


def draw(model, cells, nets, changed_layers, used, title, png):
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
    kept = {layer_name for net in nets.values() for _, layer_name, _ in net["kept"]}
    metals = sorted(name for name in changed_layers if not CUT.fullmatch(name))
    vias = sorted(name for name in changed_layers if CUT.fullmatch(name))
    kept_metals = sorted(name for name in kept if not CUT.fullmatch(name))
    kept_vias = sorted(name for name in kept if CUT.fullmatch(name))
    for name in kept_metals:
        colour = faint(METAL_COLOURS.get(name, 0x6b6b6b))
        layers[name + " kept"] = layer(name + " kept", colour, colour)
    for name in kept_vias:
        fill, frame = VIA_STYLES.get(name, (0xb0b0b0, 0x202020))
        layers[name + " kept"] = layer(name + " kept", faint(fill), faint(frame))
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
    window = grow(extent([shape for net in nets.values() for part in ("added", "removed", "kept")
                          for shape in net[part]]), WINDOW_MARGIN)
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
    keys = [("Shapes that differ from A0", None)]
    keys += [(name, name) for name in metals + vias] + [("removed", "A0 wiring removed")]
    keys += [("Shapes kept as in A0", None)]
    keys += [(name + " kept", name) for name in kept_metals + kept_vias]
    keys += [("Cells", None), ("in use", "spare in use"), ("spare", "other spare of the cluster"),
             ("cell", "other cell"), ("sram", "SRAM")]
    for name, label in keys:
        if label is None:
            write_text(text, name, x + 14.0, y)
            y -= LINE
            continue
        if name.split()[0] in vias + kept_vias:
            side = VIA_SIDE["close-up"] / 2
            layers[name].insert(pixel_box(x + 34.0 - side, y - side, x + 34.0 + side, y + side))
        elif name.split()[0] in metals + kept_metals or name == "removed":
            layers[name].insert(pixel_box(x + 18.0, y - 2.5, x + 50.0, y + 2.5))
        else:
            layers[name].insert(pixel_box(x + 20.0, y - 8.0, x + 48.0, y + 8.0))
        write_text(text, label, x + 62.0, y)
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
    parser.add_argument("--layers", metavar="LIST", help="comma-separated layers whose shapes may differ")
    arguments = parser.parse_args()
    used = list(dict.fromkeys(arguments.used))
    allowed = set(arguments.layers.split(",")) if arguments.layers is not None else None
    try:
        if os.path.exists(arguments.png):
            os.remove(arguments.png)
        nets, changed_layers = changed_nets(arguments.a0_def, arguments.a1_def, allowed)
        design = spare_picture.read_def(arguments.a0_def, with_nets=True)
        model = spare_picture.collect(design)
        spare_picture.check_used(used, model, design, arguments.a0_def, arguments.a1_def)
        sizes = spare_picture.read_sizes(spare_picture.lef_paths(set()))
        cells = placed_cells(design, sizes, design["units"])
        width, height, window = draw(model, cells, nets, changed_layers, used, arguments.title, arguments.png)
    except (BadInput, OSError) as problem:
        print(f"A1 picture failed: {problem}", file=sys.stderr)
        return 1
    print(f"{len(nets)} changed nets, shapes differ on {', '.join(sorted(changed_layers))}, "
          f"{len(used)} spares in use, window "
          f"({window[0]:.1f} {window[1]:.1f}) ({window[2]:.1f} {window[3]:.1f}) um, "
          f"{width}x{height} px: {arguments.png}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
