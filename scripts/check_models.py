#!/usr/bin/env python3
#------------------------------------------------------------------------------
# check_models.py
# Clock-to-output order of the block's corner models
#------------------------------------------------------------------------------

import argparse
import re
import sys

# A fast arc above this share of its slow value counts as a leak of the slow
# corner into the fast model.
MAX_FAST_SHARE = 0.80

GROUP = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')
FIRST_VALUE = re.compile(r'values\s*\(\s*"\s*([-0-9.eE+]+)')
EDGES = {"rising_edge", "falling_edge"}
TABLES = {"cell_rise", "cell_fall"}


def clock_to_output(path):
    """Clock-to-output arcs of a Liberty file, as a dict of (pin, related
    pin, ordinal of the timing group on the pin, table) to the table's first
    value, at the least clock slew and load."""
    arcs = {}
    stack = []
    timing = None
    ordinal = {}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            group = GROUP.match(line)
            if group:
                kind, name = group.groups()
                stack.append((kind, name))
                if kind == "timing":
                    pin = next((n for k, n in reversed(stack) if k == "pin"), None)
                    if pin is None:
                        raise ValueError(f"{path}:{number}: timing group outside a pin")
                    ordinal[pin] = ordinal.get(pin, 0) + 1
                    timing = {"pin": pin, "ordinal": ordinal[pin], "type": None, "related": None}
                elif kind in TABLES and timing is not None:
                    timing["table"] = kind
                continue

            attribute = ATTRIBUTE.match(line)
            if attribute and timing is not None and stack and stack[-1][0] == "timing":
                key, value = attribute.groups()
                if key == "timing_type":
                    timing["type"] = value.strip()
                elif key == "related_pin":
                    timing["related"] = value.strip()

            value = FIRST_VALUE.search(line)
            if value and timing is not None and stack and stack[-1][0] in TABLES:
                if timing["type"] in EDGES:
                    key = (timing["pin"], timing["related"], timing["ordinal"], stack[-1][0])
                    arcs[key] = float(value.group(1))

            for _ in range(line.count("}")):
                if not stack:
                    raise ValueError(f"{path}:{number}: unbalanced brace")
                kind, _ = stack.pop()
                if kind == "timing":
                    timing = None
    if stack:
        raise ValueError(f"{path}: {len(stack)} groups left open at the end")
    return arcs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("slow")
    parser.add_argument("typical")
    parser.add_argument("fast")
    args = parser.parse_args()

    corners = {}
    for corner in ("slow", "typical", "fast"):
        try:
            corners[corner] = clock_to_output(getattr(args, corner))
        except (OSError, ValueError) as error:
            print(f"FAIL models: {error}")
            return 1
        if not corners[corner]:
            print(f"FAIL models: no clock-to-output arc in the {corner} model")
            return 1

    failures = 0
    keys = set(corners["slow"])
    for corner in ("typical", "fast"):
        if set(corners[corner]) != keys:
            print(f"FAIL models: the {corner} model has other clock-to-output arcs than the slow one")
            return 1

    worst_key, worst_share = None, 0.0
    for key in sorted(keys):
        slow, typical, fast = (corners[corner][key] for corner in ("slow", "typical", "fast"))
        share = fast / slow
        if share > worst_share:
            worst_key, worst_share = key, share
        if not fast < typical < slow or share > MAX_FAST_SHARE:
            failures += 1
            if failures <= 20:
                pin, related, ordinal, table = key
                print(f"FAIL models: {pin} from {related} (timing group {ordinal}, {table}): "
                      f"slow {slow:.4f}, typical {typical:.4f}, fast {fast:.4f} ns")

    pin, related, ordinal, table = worst_key
    print(f"models: {len(keys)} clock-to-output tables, largest fast share {100 * worst_share:.1f}% "
          f"of slow at {pin} ({table})")
    if failures:
        print(f"FAIL models: {failures} tables out of order or with fast above "
              f"{100 * MAX_FAST_SHARE:.0f}% of slow")
        return 1
    print(f"PASS models: fast below typical below slow, fast at most "
          f"{100 * MAX_FAST_SHARE:.0f}% of slow, in every clock-to-output table")
    return 0


if __name__ == "__main__":
    sys.exit(main())
