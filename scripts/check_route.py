#!/usr/bin/env python3
"""Fails on router DRC markers or negative slack after routing beyond the figures that signoff/pending lists."""
import argparse
import os
import re
import sys

import pending_rows

SLACK = re.compile(r"^routed, (\w+): slow setup (-?[\d.]+) ps \(TNS (-?[\d.]+)\), hold (-?[\d.]+) ps \(TNS (-?[\d.]+)\); "
                   r"fast setup (-?[\d.]+) ps \(TNS (-?[\d.]+)\), hold (-?[\d.]+) ps \(TNS (-?[\d.]+)\)$")


def figure(path, key, unit):
    """The one figure of row KEY, or None where the list has no such row."""
    row = pending_rows.figures(path, key, (unit,))
    return row[None] if row else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("build", help="the flow's build folder")
    parser.add_argument("pending", help="signoff/pending")
    parser.add_argument("--stages", nargs="+", default=["8_2_route", "8_3_eco", "8_4_eco"],
                        help="the routing stage, then the repair stages that may keep its database")
    parser.add_argument("--level", required=True, help="the level whose rows, LEVEL.route.*, list its misses")
    args = parser.parse_args()
    failures = []

    # ROUTER MARKERS
    # Each ECO round routes again unless it keeps the routed database, and then its own report counts.
    drc_key = f"{args.level}.route.drc"
    drc_row = figure(args.pending, drc_key, ("marker", 0))
    worst_markers = 0
    reports = [os.path.join(args.build, f"{args.stages[0]}_drc.rpt")]
    for stage in args.stages[1:]:
        eco = os.path.join(args.build, f"{stage}.rpt")
        if not os.path.exists(eco):
            sys.exit(f"FAIL no ECO report at {eco}")
        if "the routed database is kept as it is" not in open(eco).read():
            reports.append(os.path.join(args.build, f"{stage}_drc.rpt"))
    for drc in reports:
        if not os.path.exists(drc):
            sys.exit(f"FAIL no router DRC report at {drc}")
        markers = sum(1 for line in open(drc) if line.startswith("violation type"))
        worst_markers = max(worst_markers, markers)
        print(f"router markers in {os.path.basename(drc)}: {markers}")
        if markers and not drc_row:
            failures.append(f"{markers} router markers in {os.path.basename(drc)}")
        elif markers and pending_rows.over(markers, drc_row.values[0], 0):
            failures.append(f"{markers} router markers in {os.path.basename(drc)}, over {drc_key}'s {drc_row.text}")
        elif markers:
            print(f"PENDING {drc_key}: {markers} router markers in {os.path.basename(drc)}; listed as {drc_row.text}")

    if drc_row and not worst_markers:
        failures.append(f"{drc_key} is listed as {drc_row.text}, but the router left no marker")

    # SLACK
    report = os.path.join(args.build, "9_final.rpt")
    if not os.path.exists(report):
        sys.exit(f"FAIL no final timing report at {report}")
    modes = 0
    for line in open(report):
        match = SLACK.match(line.strip())
        if not match:
            continue
        modes += 1
        mode = match.group(1)
        figures = dict(zip(["slow.setup", "slow.hold", "fast.setup", "fast.hold"],
                           (float(match.group(i)) for i in (2, 4, 6, 8))))
        for name, value in figures.items():
            corner, check = name.split(".")
            key = f"{args.level}.route.{check}.{mode}.{corner}"
            row = figure(args.pending, key, ("ps", 1))
            print(f"{key}: {value:+.1f} ps")
            if value < 0 and not row:
                failures.append(f"{key} {value:+.1f} ps")
            elif value < 0 and pending_rows.over(-value, -row.values[0], 1):
                failures.append(f"{key} {value:+.1f} ps, below its row's {row.text}")
            elif value < 0:
                print(f"PENDING {key}: {value:+.1f} ps; listed as {row.text}")
            elif row:
                failures.append(f"{key} is listed as {row.text}, but reads {value:+.1f} ps")
    if modes != 2:
        failures.append(f"{modes} of 2 modes found in {report}")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(1)
    print("route check: pass")


if __name__ == "__main__":
    try:
        main()
    except pending_rows.RowError as error:
        sys.exit(f"FAIL {error}")
