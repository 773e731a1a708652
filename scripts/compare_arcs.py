#!/usr/bin/env python3
#------------------------------------------------------------------------------
# compare_arcs.py
# Table of model arcs against the routed block
#------------------------------------------------------------------------------

import argparse
import sys

# Arcs that differ by more than this share of the block's own figure are
# listed for a written cause.
LISTED_SHARE = 0.05

ARCS = ("setup", "hold", "clock_to_output_max", "clock_to_output_min")


def read_figures(path):
    figures = {}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                raise ValueError(f"{path}:{number}: expected three fields: {line.strip()}")
            name, arc, value = fields
            figures[(name, arc)] = float(value)
    if not figures:
        raise ValueError(f"{path}: no figures")
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("runs", nargs="+", metavar="REVISION MODEL BLOCK",
                        help="a revision's name, its model figures and its block figures")
    args = parser.parse_args()
    if len(args.runs) % 3:
        parser.error("give the revision, model figures and block figures in threes")

    rows, arrivals, listed = [], [], []
    for at in range(0, len(args.runs), 3):
        revision, model_path, block_path = args.runs[at:at + 3]
        try:
            model = read_figures(model_path)
            block = read_figures(block_path)
        except (OSError, ValueError) as error:
            print(f"compare_arcs: {error}")
            return 1
        arcs = [key for key in block if key[1] in ARCS]
        if not arcs or sorted(arcs) != sorted(model):
            print(f"compare_arcs: {revision}: the model and block figures name other arcs")
            return 1
        for key in arcs:
            difference = model[key] - block[key]
            share = abs(difference) / abs(block[key]) if block[key] else float("inf")
            rows.append((revision, *key, model[key], block[key], difference, share))
            if share > LISTED_SHARE:
                listed.append(rows[-1])
        arrivals += [(revision, name, value) for (name, arc), value in block.items()
                     if arc == "mean_clock_arrival"]

    lines = [
        "Port arcs at the slow corner in the functional mode, timing model read at a top",
        "level against the routed block with its slow parasitics. Times in ns count from",
        "the clock edge at the block's clock port, and data from the port.",
        "",
        f"{'revision':<9} {'port':<13} {'arc':<20} {'model':>8} {'block':>8} {'diff ps':>8} {'diff %':>7}",
    ]
    for revision, port, arc, model, block, difference, share in rows:
        lines.append(f"{revision:<9} {port:<13} {arc:<20} {model:>8.4f} {block:>8.4f} "
                     f"{1000 * difference:>8.1f} {100 * share:>7.1f}")
    lines.append("")
    lines.append(f"arcs that differ by more than {100 * LISTED_SHARE:.0f}%: "
                 + (", ".join(f"{r[0]} {r[1]} {r[2]}" for r in listed) if listed else "none"))
    lines.append("")
    lines.append("Mean clock arrival at the block's registers (slow corner), from which the port")
    lines.append("budgets count")
    lines.append("")
    lines.append(f"{'revision':<9} {'clock':<8} {'ns':>8}")
    for revision, name, value in arrivals:
        lines.append(f"{revision:<9} {name:<8} {value:>8.4f}")

    with open(args.out, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
