#!/usr/bin/env python3
"""Compares the flow's slack with sign-off's at sign-off's worst setup and hold endpoints.

A flow reading above sign-off's by more than the limit fails, because the ECO would then leave a miss. One below it
by more is listed as a miss of the agreement and does not fail: the flow then only repairs more than it needs.
"""
import argparse
import csv
import os
import sys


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
    parser.add_argument("--pending", help="signoff/pending, whose row KEY lists a flow reading above sign-off as open")
    parser.add_argument("--key", default="correlation", help="the row of the pending list")
    args = parser.parse_args()
    listed = False
    if args.pending:
        if not os.path.exists(args.pending):
            parser.error(f"no pending list at {args.pending}")
        listed = any(line.split()[:1] == [args.key] for line in open(args.pending))

    failed = []
    missed = []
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
                failed.append(f"{check}: the flow reads {endpoint} {gap:+.2f} ps above sign-off, over {limit:g} ps")
            elif gap < -limit:
                missed.append(f"{check}: the flow reads {endpoint} {gap:+.2f} ps below sign-off, over {limit:g} ps")
        if gaps:
            within = sum(1 for gap in gaps if gap <= limit)
            print(f"  {within} of {len(worst)} within {limit:g} ps, largest gap {max(gaps):.2f} ps")
    for line in missed:
        print(f"MISS {line}")
    above = [line for line in failed if "above sign-off" in line]
    if listed:
        for line in above:
            print(f"PENDING {args.key}: {line}")
        failed = [line for line in failed if line not in above]
        if not above:
            failed.append(f"{args.key} is listed in {args.pending}, but the flow reads no endpoint above sign-off")
    for line in failed:
        print(f"FAIL {line}")
    verdict = "FAIL" if failed else "pass"
    if missed:
        verdict += f", {len(missed)} below sign-off beyond the limit"
    print(f"correlation: {verdict}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
