#!/usr/bin/env python3
"""Timing arcs that moved between two Liberty views of a block, as a reStructuredText table."""
import argparse
import re
import sys

PIN = re.compile(r"\n\s*pin\s*\(")
TIMING = re.compile(r"timing\s*\(\s*\)\s*\{(.*?)\n\s*\}\s*\n", re.S)
NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:[eE]-?\d+)?")


def read_arcs(path):
    text = open(path).read()
    if "time_unit : \"1ps\"" not in text:
        sys.exit(f"FAIL {path}: time unit is not 1ps")
    arcs = {}
    for block in PIN.split(text)[1:]:
        pin = block.split(")")[0].strip().strip('"')
        for timing in TIMING.finditer(block):
            body = timing.group(1)
            related = re.search(r"related_pin\s*:\s*\"?([^\";]+)\"?", body)
            kind = re.search(r"timing_type\s*:\s*\"?([^\";]+)\"?", body)
            values = [float(number) for table in re.findall(r"values\s*\(([^)]*)\)", body)
                      for number in NUMBER.findall(table)]
            if not values:
                sys.exit(f"FAIL {path}: an arc of {pin} has no values")
            arcs[(pin, related.group(1) if related else "", kind.group(1) if kind else "")] = values
    if not arcs:
        sys.exit(f"FAIL {path}: no timing arcs read")
    return arcs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", nargs=3, action="append", required=True, metavar=("NAME", "BEFORE", "AFTER"))
    parser.add_argument("--threshold", type=float, default=1.0, help="ps of change below which an arc is left out")
    args = parser.parse_args()

    rows = {}
    for name, before_path, after_path in args.corner:
        before, after = read_arcs(before_path), read_arcs(after_path)
        if set(before) != set(after):
            sys.exit(f"FAIL {name}: the views' arcs differ: {sorted(set(before) ^ set(after))[:5]}")
        for key in before:
            if len(before[key]) != len(after[key]):
                sys.exit(f"FAIL {name}: the tables of {key} differ in size")
            change = max((b - a for a, b in zip(before[key], after[key])), key=abs)
            rows.setdefault(key, {})[name] = change
    corners = [name for name, _, _ in args.corner]
    moved = {key: changes for key, changes in rows.items()
             if any(abs(value) >= args.threshold for value in changes.values())}

    print(".. list-table::")
    print("   :header-rows: 1\n")
    print("   * - Pin\n     - Arc")
    for name in corners:
        print(f"     - {name} (ps)")
    for (pin, related, kind), changes in sorted(moved.items()):
        print(f"   * - ``{pin}``\n     - {kind} from ``{related}``" if related else f"   * - ``{pin}``\n     - {kind}")
        for name in corners:
            print(f"     - {changes[name]:+.1f}")
    print(f"\n{len(moved)} of {len(rows)} arcs moved by {args.threshold:g} ps or more at some corner.")
    return 0


if __name__ == "__main__":
    sys.exit(main())
