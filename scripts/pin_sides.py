#!/usr/bin/env python3
#------------------------------------------------------------------------------
# pin_sides.py
# Pin edges, ranges and layers of the block's abstract
#------------------------------------------------------------------------------

import argparse
import re
import sys
from collections import defaultdict

PIN = re.compile(r"^\s*PIN\s+(\S+)")
END = re.compile(r"^\s*END\s+(\S+)")
LAYER = re.compile(r"^\s*LAYER\s+(\S+)\s*;")
RECT = re.compile(r"^\s*RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s*;")
SIZE = re.compile(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;")
USE = re.compile(r"^\s*USE\s+(\S+)\s*;")
DIRECTION = re.compile(r"^\s*DIRECTION\s+(\S+)\s*;")
BIT = re.compile(r"^(.*)\[(\d+)\]$")

DEF_UNITS = re.compile(r"^UNITS DISTANCE MICRONS (\d+)")
DEF_BLOCKAGE = re.compile(r"^\s*-\s+(LAYER\s+(\S+)|PLACEMENT)\s*(.*?)RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def read_lef(path):
    width = height = None
    pins = {}
    obstructions = defaultdict(list)
    section, name, layer = None, None, None
    with open(path) as lines:
        for line in lines:
            size = SIZE.match(line)
            if size:
                width, height = map(float, size.groups())
                continue
            pin = PIN.match(line)
            if pin:
                section, name = "pin", pin.group(1)
                pins[name] = {"use": "SIGNAL", "direction": None, "shapes": []}
                continue
            if line.strip() == "OBS":
                section = "obs"
                continue
            end = END.match(line)
            if end and section == "pin" and end.group(1) == name:
                section = None
                continue
            if line.strip() == "END" and section == "obs":
                section = None
                continue
            if section == "pin":
                for pattern, key in ((USE, "use"), (DIRECTION, "direction")):
                    found = pattern.match(line)
                    if found:
                        pins[name][key] = found.group(1)
            found = LAYER.match(line)
            if found and section in ("pin", "obs"):
                layer = found.group(1)
                continue
            found = RECT.match(line)
            if found and section == "pin":
                pins[name]["shapes"].append((layer, *map(float, found.groups())))
            elif found and section == "obs":
                obstructions[layer].append(tuple(map(float, found.groups())))
    if width is None or not pins:
        raise ValueError(f"{path}: no SIZE or no PIN")
    return width, height, pins, obstructions


def read_def_blockages(path):
    units, found, inside = None, [], False
    with open(path) as lines:
        for line in lines:
            if units is None:
                match = DEF_UNITS.match(line)
                if match:
                    units = int(match.group(1))
                continue
            if line.startswith("BLOCKAGES"):
                inside = True
                continue
            if inside and line.startswith("END BLOCKAGES"):
                break
            if inside:
                match = DEF_BLOCKAGE.match(line)
                if not match:
                    raise ValueError(f"{path}: unparsed blockage line: {line.strip()}")
                kind, layer, options, *box = match.groups()
                box = tuple(int(value) / units for value in box)
                found.append(("placement" if kind == "PLACEMENT" else layer, options.strip(), box))
    if units is None or not found:
        raise ValueError(f"{path}: no UNITS or no BLOCKAGES")
    return found


def edge_of(shape, width, height):
    _, x0, y0, x1, y1 = shape
    if x0 <= 0.0:
        return "west", y0, y1
    if x1 >= width:
        return "east", y0, y1
    if y0 <= 0.0:
        return "south", x0, x1
    if y1 >= height:
        return "north", x0, x1
    return "inside", x0, x1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("def_file", metavar="def")
    args = parser.parse_args()

    try:
        width, height, pins, obstructions = read_lef(args.lef)
        blockages = read_def_blockages(args.def_file)
    except (OSError, ValueError) as error:
        print(f"pin_sides: {error}")
        return 1

    print(f"outline  {width:.2f} x {height:.2f} um  ({args.lef})")
    print()

    # ---- Signal pins by bus -------------------------------------------------

    groups = defaultdict(list)
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if len(pin["shapes"]) != 1:
            print(f"pin_sides: {name} has {len(pin['shapes'])} shapes, expected one")
            return 1
        edge, low, high = edge_of(pin["shapes"][0], width, height)
        if edge == "inside":
            print(f"pin_sides: {name} lies on no edge")
            return 1
        match = BIT.match(name)
        base = match.group(1) if match else name
        groups[base].append((edge, pin["shapes"][0][0], (low + high) / 2, pin["direction"]))

    print(f"{'signal':<12} {'dir':<7} {'pins':>5}  {'edge':<6} {'layer':<7} {'from um':>9} {'to um':>9}")
    order = sorted(groups, key=lambda base: (groups[base][0][0], min(c for _, _, c, _ in groups[base])))
    for base in order:
        entries = groups[base]
        edges = {edge for edge, _, _, _ in entries}
        layers = {layer for _, layer, _, _ in entries}
        if len(edges) != 1 or len(layers) != 1:
            print(f"pin_sides: {base} spreads over edges {sorted(edges)} and layers {sorted(layers)}")
            return 1
        centres = [centre for _, _, centre, _ in entries]
        print(f"{base:<12} {entries[0][3].lower():<7} {len(entries):>5}  {edges.pop():<6} {layers.pop():<7} "
              f"{min(centres):>9.2f} {max(centres):>9.2f}")
    print()

    # ---- Supply pins --------------------------------------------------------

    # A strap is a column of shapes that reaches over half the height. Straps
    # are listed in runs of equal pitch and equal vertical extent.
    print(f"{'supply':<7} {'layer':<10} {'straps':>6} {'width um':>9} {'first x':>9} {'last x':>9} "
          f"{'pitch um':>9} {'y from':>8} {'y to':>8}")
    pieces = []
    for name, pin in sorted(pins.items()):
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        columns = defaultdict(list)
        for layer, x0, y0, x1, y1 in pin["shapes"]:
            columns[(layer, x0, x1)].append((y0, y1))
        runs = []
        for (layer, x0, x1), spans in sorted(columns.items(), key=lambda item: item[0][1]):
            low, high = min(s[0] for s in spans), max(s[1] for s in spans)
            if high - low <= height / 2:
                pieces.append((name, layer, x0, x1, low, high, len(spans)))
                continue
            strap = (layer, round(x1 - x0, 3), low, high)
            last = runs[-1] if runs else None
            step = round(x0 - last["x"][-1], 2) if last else None
            if last and last["strap"] == strap and last["pitch"] in (None, step):
                last["pitch"] = step
                last["x"].append(x0)
            else:
                runs.append({"strap": strap, "x": [x0], "pitch": None})
        for run in runs:
            layer, strap_width, low, high = run["strap"]
            pitch = f"{run['pitch']:.2f}" if run["pitch"] else "--"
            print(f"{name:<7} {layer:<10} {len(run['x']):>6} {strap_width:>9.2f} {run['x'][0]:>9.2f} "
                  f"{run['x'][-1]:>9.2f} {pitch:>9} {low:>8.2f} {high:>8.2f}")
    for name, layer, x0, x1, low, high, count in pieces:
        print(f"{name:<7} {layer:<10} short piece of {count} shapes at x {x0:.2f} to {x1:.2f}, "
              f"y {low:.2f} to {high:.2f}")
    print()

    # ---- Obstructions and keep-out ------------------------------------------

    print("abstract obstructions")
    for layer, boxes in obstructions.items():
        full = any(box == (0.0, 0.0, width, height) for box in boxes)
        print(f"  {layer:<10} {len(boxes):>4} rectangles{'  whole outline' if full else ''}")
    print()
    corner = [(what, options, box) for what, options, box in blockages if box[0] == 0 and box[1] == 0]
    print("layout blockages at the south-west corner")
    for what, options, box in corner:
        print(f"  {what:<10} {box[0]:.2f} {box[1]:.2f} {box[2]:.2f} {box[3]:.2f} {options}".rstrip())
    return 0


if __name__ == "__main__":
    sys.exit(main())
