#!/usr/bin/env python3
#------------------------------------------------------------------------------
# spare_picture.py
# Picture of the spare-cell clusters from the final DEF
#------------------------------------------------------------------------------

import argparse
import math
import os
import re
import sys
from collections import defaultdict

import klayout.db as db
import klayout.lay as lay

DBU           = 0.001
PICTURE_WIDTH = 1400
FONT_SIZE     = 2
LEGEND_WIDTH  = 720.0
MARGIN        = 40.0
TITLE_HEIGHT  = 110.0
REACH         = 200.0
REGISTER_DOT  = 2.5
CLUSTER_MARK  = 13.0
RING          = 30.0
INSET_WIDTH   = 640.0
INSET_HEIGHT  = 420.0
INSET_MARGIN  = 4.0

LOGIC_KINDS = ["nand2_1", "nor2_1", "inv_1", "a21oi_1", "o21ai_1", "mux2_1", "xor2_1", "buf_2"]
SPARE = re.compile(r"^spare_c(\d+)_(?:(?P<logic>" + "|".join(LOGIC_KINDS) + r")_\d+"
                   r"|flop_(?P<flop>clk|ms_clk)|(?P<tie>tielo|tiehi)\d+)$")
REGISTER_MASTERS = ("sg13g2_sdfrbpq_", "sg13g2_dfrbp")
SRAM_PREFIX = "RM_IHPSG13_"
SWAPPED = {"E", "W", "FE", "FW"}

# Cluster mark fill by the flops the cluster holds
CLASSES = ["clk", "ms_clk", "both", "none"]
CLASS_COLOURS = {"clk": 0x1e7ed8, "ms_clk": 0xf2a11e, "both": 0x30128f, "none": 0xffffff}
CLASS_LABELS = {"clk": "clk flop only", "ms_clk": "ms_clk flop only", "both": "clk and ms_clk",
                "none": "no flop"}

USED_COLOUR = 0xc61a1a

PAIR = r"\(\s*(-?\d+)\s+(-?\d+)\s*\)"
UNITS = re.compile(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;")
DIEAREA = re.compile(r"^DIEAREA\s*" + PAIR + r"\s*" + PAIR + r"\s*;")
ROW = re.compile(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)")
SECTION = re.compile(r"^(COMPONENTS|BLOCKAGES|NETS)\s+(\d+)\s*;")
PLACED = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s*" + PAIR + r"\s*(\w+)")
BLOCKAGE = re.compile(r"^-\s+PLACEMENT\s*(.*?)RECT\s*" + PAIR + r"\s*" + PAIR)
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
MACRO = re.compile(r"^\s*MACRO\s+(\S+)")
SIZE = re.compile(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;")


class BadInput(Exception):
    pass


# ---- Input ------------------------------------------------------------------

def read_def(path, with_nets=False):
    design = {"units": None, "die": None, "rows": [], "components": {}, "blockages": [],
              "connections": defaultdict(dict)}
    declared, counts, finished = {}, defaultdict(int), set()
    section, statement, net, connecting = None, [], None, False
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if section is None:
                found = SECTION.match(text)
                if found:
                    section = found.group(1)
                    declared[section] = int(found.group(2))
                elif text.startswith("UNITS"):
                    found = UNITS.match(text)
                    if not found:
                        raise BadInput(f"{path}: unreadable UNITS line")
                    design["units"] = int(found.group(1))
                elif text.startswith("DIEAREA"):
                    found = DIEAREA.match(text)
                    if not found:
                        raise BadInput(f"{path}: DIEAREA is not a rectangle")
                    design["die"] = [int(value) for value in found.groups()]
                elif text.startswith("ROW "):
                    found = ROW.match(text)
                    if not found:
                        raise BadInput(f"{path}: unreadable row: {text[:60]}")
                    design["rows"].append([int(value) for value in found.groups()])
                continue

            if text == "END " + section:
                if statement:
                    raise BadInput(f"{path}: {section} ends inside a statement")
                finished.add(section)
                section = None
                continue

            # Only the pins of the spares are kept, and only up to the first
            # '+', since the routing that follows also uses parentheses.
            if section == "NETS":
                if not with_nets:
                    continue
                if text.startswith("- "):
                    net = text.split()[1]
                    connecting = True
                    counts[section] += 1
                if connecting:
                    head, plus, _ = text.partition("+")
                    for instance, pin in CONNECTION.findall(head):
                        if instance.startswith("spare_"):
                            design["connections"][instance][pin] = net
                    if plus or text.endswith(";"):
                        connecting = False
                continue

            statement.append(text)
            if not text.endswith(";"):
                continue
            whole = " ".join(statement)
            statement = []
            counts[section] += 1
            if section == "COMPONENTS":
                tokens = whole.split()
                if len(tokens) < 4 or tokens[0] != "-":
                    raise BadInput(f"{path}: unreadable component: {whole[:60]}")
                found = PLACED.search(whole)
                place = (int(found.group(1)), int(found.group(2)), found.group(3)) if found else None
                design["components"][tokens[1]] = (tokens[2], place)
            else:
                design["blockages"].append(whole)

    # Sections
    wanted = ["COMPONENTS", "BLOCKAGES"] + (["NETS"] if with_nets else [])
    for name in wanted:
        if name not in declared:
            raise BadInput(f"{path}: no {name} section")
        if name not in finished:
            raise BadInput(f"{path}: {name} section has no END, the file is cut")
        if counts[name] != declared[name]:
            raise BadInput(f"{path}: {name} declares {declared[name]} entries but holds {counts[name]}")
    for key, label in (("units", "UNITS"), ("die", "DIEAREA"), ("rows", "ROW")):
        if not design[key]:
            raise BadInput(f"{path}: no {label}")
    return design


def lef_paths(masters):
    flow_home = os.environ.get("FLOW_HOME")
    pdk_root = os.environ.get("PDK_ROOT")
    if not flow_home or not pdk_root:
        raise BadInput("FLOW_HOME and PDK_ROOT must be set to find the cell and SRAM LEFs")
    platform = os.path.join(flow_home, "platforms", "ihp-sg13g2", "lef")
    kit = os.path.join(pdk_root, "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
    paths = [os.path.join(platform, "sg13g2_stdcell.lef")]

    # The platform's SRAM LEF goes first, as in the flow's settings.
    for master in sorted(masters):
        for folder in (platform, kit):
            path = os.path.join(folder, master + ".lef")
            if os.path.exists(path):
                paths.append(path)
                break
        else:
            raise BadInput(f"no LEF for {master} in {platform} or {kit}")
    return paths


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                found = MACRO.match(line)
                if found:
                    macro = found.group(1)
                    continue
                found = SIZE.match(line)
                if found and macro:
                    sizes[macro] = (float(found.group(1)), float(found.group(2)))
                    macro = None
    return sizes


def cell_box(name, master, place, sizes, units):
    if place is None:
        raise BadInput(f"{name} is not placed")
    if master not in sizes:
        raise BadInput(f"no size for {master} ({name})")
    width, height = sizes[master]
    x, y, orient = place
    if orient in SWAPPED:
        width, height = height, width
    return (x / units, y / units, x / units + width, y / units + height)


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def collect(design):
    units = design["units"]
    die = [value / units for value in design["die"]]

    # Core from the rows
    levels = sorted({row[1] for row in design["rows"]})
    pitch = min((high - low for low, high in zip(levels, levels[1:])), default=0)
    if pitch <= 0:
        raise BadInput("fewer than two row heights, no core outline")
    core = (min(row[0] for row in design["rows"]) / units, levels[0] / units,
            max(row[0] + row[2] * row[4] for row in design["rows"]) / units, (levels[-1] + pitch) / units)

    # Keep-out: the hard placement blockage at the die's origin
    keepout = None
    for text in design["blockages"]:
        found = BLOCKAGE.match(text)
        if not found or found.group(1).strip():
            continue
        box = [int(value) / units for value in found.groups()[1:]]
        if box[:2] == die[:2] and (keepout is None or box[2] * box[3] > keepout[2] * keepout[3]):
            keepout = box
    if keepout is None:
        raise BadInput("no hard placement blockage at the die's south-west corner")

    spares, registers, srams, masters = {}, [], [], set()
    for name, (master, place) in design["components"].items():
        if name.startswith("spare_"):
            found = SPARE.match(name)
            if not found:
                raise BadInput(f"spare name {name} does not follow spare_cNN_<kind>")
            kind = found.group("logic") or (found.group("flop") and "flop") or found.group("tie")
            spares[name] = {"cluster": int(found.group(1)), "kind": kind, "flop": found.group("flop"),
                            "master": master, "place": place}
        elif master.startswith(REGISTER_MASTERS):
            registers.append((name, master, place))
        elif master.startswith(SRAM_PREFIX):
            srams.append((name, master, place))
        else:
            continue
        masters.add(master)
    if not spares:
        raise BadInput("no spare cells (spare_c*) in COMPONENTS")
    if not srams:
        raise BadInput(f"no SRAM macros ({SRAM_PREFIX}*) in COMPONENTS")

    sizes = read_sizes(lef_paths({master for master in masters if master.startswith(SRAM_PREFIX)}))
    for name, spare in spares.items():
        spare["box"] = cell_box(name, spare["master"], spare["place"], sizes, units)
    registers = [centre(cell_box(name, master, place, sizes, units)) for name, master, place in registers]
    srams = [(name.split(".")[0], cell_box(name, master, place, sizes, units)) for name, master, place in srams]

    # Clusters, marked at the mean of their cells
    clusters = defaultdict(lambda: {"cells": [], "flops": set()})
    for name, spare in spares.items():
        cluster = clusters[spare["cluster"]]
        cluster["cells"].append(name)
        if spare["flop"]:
            cluster["flops"].add(spare["flop"])
    for cluster in clusters.values():
        points = [centre(spares[name]["box"]) for name in cluster["cells"]]
        cluster["x"] = sum(x for x, _ in points) / len(points)
        cluster["y"] = sum(y for _, y in points) / len(points)
        flops = cluster["flops"]
        cluster["class"] = "both" if len(flops) == 2 else (flops and next(iter(flops))) or "none"
    return {"die": die, "core": core, "keepout": keepout, "spares": spares, "registers": registers,
            "srams": srams, "clusters": dict(clusters)}


def check_used(used, model, before, a0_path, a1_path):
    unknown = sorted(name for name in used if name not in model["spares"])
    if unknown:
        raise BadInput(f"not a spare cell of {a0_path}: {', '.join(unknown)}")
    if not a1_path:
        return

    # A spare is in use when any of its pins is on another net than in A0.
    after = read_def(a1_path, with_nets=True)
    moved = sorted(name for name in model["spares"] if after["components"].get(name) != before["components"][name])
    if moved:
        raise BadInput(f"{len(moved)} spares are missing or moved in {a1_path}, first {moved[0]}")
    changed = {name for name in model["spares"]
               if before["connections"].get(name, {}) != after["connections"].get(name, {})}
    if changed != set(used):
        missing = ", ".join(sorted(changed - set(used))) or "none"
        idle = ", ".join(sorted(set(used) - changed)) or "none"
        raise BadInput(f"the spares in use in {a1_path} are not those of --used "
                       f"(in use but not listed: {missing}; listed but unchanged: {idle})")


# ---- Drawing ----------------------------------------------------------------

def um(value):
    return round(value / DBU)


def box(x0, y0, x1, y1):
    return db.Box(um(x0), um(y0), um(x1), um(y1))


def circle(x, y, radius, steps=24):
    return db.Polygon([db.Point(um(x + radius * math.cos(step * 2 * math.pi / steps)),
                                um(y + radius * math.sin(step * 2 * math.pi / steps))) for step in range(steps)])


def diamond(x, y, reach):
    return db.Polygon([db.Point(um(x), um(y - reach)), db.Point(um(x + reach), um(y)),
                       db.Point(um(x), um(y + reach)), db.Point(um(x - reach), um(y))])


ANCHORS = {"left": db.Text.HAlignLeft, "centre": db.Text.HAlignCenter, "right": db.Text.HAlignRight}


def write_text(shapes, text, x, y, anchor="left"):
    label = db.Text(text, um(x), um(y))
    label.halign = ANCHORS[anchor]
    label.valign = db.Text.VAlignCenter
    shapes.insert(label)


# Label sizes are guesses at the rendered font, in um at this picture's scale.
CHARACTER_WIDTH = 21.0
LABEL_HEIGHT    = 28.0


def place_label(shapes, text, x, y, taken):
    width = CHARACTER_WIDTH * len(text)
    gap = CLUSTER_MARK + 4.0
    tries = [(x + gap, y - 16.0, "left"), (x + gap, y + 16.0, "left"),
             (x - gap, y - 16.0, "right"), (x - gap, y + 16.0, "right"),
             (x, y - gap - LABEL_HEIGHT / 2, "centre"), (x, y + gap + LABEL_HEIGHT / 2, "centre")]

    def bounds(left, middle, anchor):
        start = {"left": left, "right": left - width, "centre": left - width / 2}[anchor]
        return (start, middle - LABEL_HEIGHT / 2, start + width, middle + LABEL_HEIGHT / 2)

    def free(place):
        low_x, low_y, high_x, high_y = bounds(*place)
        return not any(low_x < other[2] and other[0] < high_x and low_y < other[3] and other[1] < high_y
                       for other in taken)

    left, middle, anchor = next((place for place in tries if free(place)), tries[0])
    taken.append(bounds(left, middle, anchor))
    write_text(shapes, text, left, middle, anchor)


def draw(model, used, title, png):
    layout = db.Layout()
    layout.dbu = DBU
    top = layout.create_cell("spares")
    styles = []

    def layer(name, fill, frame, width=1, pattern=0):
        index = layout.layer(len(styles) + 1, 0, name)
        styles.append((len(styles) + 1, name, fill, frame, width, pattern))
        return top.shapes(index)

    # Layers are listed from the bottom of the drawing up.
    die_shapes      = layer("die", 0xffffff, 0x202020, width=2, pattern=1)
    core_shapes     = layer("core", 0xffffff, 0x9a9a9a, pattern=1)
    keepout_shapes  = layer("keep-out", 0xd09090, 0xb06060, pattern=5)
    sram_shapes     = layer("sram", 0xd8d8d8, 0x8a8a8a)
    register_shapes = layer("registers", 0xc8c8c8, 0xc8c8c8)
    reach_shapes    = layer("reach", 0xffffff, 0x94b0d8, pattern=1)
    near_shapes     = layer("reach of A1", 0xffffff, USED_COLOUR, width=2, pattern=1)
    tie_shapes      = layer("ties", 0xe4e4e4, 0xe4e4e4)
    logic_shapes    = layer("logic", 0xa0a0a0, 0xa0a0a0)
    class_shapes    = {name: layer(f"cluster {name}", CLASS_COLOURS[name], CLASS_COLOURS[name])
                       for name in CLASSES}
    used_shapes     = layer("used", USED_COLOUR, USED_COLOUR)
    outline         = layer("outline", 0x000000, 0x000000, pattern=1)
    ring_shapes     = layer("ring", 0xffffff, USED_COLOUR, width=3, pattern=1)
    text_shapes     = layer("labels", 0x202020, 0x202020)

    # Die, core, keep-out and SRAMs
    x0, y0, x1, y1 = model["die"]
    die_shapes.insert(box(x0, y0, x1, y1))
    core_shapes.insert(box(*model["core"]))
    keepout_shapes.insert(box(*model["keepout"]))
    kx0, ky0, kx1, ky1 = model["keepout"]
    write_text(text_shapes, f"keep-out {kx1 - kx0:.1f} um", (kx0 + kx1) / 2, (ky0 + ky1) / 2, "centre")
    for name, (bx0, by0, bx1, by1) in model["srams"]:
        sram_shapes.insert(box(bx0, by0, bx1, by1))
        write_text(text_shapes, name, (bx0 + bx1) / 2, (by0 + by1) / 2, "centre")

    for x, y in model["registers"]:
        register_shapes.insert(box(x - REGISTER_DOT, y - REGISTER_DOT, x + REGISTER_DOT, y + REGISTER_DOT))

    # Reach of every cluster, then the marks over it
    clusters = model["clusters"]
    in_use = sorted({model["spares"][name]["cluster"] for name in used})
    core = db.Region(box(*model["core"]))
    for number, cluster in clusters.items():
        target = near_shapes if number in in_use else reach_shapes
        target.insert(db.Region(diamond(cluster["x"], cluster["y"], REACH)) & core)
    taken = [(x1 + MARGIN / 2, y0 - TITLE_HEIGHT, x1 + LEGEND_WIDTH, y1 + TITLE_HEIGHT)]
    taken += [(cluster["x"] - CLUSTER_MARK, cluster["y"] - CLUSTER_MARK,
              cluster["x"] + CLUSTER_MARK, cluster["y"] + CLUSTER_MARK) for cluster in clusters.values()]
    for number, cluster in sorted(clusters.items()):
        mark = circle(cluster["x"], cluster["y"], CLUSTER_MARK)
        class_shapes[cluster["class"]].insert(mark)
        outline.insert(mark)
        place_label(text_shapes, f"c{number:02d}", cluster["x"], cluster["y"], taken)
    for number in in_use:
        cluster = clusters[number]
        ring_shapes.insert(circle(cluster["x"], cluster["y"], RING))
        write_text(text_shapes, "A1", cluster["x"] - RING - 8.0, cluster["y"] + RING, "right")

    write_text(text_shapes, title, x0, y1 + TITLE_HEIGHT * 0.5)

    # Legend
    legend_x = x1 + MARGIN + 30.0
    key_x = legend_x + 30.0
    text_x = legend_x + 85.0
    y = y1 - 10.0
    counts = {name: sum(cluster["class"] == name for cluster in clusters.values()) for name in CLASSES}
    write_text(text_shapes, f"Spare clusters ({len(clusters)})", legend_x, y)
    y -= 50.0
    for name in CLASSES:
        mark = circle(key_x, y, CLUSTER_MARK)
        class_shapes[name].insert(mark)
        outline.insert(mark)
        write_text(text_shapes, f"{CLASS_LABELS[name]} ({counts[name]})", text_x, y)
        y -= 46.0
    reach_shapes.insert(diamond(key_x, y, 18.0))
    write_text(text_shapes, f"{REACH:.0f} um reach", text_x, y)
    y -= 46.0
    register_shapes.insert(box(key_x - 4.0, y - 4.0, key_x + 4.0, y + 4.0))
    write_text(text_shapes, f"register ({len(model['registers'])})", text_x, y)
    y -= 46.0
    if used:
        ring_shapes.insert(circle(key_x, y, 18.0))
        write_text(text_shapes, f"A1 spares in use ({len(used)})", text_x, y)
        y -= 46.0
    sram_shapes.insert(box(key_x - 24.0, y - 14.0, key_x + 24.0, y + 14.0))
    write_text(text_shapes, f"SRAM ({len(model['srams'])})", text_x, y)
    y -= 46.0
    keepout_shapes.insert(box(key_x - 24.0, y - 14.0, key_x + 24.0, y + 14.0))
    write_text(text_shapes, "keep-out", text_x, y)
    y -= 46.0

    # Close-up of the cluster that holds most of the spares in use
    if used:
        number = max(in_use, key=lambda number: sum(model["spares"][name]["cluster"] == number for name in used))
        cells = [(name, model["spares"][name]) for name in clusters[number]["cells"]]
        wx0 = min(spare["box"][0] for _, spare in cells) - INSET_MARGIN
        wy0 = min(spare["box"][1] for _, spare in cells) - INSET_MARGIN
        wx1 = max(spare["box"][2] for _, spare in cells) + INSET_MARGIN
        wy1 = max(spare["box"][3] for _, spare in cells) + INSET_MARGIN
        zoom = min(INSET_WIDTH / (wx1 - wx0), INSET_HEIGHT / (wy1 - wy0))
        y -= 20.0
        write_text(text_shapes, f"c{number:02d} enlarged {zoom:.0f} times,", legend_x, y)
        write_text(text_shapes, "A1 spares in use filled red", legend_x, y - 40.0)
        top_y = y - 70.0
        bottom_y = top_y - (wy1 - wy0) * zoom
        die_shapes.insert(box(legend_x, bottom_y, legend_x + (wx1 - wx0) * zoom, top_y))
        for name, spare in cells:
            bx0, by0, bx1, by1 = spare["box"]
            shape = box(legend_x + (bx0 - wx0) * zoom, bottom_y + (by0 - wy0) * zoom,
                        legend_x + (bx1 - wx0) * zoom, bottom_y + (by1 - wy0) * zoom)
            if name in used:
                used_shapes.insert(shape)
            elif spare["flop"]:
                class_shapes[spare["flop"]].insert(shape)
            elif spare["kind"] in ("tielo", "tiehi"):
                tie_shapes.insert(shape)
            else:
                logic_shapes.insert(shape)
            outline.insert(shape)
        bottom = bottom_y - 40.0
        for shapes, label in ((logic_shapes, "logic spare"), (tie_shapes, "tie cell")):
            shapes.insert(box(key_x - 24.0, bottom - 14.0, key_x + 24.0, bottom + 14.0))
            outline.insert(box(key_x - 24.0, bottom - 14.0, key_x + 24.0, bottom + 14.0))
            write_text(text_shapes, label, text_x, bottom)
            bottom -= 46.0
        write_text(text_shapes, "flop in its clock's colour", legend_x, bottom)
        bottom -= 60.0

        # Names of the spares in use, without the cluster prefix
        line = "In use:"
        for name in sorted(used, key=lambda name: model["spares"][name]["cluster"]):
            short = re.sub(r"^spare_", "", name) if len(in_use) > 1 else name.split("_", 2)[2]
            if len(line) + len(short) + 2 > 27:
                write_text(text_shapes, line + ",", legend_x, bottom)
                bottom -= 40.0
                line = short
            else:
                line = f"{line} {short}" if line == "In use:" else f"{line}, {short}"
        write_text(text_shapes, line, legend_x, bottom)
        y = bottom - 60.0
    else:
        y -= 20.0
    write_text(text_shapes, "Marks sit at the mean of", legend_x, y)
    write_text(text_shapes, "each cluster's cells.", legend_x, y - 40.0)
    bottom = min(y0, y - 40.0)

    # Render
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("grid-show-ruler", "false")
    view.set_config("text-color", "#202020")
    view.set_config("default-font-size", str(FONT_SIZE))
    index = view.create_layout(False)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell_name = "spares"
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
    area = db.DBox(x0 - MARGIN, bottom - MARGIN - 20.0, x1 + MARGIN + LEGEND_WIDTH, y1 + TITLE_HEIGHT)
    height = round(PICTURE_WIDTH * area.height() / area.width())
    view.save_image_with_options(png, PICTURE_WIDTH, height, 0, 2, 0, area, False)
    if not os.path.exists(png) or os.path.getsize(png) == 0:
        raise BadInput(f"no picture was written to {png}")
    return height


def main():
    parser = argparse.ArgumentParser(description="Draw the spare clusters of a final DEF.")
    parser.add_argument("def_path", metavar="DEF")
    parser.add_argument("png", metavar="PNG")
    parser.add_argument("--used", nargs="+", default=[], metavar="NAME")
    parser.add_argument("--a1", metavar="DEF")
    parser.add_argument("--title", default="partition_engine, spare clusters, A0 base")
    arguments = parser.parse_args()
    used = list(dict.fromkeys(arguments.used))
    try:
        if os.path.exists(arguments.png):
            os.remove(arguments.png)
        design = read_def(arguments.def_path, with_nets=bool(arguments.a1))
        model = collect(design)
        check_used(used, model, design, arguments.def_path, arguments.a1)
        height = draw(model, used, arguments.title, arguments.png)
    except (BadInput, OSError) as problem:
        print(f"spare picture failed: {problem}", file=sys.stderr)
        return 1
    counts = {name: sum(cluster["class"] == name for cluster in model["clusters"].values()) for name in CLASSES}
    print(f"{len(model['clusters'])} clusters ({', '.join(f'{counts[name]} {name}' for name in CLASSES)}), "
          f"{len(model['spares'])} spares, {len(model['registers'])} registers, {len(model['srams'])} SRAMs, "
          f"{len(used)} in use, {PICTURE_WIDTH}x{height} px: {arguments.png}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
