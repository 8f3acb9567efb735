#!/usr/bin/env python3
"""Fails on router DRC markers or negative slack after routing that signoff/pending does not list."""
import argparse
import os
import re
import sys

SLACK = re.compile(r"^routed, (\w+): slow setup (-?[\d.]+) ps \(TNS (-?[\d.]+)\), hold (-?[\d.]+) ps \(TNS (-?[\d.]+)\); "
                   r"fast setup (-?[\d.]+) ps \(TNS (-?[\d.]+)\), hold (-?[\d.]+) ps \(TNS (-?[\d.]+)\)$")


def pending_keys(path):
    keys = set()
    if os.path.exists(path):
        for line in open(path):
            words = line.split()
            if words and not words[0].startswith("#"):
                keys.add(words[0])
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("build", help="the flow's build folder")
    parser.add_argument("pending", help="signoff/pending")
    parser.add_argument("--stages", nargs="+", default=["8_2_route", "8_3_eco", "8_4_eco"],
                        help="the routing stage, then the repair stages that may keep its database")
    args = parser.parse_args()
    listed = pending_keys(args.pending)
    failures = []

    # ROUTER MARKERS
    # Each ECO round routes again unless it keeps the routed database, and then its own report counts.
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
        print(f"router markers in {os.path.basename(drc)}: {markers}")
        if markers and "route.drc" not in listed:
            failures.append(f"{markers} router markers in {os.path.basename(drc)}")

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
            key = f"route.{check}.{mode}.{corner}"
            print(f"{key}: {value:+.1f} ps" + (" (listed in pending)" if value < 0 and key in listed else ""))
            if value < 0 and key not in listed:
                failures.append(f"{key} {value:+.1f} ps")
    if modes != 2:
        failures.append(f"{modes} of 2 modes found in {report}")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(1)
    print("route check: pass")


if __name__ == "__main__":
    main()
