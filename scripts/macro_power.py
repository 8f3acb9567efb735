#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys
import tomllib

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
EDGE_PJ = 1.345                         # Liberty internal energy of every macro clock pin, on each edge


def read_table(path):
    if not os.path.exists(path):
        raise ValueError(f"no power table at {path}")
    rows = []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header == [""]:
            raise ValueError(f"{path} is empty")
        if header != COLUMNS:
            raise ValueError(f"{path}: header {header}, expected {COLUMNS}")
        for number, line in enumerate(table, 2):
            words = line.rstrip("\n").split("\t")
            try:
                values = [1e3 * float(word) for word in words[2:]]
                if len(words) != len(COLUMNS) or not all(math.isfinite(value) for value in values):
                    raise ValueError
                rows.append(words[:2] + values)
            except ValueError:
                raise ValueError(f"{path}: unparsed line {number}: {line.strip()[:120]}")
    if not rows:
        raise ValueError(f"{path}: no instances")
    return rows


def fixed_power(path):
    try:
        with open(path, "rb") as limits:
            return tomllib.load(limits).get("power", {}).get("macro_mw", {})
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise ValueError(f"limits unread: {error}")


# Both macros of a log bank share its select, and a record written or restored selects one bank of its lane.
# Both register files take every prediction on wclk and every value on rclk.
def macro_groups(args):
    log_selects = args.lanes * (args.records + args.restores)
    return [
        ("log data", "fakeram_256x64", 2 * args.lanes, 1, log_selects),
        ("log tag", "fakeram7_256x32", 2 * args.lanes, 1, log_selects),
        ("image", "fakeram7_64x256", 4, 1, args.beats_in + args.beats_out),
        ("register files", "fakeregfile_64x64", 2, 2, 2 * (args.values + args.predictions)),
    ]


def read_summary(path):
    if not os.path.exists(path):
        raise ValueError(f"no workload log at {path}")
    with open(path) as log:
        for line in log:
            match = re.match(r"BENCH summary: (\d+) cycles, .*?, (\d+) predictions written,", line)
            if match:
                return int(match.group(1)), int(match.group(2))
    raise ValueError(f"{path} has no summary line with cycles and predictions written")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table", help="sign-off's power by instance (power/instances.tsv)")
    parser.add_argument("--lanes", type=int, required=True)
    parser.add_argument("--workload-log", help="the workload run's log, whose summary line gives cycles and predictions")
    parser.add_argument("--cycles", type=int, help="clk cycles of the run that gives the activity")
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--records", type=int, required=True, help="records captured by each lane")
    parser.add_argument("--restores", type=int, required=True, help="records restored by each lane")
    parser.add_argument("--beats-in", type=int, required=True, help="image beats taken in")
    parser.add_argument("--beats-out", type=int, required=True, help="image beats replayed")
    parser.add_argument("--values", type=int, required=True)
    parser.add_argument("--predictions", type=int, help="predictions written to an entry not valid")
    parser.add_argument("--limits", help="the level's limits, whose fixed power for each macro sign-off adds")
    args = parser.parse_args()
    try:
        if args.workload_log:
            args.cycles, args.predictions = read_summary(args.workload_log)
        elif args.cycles is None or args.predictions is None:
            raise ValueError("no workload log, and no --cycles and --predictions")
        rows = read_table(args.table)
        fixed = fixed_power(args.limits) if args.limits else None
    except ValueError as error:
        print(f"FAIL {error}")
        return 1

    # GROUPS
    window_ns = args.cycles * args.period_ns
    failed = []
    print(f"macro power of {args.table}")
    print(f"activity over {args.cycles} cycles of {args.period_ns:g} ns ({window_ns:.3f} ns), "
          f"{EDGE_PJ} pJ a macro clock edge")
    print(f"{'':18} {'macros':>6} {'pins':>5} {'duty':>7} {'internal':>9} {'total':>9}   clock pins expected")
    print(f"{'':18} {'':6} {'':5} {'':7} {'mW':>9} {'mW':>9}   {'gated mW':>9} {'ungated mW':>10}")
    groups = macro_groups(args)
    macro_rows = [row for row in rows if row[1].startswith("fake")]
    expected_macros = sum(group[2] for group in groups)
    expected_pins = sum(group[2] * group[3] for group in groups)
    found_pins = 0
    gated_sum = 0.0
    ungated_sum = 0.0
    for name, cell, macros, clock_pins, selects in groups:
        found = [row for row in macro_rows if row[1] == cell]
        found_pins += len(found) * clock_pins
        pins = macros * clock_pins
        duty = selects / (pins * args.cycles)
        gated = 2 * EDGE_PJ * selects / window_ns
        ungated = 2 * EDGE_PJ * pins / args.period_ns
        gated_sum += gated
        ungated_sum += ungated
        internal = sum(row[2] for row in found)
        total = sum(row[5] for row in found)
        print(f"{name:18} {len(found):6d} {len(found) * clock_pins:5d} {duty:7.4f} {internal:9.3f} {total:9.3f}   "
              f"{gated:9.3f} {ungated:10.3f}")
        if len(found) != macros:
            failed.append(f"{name}: {len(found)} {cell} macros, expected {macros}")
        if duty > 1:
            failed.append(f"{name}: {selects} selects in {pins} pins over {args.cycles} cycles")
    unknown = sorted({row[1] for row in macro_rows} - {group[1] for group in groups})
    if unknown:
        failed.append(f"macros of no group: {', '.join(unknown)}")

    # TOTALS
    gates = [row for row in rows if row[1].startswith("ICG")]
    rest = [row for row in rows if not row[1].startswith(("fake", "ICG"))]
    totals = [("all macros", macro_rows, f"{found_pins:5d}", f"   {gated_sum:9.3f} {ungated_sum:10.3f}"),
              ("clock gates (ICG*)", gates, "", ""), ("rest", rest, "", ""), ("all instances", rows, "", "")]
    for label, selected, pins_text, expected_text in totals:
        print(f"{label:18} {len(selected):6d} {pins_text:>5} {'':7} {sum(row[2] for row in selected):9.3f} "
              f"{sum(row[5] for row in selected):9.3f}{expected_text}")
    table_total = sum(row[5] for row in rows)
    if len(macro_rows) != expected_macros or found_pins != expected_pins:
        failed.append(f"{len(macro_rows)} macros with {found_pins} clock pins, "
                      f"expected {expected_macros} with {expected_pins}")

    # FIXED MACRO POWER
    # The table holds Liberty power only. Sign-off adds the fixed power of each macro from the limits.
    if fixed is not None:
        missing = sorted({row[1] for row in macro_rows} - set(fixed))
        if missing:
            failed.append(f"{args.limits} gives no fixed power for {', '.join(missing)}")
        else:
            added = sum(fixed[row[1]] for row in macro_rows)
            print(f"fixed macro power from {args.limits}: {added:.3f} mW, with the table {table_total + added:.3f} mW")

    for line in failed:
        print(f"FAIL {line}")
    print("macro power: " + ("FAIL" if failed else "pass"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
