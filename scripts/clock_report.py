#!/usr/bin/env python3
import argparse
import csv
import os
import re
import statistics
import sys

import pending_rows

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
CORNERS = ("slow", "typical", "fast")
WINDOW_FIGURE = (("pin", 0), ("ps", 1))
SLEW_FIGURE = (("ps", 1),)


def liberty_latency(path, pins):
    """Largest max_clock_tree_path latency of each clock pin, in ps; 0 where the model gives none."""
    text = open(path).read()
    unit = re.search(r'time_unit\s*:\s*"1(ns|ps)"', text)
    if not unit:
        raise ValueError(f"{path}: no time_unit")
    scale = 1000.0 if unit.group(1) == "ns" else 1.0
    latency = {}
    for pin in pins:
        start = re.search(r"\bpin\s*\(\s*\"?%s\"?\s*\)\s*\{" % re.escape(pin), text)
        if not start:
            raise ValueError(f"{path}: no pin {pin}")
        depth, end = 0, start.end() - 1
        for end in range(start.end() - 1, len(text)):
            depth += {"{": 1, "}": -1}.get(text[end], 0)
            if depth == 0:
                break
        body = text[start.end():end]
        values = []
        for group in re.finditer(r"timing_type\s*:\s*max_clock_tree_path\b(.*?)(?=\btiming\s*\(|\Z)", body, re.S):
            for table in re.finditer(r"values\s*\(([^;]*)\)", group.group(1)):
                values += [float(v) for v in re.findall(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?", table.group(1))]
        latency[pin] = scale * max(values) if values else 0.0
    return latency


def group_body(text, start):
    """The text between the brace that opens at start and the one that closes it."""
    depth = 0
    for end in range(start, len(text)):
        depth += {"{": 1, "}": -1}.get(text[end], 0)
        if depth == 0:
            return text[start + 1:end]
    raise ValueError(f"unclosed group at character {start}")


def liberty_clock_pins(path):
    """Pins that the model marks with clock : true."""
    text = open(path).read()
    pins = []
    for start in re.finditer(r"\bpin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", text):
        if re.search(r"\bclock\s*:\s*\"?true\b", group_body(text, start.end() - 1)):
            pins.append(start.group(1))
    return pins


def block_masters(lef_dir):
    """LEF macros of class BLOCK in the platform, the SRAM and register file models."""
    blocks = set()
    for name in sorted(os.listdir(lef_dir)):
        if not name.endswith(".lef"):
            continue
        macro = None
        for line in open(os.path.join(lef_dir, name)):
            words = line.split()
            if words[:1] == ["MACRO"] and len(words) == 2:
                macro = words[1]
            elif macro and words[:2] == ["CLASS", "BLOCK"]:
                blocks.add(macro)
    return blocks


def design_macro_clock_pins(def_path, platform):
    """Every clock pin of every macro in the layout, by the Liberty clock attribute of its model."""
    text = open(def_path).read()
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise ValueError(f"{def_path}: no COMPONENTS section")
    blocks = block_masters(os.path.join(platform, "lef"))
    clock_pins = {}
    expected = set()
    for name, master in re.findall(r"^\s*- (\S+) (\S+)", section.group(1), re.M):
        if master not in blocks:
            continue
        if master not in clock_pins:
            clock_pins[master] = liberty_clock_pins(os.path.join(platform, "lib", "NLDM", f"{master}.lib"))
            if not clock_pins[master]:
                raise ValueError(f"{master}: the model marks no pin as a clock")
        expected |= {f"{name.replace(chr(92), '')}/{pin}" for pin in clock_pins[master]}
    if not expected:
        raise ValueError(f"{def_path}: no macro of class BLOCK")
    return expected


def clock_slew_limit(sdc_path):
    """The SDC's set_max_transition on clock paths, if any, in its own units."""
    for line in open(sdc_path):
        words = line.split("#")[0].split()
        if words[:1] == ["set_max_transition"] and "-clock_path" in words:
            numbers = [w for w in words[1:] if re.fullmatch(r"\d+\.?\d*", w)]
            if not numbers:
                raise ValueError(f"{sdc_path}: unread set_max_transition: {line.strip()}")
            return float(numbers[0])
    return None


def held_to_row(key, row, misses, limit, worse):
    """Each corner's misses as open items where the row's figure at that corner covers them, else as failures."""
    open_items, failed = [], []
    for corner, found in misses.items():
        figure = (row or {}).get(corner)
        lines = [miss[-1] for miss in found]
        if not found:
            if figure:
                failed.append(f"{key} gives {figure.text}, but at {corner} every pin lies within {limit}")
        elif row is None:
            failed += lines
        elif figure is None:
            failed += [f"{line}; {key} gives no figure at {corner}" for line in lines]
        elif worse(found, figure):
            failed += [f"{line}; over {key}'s {figure.text}" for line in lines]
        else:
            open_items += [f"{line}; listed as {figure.text}" for line in lines]
    for corner, figure in (row or {}).items():
        if corner not in misses:
            failed.append(f"{key} gives {figure.text}, but no {corner} table is judged against {limit}")
    return open_items, failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tables", nargs="+", help="[STAGE:]CORNER:MODE:FILE, from clock_report.tcl")
    parser.add_argument("--macros-only", action="store_true",
                        help="judge the macro window alone, as for a stage before the final layout")
    parser.add_argument("--unjudged", action="append", default=[], help="a stage that is printed and not judged")
    parser.add_argument("--platform", default=PLATFORM)
    parser.add_argument("--sdc", default=os.path.join(ROOT, "constraints", "rbu.sdc"))
    parser.add_argument("--skew-max", type=float, default=60.0, help="ps, the specification's skew limit")
    parser.add_argument("--insertion-max", type=float, default=380.0, help="ps, the specification's insertion limit")
    parser.add_argument("--def", dest="def_file", required=True,
                        help="the layout whose macro clock pins the tree must reach, every one that the macro's "
                             "Liberty model marks as a clock")
    parser.add_argument("--macro-window", type=float, default=10.0,
                        help="ps, how far the plan lets a macro pin lie from the register mean")
    parser.add_argument("--pending", help="signoff/pending, whose row KEY may list the window's misses by corner")
    parser.add_argument("--key", default="clock.macro_window", help="the row of the pending list for the window")
    parser.add_argument("--clock-slew-max", type=float,
                        help="ps, a slew limit for every pin of the clock network, judged on the typical tables "
                             "where any are given and on every table otherwise")
    parser.add_argument("--slew-key", help="the row of the pending list for the clock slew limit")
    parser.add_argument("--skew-key", help="the row of the pending list for the skew limit")
    args = parser.parse_args()
    if args.slew_key and (args.clock_slew_max is None or not args.pending):
        parser.error("--slew-key needs --clock-slew-max and --pending")
    if args.skew_key and not args.pending:
        parser.error("--skew-key needs --pending")

    window_row = slew_row = skew_row = None
    if args.pending:
        try:
            window_row = pending_rows.figures(args.pending, args.key, WINDOW_FIGURE, CORNERS)
            if args.slew_key:
                slew_row = pending_rows.figures(args.pending, args.slew_key, SLEW_FIGURE, CORNERS)
            if args.skew_key:
                skew_row = pending_rows.figures(args.pending, args.skew_key, SLEW_FIGURE, CORNERS)
        except pending_rows.RowError as error:
            print(f"FAIL {error}")
            print("clock report: FAIL")
            return 1
    window_misses = {}
    slew_misses = {}
    skew_misses = {}

    slew_limit = clock_slew_limit(args.sdc)
    design_pins = design_macro_clock_pins(args.def_file, args.platform)
    entries = []
    for entry in args.tables:
        parts = entry.split(":", 3)
        if len(parts) == 3:
            parts = ["final"] + parts
        if len(parts) != 4:
            parser.error(f"unread table entry {entry}")
        entries.append(parts)
    corners = [corner for _, corner, _, _ in entries]
    slew_corners = ["typical"] if "typical" in corners else sorted(set(corners))
    failed = []
    latencies = {}
    print(f"{'stage':6} {'corner':7} {'mode':5} {'flops':>6} {'macros':>6} {'mean':>7} {'min':>7} {'max':>7} "
          f"{'skew':>6} {'insertion':>9} {'macro offsets':>15} {'clock slew':>10}")
    for stage, corner, mode, path in entries:
        with open(path) as table:
            rows = list(csv.DictReader(table, delimiter="\t"))
        flops = [float(r["late_ps"]) for r in rows if r["kind"] == "flop"]
        macros = [r for r in rows if r["kind"] == "macro"]
        if not flops or not macros:
            print(f"{corner} {mode}: {path} holds {len(flops)} register and {len(macros)} macro clock pins")
            return 1

        # Each macro pin counts with its model's own clock tree latency.
        sinks = list(flops)
        offsets = []
        mean = statistics.fmean(flops)
        for row in macros:
            master = row["master"]
            pin = row["pin"].rsplit("/", 1)[1]
            if (master, pin) not in latencies:
                lib = os.path.join(args.platform, "lib", "NLDM", f"{master}.lib")
                latencies[(master, pin)] = liberty_latency(lib, [pin])[pin]
            arrival = float(row["late_ps"]) + latencies[(master, pin)]
            sinks.append(arrival)
            offsets.append((arrival - mean, row["pin"]))
        skew = max(sinks) - min(sinks)
        insertion = max(sinks)
        slews = [float(r["slew_ps"]) for r in rows]
        worst_offset = max(offsets, key=lambda o: abs(o[0]))
        spread = f"{min(o[0] for o in offsets):+.1f} {max(o[0] for o in offsets):+.1f}"
        print(f"{stage:6} {corner:7} {mode:5} {len(flops):6d} {len(macros):6d} {mean:7.1f} {min(sinks):7.1f} {max(sinks):7.1f} "
              f"{skew:6.1f} {insertion:9.1f} {spread:>15} {max(slews):10.1f}")
        if stage in args.unjudged:
            continue
        reached = [row["pin"] for row in macros]
        if sorted(reached) != sorted(design_pins):
            found = {"unreached": sorted(design_pins - set(reached)),
                     "not in the layout": sorted(set(reached) - design_pins),
                     "listed twice": sorted(pin for pin in set(reached) if reached.count(pin) > 1)}
            failed.append(f"{stage} {corner} {mode}: {len(macros)} macro clock pins, expected {len(design_pins)} "
                          f"from {os.path.basename(args.def_file)}; "
                          + "; ".join(f"{label}: {', '.join(pins[:3])}" for label, pins in found.items() if pins))
        outside = [o for o in offsets if abs(o[0]) > args.macro_window]
        window_misses.setdefault(corner, [])
        if outside:
            line = (f"{stage} {corner} {mode}: {len(outside)} of {len(offsets)} macro pins lie over "
                    f"{args.macro_window:g} ps from the register mean, the farthest {worst_offset[1]} at "
                    f"{worst_offset[0]:+.1f} ps")
            window_misses[corner].append((len(outside), worst_offset[0], line))
        if args.macros_only:
            continue
        skew_misses.setdefault(corner, [])
        if skew > args.skew_max:
            skew_misses[corner].append((skew, f"{corner} {mode}: skew {skew:.1f} ps over {args.skew_max:g} ps"))
        if insertion > args.insertion_max:
            failed.append(f"{corner} {mode}: insertion {insertion:.1f} ps over {args.insertion_max:g} ps")
        if slew_limit is not None:
            over = [r for r in rows if float(r["slew_ps"]) > slew_limit]
            if over:
                failed.append(f"{corner} {mode}: {len(over)} clock pins over the SDC's slew limit of "
                              f"{slew_limit:g}, worst {max(float(r['slew_ps']) for r in over):.1f} at "
                              f"{max(over, key=lambda r: float(r['slew_ps']))['pin']}")
        if args.clock_slew_max is not None and corner in slew_corners:
            over = [r for r in rows if float(r["slew_ps"]) > args.clock_slew_max]
            slew_misses.setdefault(corner, [])
            if over:
                worst = max(over, key=lambda r: float(r["slew_ps"]))
                line = (f"{corner} {mode}: {len(over)} of {len(rows)} clock network pins over {args.clock_slew_max:g} ps "
                        f"of slew, worst {float(worst['slew_ps']):.1f} ps at {worst['pin']}")
                slew_misses[corner].append((float(worst["slew_ps"]), line))

    models = ", ".join(f"{m}/{p} {v:g} ps" for (m, p), v in sorted(latencies.items()))
    print(f"macro clock latency from Liberty: {models}")
    if args.macros_only:
        print(f"macro pins judged against the {args.macro_window:g} ps window alone"
              + (f"; not judged: {', '.join(args.unjudged)}" if args.unjudged else ""))
    elif args.clock_slew_max is not None:
        print(f"clock slew: every pin of the network held to {args.clock_slew_max:g} ps at "
              f"{' and '.join(slew_corners)}")
    elif slew_limit is None:
        print("clock slew: no limit given and the SDC sets none on clock paths, so the slews above are not judged")

    # OPEN ITEMS
    # A corner's misses stand open while its row's figure covers the worst of them over the modes.
    window_open, window_failed = held_to_row(
        args.key, window_row, window_misses, "the macro window",
        lambda found, figure: pending_rows.over(max(count for count, _, _ in found), figure.values[0], 0)
        or pending_rows.over(max(abs(offset) for _, offset, _ in found), abs(figure.values[1]), 1))
    slew_open, slew_failed = held_to_row(
        args.slew_key, slew_row, slew_misses, "the clock slew limit",
        lambda found, figure: pending_rows.over(max(slew for slew, _ in found), figure.values[0], 1))
    skew_open, skew_failed = held_to_row(
        args.skew_key, skew_row, skew_misses, "the skew limit",
        lambda found, figure: pending_rows.over(max(skew for skew, _ in found), figure.values[0], 1))
    open_items = ([(args.key, line) for line in window_open] + [(args.slew_key, line) for line in slew_open]
                  + [(args.skew_key, line) for line in skew_open])
    failed += window_failed + slew_failed + skew_failed

    for key, line in open_items:
        print(f"PENDING {key}: {line}")
    for line in failed:
        print(f"FAIL {line}")
    print("clock report: " + ("FAIL" if failed else "pass"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
