#!/usr/bin/env python3
"""Shapes of a metal-only revision against its base, from the two DEFs.

Reports the nets whose wiring differs, the routing and cut layers whose
shapes differ (each one a mask of the revision), and whether the cells,
their places and the special nets (grid) are unchanged. With --layers, the
revision fails if a shape differs on any other layer; with --nets, if a net
outside the list is routed differently.
"""

import argparse
import re
import sys


def sections(path):
    text = open(path).read()
    found = {}
    for name in ("COMPONENTS", "SPECIALNETS", "NETS", "PINS"):
        start = re.search(r"^%s (\d+) ;" % name, text, re.M)
        if not start:
            sys.exit("%s: no %s section" % (path, name))
        end = text.index("END %s" % name, start.end())
        found[name] = text[start.end():end]
        count = len(statements(found[name]))
        if count != int(start.group(1)):
            sys.exit("%s: %d items read in %s, %s declared" % (path, count, name, start.group(1)))
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    found["units"] = int(units.group(1)) if units else 1000
    return found


def statements(body):
    """Each '- name ... ;' item of a section, as name -> text."""
    items = {}
    for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", body, re.M | re.S):
        items[match.group(1)] = match.group(2)
    return items


def shapes(text):
    """Wire and via shapes of a net's routing, as (layer, shape) pairs."""
    found = set()
    for part in re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)|\bNEW\b", text)[1:]:
        tokens = part.split()
        if not tokens:
            continue
        layer = tokens[0]
        rest = " ".join(tokens[1:])
        rest = re.split(r"\+ ", rest)[0]

        # A rectangle's offsets follow its point in brackets of their own, and
        # are no point of the path.
        rect = re.search(r"RECT \( ([^)]*) \)", rest)
        path = re.sub(r"RECT \( [^)]* \)", " ", rest)
        points = re.findall(r"\( ([^)]*) \)", path)
        vias = re.findall(r"\)\s+([A-Za-z]\w*)", path)
        # Each segment, and each via with its point, is one shape.
        coordinates = []
        last = None
        for point in points:
            values = point.split()
            x = values[0] if values[0] != "*" else (last[0] if last else "*")
            y = values[1] if len(values) > 1 and values[1] != "*" else (last[1] if last else "*")
            last = (x, y)
            coordinates.append((x, y))
        for a, b in zip(coordinates, coordinates[1:]):
            found.add((layer, "wire %s %s %s %s" % (a + b)))
        if len(coordinates) == 1 and not vias:
            found.add((layer, "point %s %s" % coordinates[0]))
        if rect:
            found.add((layer, "rect %s @ %s %s" % ((rect.group(1),) + coordinates[0])))
        for via in vias:
            if via == "RECT" or via == "MASK":
                continue
            found.add((via, "via at %s %s" % coordinates[-1]))
    return found


def via_layers(via_name):
    """The cut and metal layers a via touches, from its name (Via1.. ViaN, TopVia)."""
    match = re.match(r"(?i)via(\d+)", via_name)
    if match:
        n = int(match.group(1))
        return ["Via%d" % n, "Metal%d" % n, "Metal%d" % (n + 1)]
    match = re.match(r"(?i)topvia(\d+)", via_name)
    if match:
        return ["TopVia%s" % match.group(1)]
    return [via_name]


def changed_nets(base_nets, revision_nets):
    """Nets whose shapes differ, as name -> (shapes before, shapes after)."""
    changed = {}
    for name in sorted(set(base_nets) | set(revision_nets)):
        before = shapes(base_nets.get(name, ""))
        after = shapes(revision_nets.get(name, ""))
        if before != after:
            changed[name] = (before, after)
    return changed


def touched_layers(layer, shape):
    """Layers one shape lies on: a via's cut and both its metals, else its own."""
    return via_layers(layer) if "via" in shape else [layer]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base")
    parser.add_argument("revision")
    parser.add_argument("--layers", help="comma-separated layers that may differ")
    parser.add_argument("--nets", help="comma-separated nets that may be routed again")
    parser.add_argument("--report", help="file for the report")
    args = parser.parse_args()

    base = sections(args.base)
    revision = sections(args.revision)
    lines = []
    failures = []

    base_cells = statements(base["COMPONENTS"])
    revision_cells = statements(revision["COMPONENTS"])
    moved = [name for name in base_cells if revision_cells.get(name) != base_cells[name]]
    added = [name for name in revision_cells if name not in base_cells]
    lines.append("cells: %d in the base, %d added, %d removed, moved or resized"
                 % (len(base_cells), len(added), len(moved)))
    if moved or added:
        failures.append("cells differ: %s" % ", ".join((added + moved)[:10]))
    if statements(base["SPECIALNETS"]) != statements(revision["SPECIALNETS"]):
        failures.append("the special nets (grid) differ")
        lines.append("special nets: differ")
    else:
        lines.append("special nets: unchanged")
    if statements(base["PINS"]) != statements(revision["PINS"]):
        failures.append("the pins differ")
        lines.append("pins: differ")
    else:
        lines.append("pins: unchanged")

    base_nets = statements(base["NETS"])
    revision_nets = statements(revision["NETS"])
    changed = changed_nets(base_nets, revision_nets)

    layers = {}
    for name, (before, after) in changed.items():
        for layer, shape in before ^ after:
            for touched in touched_layers(layer, shape):
                layers.setdefault(touched, set()).add(name)
    lines.append("nets routed differently: %d" % len(changed))
    for name in sorted(changed):
        before, after = changed[name]
        lines.append("  %-40s %5d shapes removed, %5d added" % (name, len(before - after), len(after - before)))
    lines.append("layers with differing shapes: %s" % (", ".join(sorted(layers)) or "none"))
    for layer in sorted(layers):
        lines.append("  %-10s %d nets" % (layer, len(layers[layer])))

    if args.layers is not None:
        allowed = set(args.layers.split(",")) if args.layers else set()
        outside = sorted(set(layers) - allowed)
        if outside:
            failures.append("shapes differ on %s, outside %s" % (", ".join(outside), args.layers))
    if args.nets is not None:
        allowed = set(args.nets.split(","))
        outside = sorted(set(changed) - allowed)
        if outside:
            failures.append("%d nets outside the change routed again: %s"
                            % (len(outside), ", ".join(outside[:10])))

    for failure in failures:
        lines.append("FAIL %s" % failure)
    if not failures:
        lines.append("PASS the revision differs from the base in wiring only, on the layers above")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.report:
        open(args.report, "w").write(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
