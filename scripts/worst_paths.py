#!/usr/bin/env python3
#------------------------------------------------------------------------------
# worst_paths.py
# Worst paths per clock from sign-off timing reports
#------------------------------------------------------------------------------
"""Lists the worst setup paths of each clock at the slow corner and the worst
hold paths at the fast corner, from the path reports of one or more sign-off
runs, as an RST table. Each row gives the clock arrival at the start and end
points, the data path delay and its largest stage, which tells what limits the
path. A report that holds no path of a clock, or a path that can't be read,
fails the script."""

import argparse
import re
import sys

SLOW = "slow_1p08V_125C"
FAST = "fast_1p32V_m40C"

STAGE = re.compile(r"^\s*(?:\d+\s+[\d.]+\s+)?[\d.]+\s+(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)")
PORT  = re.compile(r"^\s*(?:\d+\s+[\d.]+\s+)?[\d.]+\s+(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)\s+\((in|out)\)")


def read_paths(path):
    text = open(path).read()
    blocks = re.split(r"\n(?=Startpoint: )", text)
    paths = []
    for block in blocks:
        if not block.lstrip().startswith("Startpoint:"):
            continue
        fields = {}
        for key, pattern in (("start", r"Startpoint: (\S+)"), ("end", r"Endpoint: (\S+)"),
                             ("group", r"Path Group: (\S+)"), ("slack", r"(-?[\d.]+)\s+slack")):
            match = re.search(pattern, block)
            if not match:
                raise SystemExit(f"FAIL {path}: no {key} in a path that starts "
                                 f"{block.splitlines()[0]!r}")
            fields[key] = match.group(1)
        fields["slack"] = float(fields["slack"])
        fields.update(read_stages(path, block, fields["start"], fields["end"]))
        paths.append(fields)
    return paths


def read_stages(path, block, start, end):
    """Clock arrival at both ends, data delay and the data path's largest stage"""
    launch, capture = block.split("data arrival time", 1)
    stages = []
    for line in launch.splitlines():
        match = STAGE.match(line) or PORT.match(line)
        if match:
            stages.append((float(match.group(1)), float(match.group(2)), match.group(3)))
    start_pins = [i for i, s in enumerate(stages) if s[2] == start or s[2].startswith(start + "/")]
    if not start_pins:
        raise SystemExit(f"FAIL {path}: start point {start} not found in its path")

    # The launch clock ends at the start point's clock pin; the data path
    # follows it. A port starts the data path itself.
    first = start_pins[0]
    if stages[first][2] == start:
        clock_at_start = stages[first][1] - stages[first][0]
        data = stages[first:]
    else:
        clock_at_start = stages[first][1]
        data = stages[first + 1:]
    if not data:
        raise SystemExit(f"FAIL {path}: no data path after {start}")
    arrival = data[-1][1]
    largest = max(data, key=lambda s: s[0])

    clock_at_end = None
    for line in capture.splitlines():
        match = STAGE.match(line)
        if match and (match.group(3).startswith(end + "/") or match.group(3) == end):
            clock_at_end = float(match.group(2))
    return {"clock_start": clock_at_start, "clock_end": clock_at_end,
            "data": arrival - clock_at_start, "largest": largest}


def kind(path):
    start, end = path["start"], path["end"]
    if path["group"] == "asynchronous":
        return "reset"
    if "u_macro" in start and "u_macro" not in end:
        return "SRAM read"
    if "u_macro" in end:
        return "SRAM input"
    if "[" in start and "." not in start or start in ("cmd_valid", "sad_valid", "dec_ready", "col_valid"):
        return "input port"
    if "." not in end:
        return "output port"
    return "register"


def short(name):
    return name.replace("$_DFF_P_", "").replace("$_DFF_PP0_", "").replace("$_DFFE_PP_", "") \
               .replace("$_DFF_PN0_", "").replace("$_DFFE_PP0P_", "").replace(".g_512x32.u_macro", " (SRAM)") \
               .replace(".g_256x32.u_macro", " (SRAM)")


def rows(run, mode, side, corner, count):
    report = f"{run}/timing/{mode}/{corner}/{side}.rpt"
    paths = read_paths(report)
    out = []
    for clock in ("clk", "ms_clk"):
        chosen = sorted((p for p in paths if p["group"] == clock), key=lambda p: p["slack"])[:count]
        if not chosen:
            raise SystemExit(f"FAIL {report}: no {side} path of {clock}")
        for path in chosen:
            stage = path["largest"]
            clock_end = "--" if path["clock_end"] is None else f"{path['clock_end']:.3f}"
            out.append([clock, f"{path['slack']:+.3f}", short(path["start"]), short(path["end"]),
                        kind(path), f"{path['clock_start']:.3f}", clock_end, f"{path['data']:.3f}",
                        f"{short(stage[2])} {stage[0]:.3f}"])
    return out


def table(header, body):
    widths = [max(len(r[i]) for r in [header] + body) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    lines = [rule, "  ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(c.ljust(w) for c, w in zip(r, widths)).rstrip() for r in body]
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", metavar="NAME=FOLDER",
                        help="a sign-off run's name and its output folder")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--count", type=int, default=3)
    args = parser.parse_args()

    header = ["Clock", "Slack ns", "Start", "End", "Kind", "Launch ns", "Capture ns",
              "Data ns", "Largest stage, ns"]
    for item in args.runs:
        name, _, folder = item.partition("=")
        if not folder:
            raise SystemExit(f"FAIL {item}: give NAME=FOLDER")
        for side, corner, title in (("setup", SLOW, "setup at slow"), ("hold", FAST, "hold at fast")):
            print(f"{name}, {args.mode} mode, {title} (run folder {folder})\n")
            print(table(header, rows(folder, args.mode, side, corner, args.count)))
            print()


if __name__ == "__main__":
    sys.exit(main())
