#!/usr/bin/env python3
"""Compares the flow's slack with sign-off's at sign-off's worst setup and hold endpoints.

A flow reading above sign-off's by more than the limit fails, because the ECO would then leave a miss. One below it
by more is listed as a miss of the agreement and does not fail: the flow then only repairs more than it needs.
"""
import argparse
import csv
import os
import sys

import pending_rows


def signoff_slacks(path, kind):
    """Endpoint slacks in ps of one kind (max or min) from sign-off's timing facts."""
    slacks = {}
    with open(path) as facts:
        for line in facts:
            words = line.rstrip("\n").split("\t")
            if words[0] != "slack" or words[1] != kind:
                continue
            if len(words) < 6:
                raise ValueError(f"{path}: unread slack line: {line.strip()}")
            endpoint = words[5]
            slack = 1000.0 * float(words[4])
            slacks[endpoint] = min(slack, slacks.get(endpoint, slack))
    if not slacks:
        raise ValueError(f"{path}: no {kind} slacks")
    return slacks


def flow_slacks(path, check):
    slacks = {}
    with open(path) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            if row["check"] == check:
                slacks[row["endpoint"]] = min(float(row["slack_ps"]), slacks.get(row["endpoint"], float("inf")))
    if not slacks:
        raise ValueError(f"{path}: no {check} endpoints")
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("endpoints", help="the flow's worst endpoints (9_final_endpoints.tsv)")
    parser.add_argument("signoff", help="sign-off's timing folder of the main mode")
    parser.add_argument("--paths", type=int, default=20)
    parser.add_argument("--setup-ps", type=float, default=2.0)
    parser.add_argument("--hold-ps", type=float, default=0.5)
    parser.add_argument("--pending", help="signoff/pending, whose row KEY may list the largest gap above sign-off")
    parser.add_argument("--key", default="correlation", help="the row of the pending list")
    args = parser.parse_args()
    row = None
    if args.pending:
        try:
            row = pending_rows.figures(args.pending, args.key, (("ps", 2),), ("setup", "hold"))
        except pending_rows.RowError as error:
            print(f"FAIL {error}")
            print("correlation: FAIL")
            return 1

    failed = []
    missed = []
    above = {}
    for check, corner, kind, limit in (("setup", "SS", "max", args.setup_ps), ("hold", "FF", "min", args.hold_ps)):
        reference = signoff_slacks(os.path.join(args.signoff, corner, "sta.tsv"), kind)
        flow = flow_slacks(args.endpoints, check)
        worst = sorted(reference.items(), key=lambda item: item[1])[:args.paths]
        print(f"{check} at {corner}, sign-off's {len(worst)} worst endpoints")
        print(f"  {'sign-off':>9} {'flow':>9} {'flow - sign-off':>15}  endpoint")
        gaps = []
        for endpoint, slack in worst:
            if endpoint not in flow:
                print(f"  {slack:9.2f} {'-':>9} {'-':>15}  {endpoint}")
                failed.append(f"{check}: {endpoint} is not among the flow's worst endpoints")
                continue
            gap = flow[endpoint] - slack
            gaps.append(abs(gap))
            print(f"  {slack:9.2f} {flow[endpoint]:9.2f} {gap:+15.2f}  {endpoint}")
            if gap > limit:
                above.setdefault(check, []).append(
                    (gap, f"{check}: the flow reads {endpoint} {gap:+.2f} ps above sign-off, over {limit:g} ps"))
            elif gap < -limit:
                missed.append(f"{check}: the flow reads {endpoint} {gap:+.2f} ps below sign-off, over {limit:g} ps")
        if gaps:
            within = sum(1 for gap in gaps if gap <= limit)
            print(f"  {within} of {len(worst)} within {limit:g} ps, largest gap {max(gaps):.2f} ps")
    for line in missed:
        print(f"MISS {line}")

    # OPEN ITEMS
    # A check's readings above sign-off stand open while its row's figure covers the largest gap.
    for check, found in above.items():
        figure = (row or {}).get(check)
        lines = [line for _, line in found]
        if row is None:
            failed += lines
        elif figure is None:
            failed += [f"{line}; {args.key} gives no figure for {check}" for line in lines]
        elif pending_rows.over(max(gap for gap, _ in found), figure.values[0], 2):
            failed += [f"{line}; over {args.key}'s {figure.text}" for line in lines]
        else:
            for line in lines:
                print(f"PENDING {args.key}: {line}; listed as {figure.text}")
    for check, figure in (row or {}).items():
        if check not in above:
            failed.append(f"{args.key} gives {figure.text}, but the flow reads no {check} endpoint above sign-off "
                          f"beyond the limit")
    for line in failed:
        print(f"FAIL {line}")
    verdict = "FAIL" if failed else "pass"
    if missed:
        verdict += f", {len(missed)} below sign-off beyond the limit"
    print(f"correlation: {verdict}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
