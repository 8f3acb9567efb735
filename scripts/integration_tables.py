#!/usr/bin/env python3
import argparse
import csv
import os
import re
import sys
import tempfile
from collections import Counter, OrderedDict

SIDES = ("north", "east", "south", "west")
ORDER = {"north": "west to east", "east": "south to north", "south": "west to east", "west": "south to north"}
PIN_COLUMNS = ("name", "direction", "side", "layer", "x_um", "y_um", "width_um")
LATENCY_COLUMNS = ("clock", "reference_pin", "reference_ps", "mean_ps")
CORNERS = ("SS", "TT", "FF")
TOLERANCE = 0.0015                  # um, above the rounding of three-decimal coordinates


class InputError(Exception):
    pass


def open_input(path):
    if not os.path.isfile(path):
        raise InputError(f"{path}: no such file")
    return open(path, newline="")


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise InputError(f"{where}: {text!r} is not a number") from None


def split_bit(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


# PIN ORDER
def read_pins(path):
    with open_input(path) as handle:
        lines = [(index, line) for index, line in enumerate(handle, 1) if not line.startswith("#")]
    if not lines:
        raise InputError(f"{path}: no header row")
    header_number, header = lines[0]
    columns = next(csv.reader([header]))
    if tuple(columns) != PIN_COLUMNS:
        raise InputError(f"{path}:{header_number}: header {columns}, expected {list(PIN_COLUMNS)}")

    pins = []
    for line_number, line in lines[1:]:
        where = f"{path}:{line_number}"
        if not line.strip():
            raise InputError(f"{where}: empty line")
        fields = next(csv.reader([line]))
        if len(fields) != len(PIN_COLUMNS):
            raise InputError(f"{where}: {len(fields)} fields, expected {len(PIN_COLUMNS)}")
        row = dict(zip(PIN_COLUMNS, fields))
        if row["side"] not in SIDES:
            raise InputError(f"{where}: unknown side {row['side']!r} of {row['name']}")
        if row["direction"] not in ("input", "output"):
            raise InputError(f"{where}: unknown direction {row['direction']!r} of {row['name']}")
        if not re.fullmatch(r"M\d+", row["layer"]):
            raise InputError(f"{where}: unknown layer {row['layer']!r} of {row['name']}")
        for key in ("x_um", "y_um", "width_um"):
            row[key] = number(row[key], where)
        row["along"] = row["x_um"] if row["side"] in ("north", "south") else row["y_um"]
        row["line"] = line_number
        pins.append(row)

    names = Counter(pin["name"] for pin in pins)
    repeated = sorted(name for name, count in names.items() if count > 1)
    if repeated:
        raise InputError(f"{path}: pins listed twice: {', '.join(repeated[:5])}")
    return pins


# ABSTRACT
def read_lef(path):
    with open_input(path) as handle:
        text = handle.read()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        raise InputError(f"{path}: no SIZE statement")
    width, height = float(size.group(1)), float(size.group(2))

    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        use = re.search(r"^\s*USE\s+(\w+)\s*;", body, re.M)
        direction = re.search(r"^\s*DIRECTION\s+(\w+)\s*;", body, re.M)
        if not use or not direction:
            raise InputError(f"{path}: pin {name} has no USE or DIRECTION")
        shapes = []
        layer = None
        for line in body.splitlines():
            layer_match = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
            rect_match = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
            if layer_match:
                layer = layer_match.group(1)
            elif rect_match:
                if layer is None:
                    raise InputError(f"{path}: pin {name} has a RECT before any LAYER")
                box = tuple(number(value, f"{path}: pin {name}") for value in rect_match.groups())
                shapes.append((layer, box))
        if not shapes:
            raise InputError(f"{path}: pin {name} has no shape")
        pins[name] = {"use": use.group(1), "direction": direction.group(1).lower(), "shapes": shapes}
    if not pins:
        raise InputError(f"{path}: no PIN found")

    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", text, re.M | re.S)
    if not obstruction:
        raise InputError(f"{path}: no OBS section")
    blocked = OrderedDict()
    layer = None
    for line in obstruction.group(1).splitlines():
        layer_match = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
        rect_match = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
        if layer_match:
            layer = layer_match.group(1)
            blocked.setdefault(layer, [])
        elif rect_match and layer is not None:
            blocked[layer].append(tuple(number(value, f"{path}: OBS") for value in rect_match.groups()))
        elif line.strip():
            raise InputError(f"{path}: unread OBS line {line.strip()!r}")
    return {"width": width, "height": height, "pins": pins, "blocked": blocked}


def lef_side(box, lef):
    x0, y0, x1, y1 = box
    if abs(y1 - lef["height"]) < TOLERANCE:
        return "north", x1 - x0, y1 - y0
    if abs(x1 - lef["width"]) < TOLERANCE:
        return "east", y1 - y0, x1 - x0
    if abs(y0) < TOLERANCE:
        return "south", x1 - x0, y1 - y0
    if abs(x0) < TOLERANCE:
        return "west", y1 - y0, x1 - x0
    return None, None, None


def match_lef(pins, lef, pins_path, lef_path):
    signal = {name for name, pin in lef["pins"].items() if pin["use"] in ("SIGNAL", "CLOCK")}
    listed = {pin["name"] for pin in pins}
    if signal - listed:
        raise InputError(f"{pins_path}: LEF signal pins missing from the pin order: "
                         f"{', '.join(sorted(signal - listed)[:5])}")
    for pin in pins:
        where = f"{pins_path}:{pin['line']}"
        if pin["name"] not in signal:
            raise InputError(f"{where}: {pin['name']} is not a signal pin of {lef_path}")
        shapes = lef["pins"][pin["name"]]["shapes"]
        if len(shapes) != 1:
            raise InputError(f"{lef_path}: {pin['name']} has {len(shapes)} shapes, expected one")
        layer, box = shapes[0]
        side, along, depth = lef_side(box, lef)
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        if lef["pins"][pin["name"]]["direction"] != pin["direction"]:
            raise InputError(f"{where}: {pin['name']} is {pin['direction']} here and "
                             f"{lef['pins'][pin['name']]['direction']} in the LEF")
        if side != pin["side"] or layer != pin["layer"]:
            raise InputError(f"{where}: {pin['name']} on {pin['side']} {pin['layer']} here and on "
                             f"{side} {layer} in the LEF")
        if (abs(centre[0] - pin["x_um"]) > TOLERANCE or abs(centre[1] - pin["y_um"]) > TOLERANCE
                or abs(along - pin["width_um"]) > TOLERANCE):
            raise InputError(f"{where}: {pin['name']} centre or width differs from its LEF shape")
        pin["depth_um"] = depth


# LATENCY
def read_latency(path):
    with open_input(path) as handle:
        rows = [line for line in handle if not line.startswith("#")]
    if not rows:
        raise InputError(f"{path}: no header row")
    reader = csv.reader(rows)
    header = next(reader)
    if tuple(header) != LATENCY_COLUMNS:
        raise InputError(f"{path}: header {header}, expected {list(LATENCY_COLUMNS)}")
    clocks = OrderedDict()
    for index, fields in enumerate(reader, 2):
        if len(fields) != len(LATENCY_COLUMNS):
            raise InputError(f"{path}: row {index} has {len(fields)} fields, expected {len(LATENCY_COLUMNS)}")
        clock, pin, reference, mean = fields
        if clock in clocks:
            raise InputError(f"{path}: clock {clock} listed twice")
        clocks[clock] = (pin, number(reference, f"{path}: row {index}"), number(mean, f"{path}: row {index}"))
    if not clocks:
        raise InputError(f"{path}: no clock rows")
    return clocks


# SCAN CHAINS
def read_chains(path):
    chains = []
    with open_input(path) as handle:
        for line_number, line in enumerate(handle, 1):
            where = f"{path}:{line_number}"
            if line.startswith("#"):
                continue
            header = re.fullmatch(r"chain (\d+) (scan_in\[\d+\]) (scan_out\[\d+\]) (\S+) (\d+)\n?", line)
            if header:
                chains.append({"chain": int(header.group(1)), "scan_in": header.group(2),
                               "scan_out": header.group(3), "clock": header.group(4),
                               "length": int(header.group(5)), "flops": 0, "line": line_number})
            elif re.fullmatch(r"  \S+\n?", line):
                if not chains:
                    raise InputError(f"{where}: flop before any chain line")
                chains[-1]["flops"] += 1
            else:
                raise InputError(f"{where}: unread line {line.rstrip()!r}")
    for chain in chains:
        if chain["flops"] != chain["length"]:
            raise InputError(f"{path}:{chain['line']}: chain {chain['chain']} gives {chain['length']} flops "
                             f"and lists {chain['flops']}")
        if chain["length"] == 0:
            raise InputError(f"{path}:{chain['line']}: chain {chain['chain']} is empty")
    numbers = [chain["chain"] for chain in chains]
    if len(set(numbers)) != len(numbers):
        raise InputError(f"{path}: a chain is listed twice")
    return chains


# TABLES
def list_table(title, header, rows, widths=None):
    if not rows:
        raise InputError(f"table {title!r} has no rows")
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        for index, cell in enumerate(row):
            bullet = "   * -" if index == 0 else "     -"
            lines.append(f"{bullet} {cell}" if str(cell) else bullet)
    return "\n".join(lines) + "\n"


# Consecutive bits of one bus, with one direction and layer, make a run.
def runs_of(pins):
    runs = []
    for pin in pins:
        base, bit = split_bit(pin["name"])
        last = runs[-1] if runs else None
        if (last and last["base"] == base and bit is not None and last["bits"][-1] is not None
                and last["direction"] == pin["direction"] and last["layer"] == pin["layer"]
                and abs(bit - last["bits"][-1]) == 1
                and (len(last["bits"]) == 1 or bit - last["bits"][-1] == last["bits"][-1] - last["bits"][-2])):
            last["bits"].append(bit)
            last["last"] = pin["along"]
        else:
            runs.append({"base": base, "bits": [bit], "direction": pin["direction"], "layer": pin["layer"],
                         "first": pin["along"], "last": pin["along"]})
    return runs


def run_name(run):
    bits = run["bits"]
    if bits[0] is None:
        return f"``{run['base']}``"
    if len(bits) == 1:
        return f"``{run['base']}[{bits[0]}]``"
    return f"``{run['base']}[{max(bits)}:{min(bits)}]``"


def signature(run):
    return (run["base"], run["direction"], run["layer"], len(run["bits"]), run["bits"][0] is None)


# The smallest group of runs that repeats along the whole edge, such as a lane slice
def repeat_period(runs):
    for size in range(2, len(runs) // 2 + 1):
        if len(runs) % size:
            continue
        first = [signature(run) for run in runs[:size]]
        if all([signature(run) for run in runs[start:start + size]] == first
               for start in range(size, len(runs), size)):
            return size
    return None


def um(value):
    return f"{value:.3f}"


def run_rows(runs):
    return [[run_name(run), run["direction"], run["layer"], len(run["bits"]), um(run["first"]), um(run["last"])]
            for run in runs]


def pin_tables(pins):
    out = []
    by_side = {side: sorted((pin for pin in pins if pin["side"] == side), key=lambda pin: pin["along"])
               for side in SIDES}
    summary = []
    for side in SIDES:
        edge = by_side[side]
        if not edge:
            raise InputError(f"the {side} edge has no pins")
        layers = Counter(pin["layer"] for pin in edge)
        shapes = Counter((round(pin["width_um"], 3), round(pin["depth_um"], 3)) for pin in edge)
        pitch = min(round(b["along"] - a["along"], 3) for a, b in zip(edge, edge[1:])) if len(edge) > 1 else None
        summary.append([side.capitalize(), ORDER[side], ", ".join(sorted(layers)), len(edge),
                        ", ".join(f"{along:.3f} x {depth:.3f}" for along, depth in sorted(shapes)),
                        um(pitch) if pitch is not None else "", um(edge[0]["along"]), um(edge[-1]["along"])])
    out.append(list_table("Signal pins by edge", ["Edge", "Order", "Layer", "Pins", "Width x depth (um)",
                                                  "Least pitch (um)", "First (um)", "Last (um)"], summary))

    descending = []
    for side in SIDES:
        runs = runs_of(by_side[side])
        descending += [run_name(run) for run in runs if len(run["bits"]) > 1 and run["bits"][1] < run["bits"][0]]
        header = ["Ports", "Direction", "Layer", "Bits", "First (um)", "Last (um)"]
        period = repeat_period(runs)
        if period:
            slices = [runs[start:start + period] for start in range(0, len(runs), period)]
            rows = [[index, ", ".join(run_name(run) for run in group), sum(len(run["bits"]) for run in group),
                     um(group[0]["first"]), um(group[-1]["last"])] for index, group in enumerate(slices)]
            out.append(list_table(f"{side.capitalize()} edge, {ORDER[side]}, by slice",
                                  ["Slice", "Ports, in order", "Pins", "First (um)", "Last (um)"], rows,
                                  widths=[8, 56, 8, 14, 14]))
            out.append(list_table(f"{side.capitalize()} edge, order within a slice (slice 0)", header,
                                  run_rows(slices[0])))
        else:
            out.append(list_table(f"{side.capitalize()} edge, {ORDER[side]}", header, run_rows(runs)))

    if descending:
        note = "These buses run from their highest bit: " + ", ".join(descending) + "."
    else:
        note = "Every bus runs from bit 0 at the west or south end of its span."
    return "\n".join(out[:1]) + "\n" + note + "\n\n" + "\n".join(out[1:])


def latency_table(latencies):
    clocks = list(latencies["SS"])
    rows = []
    for clock in clocks:
        pins = {corner: latencies[corner].get(clock, (None,))[0] for corner in CORNERS}
        missing = [corner for corner in CORNERS if pins[corner] is None]
        if missing:
            raise InputError(f"clock {clock} has no latency at {', '.join(missing)}")
        if len(set(pins.values())) != 1:
            raise InputError(f"clock {clock} has different reference pins at the corners: {pins}")
        row = [f"``{clock}``", f"``{pins['SS']}``"]
        for corner in CORNERS:
            _, reference, mean = latencies[corner][clock]
            row += [f"{reference:.2f}", f"{mean:.2f}"]
        rows.append(row)
    for corner in CORNERS:
        extra = set(latencies[corner]) - set(clocks)
        if extra:
            raise InputError(f"clock {', '.join(sorted(extra))} at {corner} only")
    header = ["Clock", "Reference pin"]
    for corner in CORNERS:
        header += [f"{corner} reference (ps)", f"{corner} mean (ps)"]
    return list_table("Clock arrival at the reference pin and mean over the registers", header, rows,
                      widths=[8, 32, 10, 10, 10, 10, 10, 10])


def chain_table(chains):
    rows = [[chain["chain"], f"``{chain['scan_in']}``", f"``{chain['scan_out']}``", f"``{chain['clock']}``",
             f"{chain['length']:,}"] for chain in sorted(chains, key=lambda chain: chain["chain"])]
    if not rows:
        raise InputError("no scan chains")
    per_clock = Counter()
    for chain in chains:
        per_clock[chain["clock"]] += chain["length"]
    rows.append(["Total", "", "", ", ".join(f"``{clock}`` {count:,}" for clock, count in sorted(per_clock.items())),
                 f"{sum(per_clock.values()):,}"])
    return list_table("Scan chains", ["Chain", "Scan in", "Scan out", "Clock", "Flops"], rows)


def abstract_table(lef, pins):
    rows = []
    for layer in sorted({pin["layer"] for pin in pins}, key=lambda name: int(name[1:])):
        sides = Counter(pin["side"] for pin in pins if pin["layer"] == layer)
        rows.append([layer, "signal pins", sum(sides.values()),
                     ", ".join(f"{side} {sides[side]}" for side in SIDES if sides[side])])
    for name, pin in sorted(lef["pins"].items()):
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        for layer in sorted({layer for layer, _ in pin["shapes"]}):
            boxes = [box for shape_layer, box in pin["shapes"] if shape_layer == layer]
            widths = sorted({round(box[2] - box[0], 3) for box in boxes})
            centres = sorted((box[0] + box[2]) / 2 for box in boxes)
            pitches = sorted({round(b - a, 3) for a, b in zip(centres, centres[1:])})
            detail = (f"{len(boxes)} straps {', '.join(um(width) for width in widths)} um wide, "
                      f"pitch {', '.join(um(pitch) for pitch in pitches) or 'none'} um, centres x "
                      f"{um(centres[0])} to {um(centres[-1])}, y {um(min(box[1] for box in boxes))} to "
                      f"{um(max(box[3] for box in boxes))}")
            rows.append([layer, f"``{name}`` ({pin['use'].lower()})", len(boxes), detail])
    whole = (0.0, 0.0, lef["width"], lef["height"])
    full = [layer for layer, boxes in lef["blocked"].items()
            if any(all(abs(a - b) < TOLERANCE for a, b in zip(box, whole)) for box in boxes)]
    partial = [layer for layer in lef["blocked"] if layer not in full]
    metals = [layer for layer in full if re.fullmatch(r"M\d+", layer)]
    others = [layer for layer in full if layer not in metals]
    if metals:
        rows.append([", ".join(metals), "obstruction", len(metals),
                     f"each over the whole outline, {um(lef['width'])} x {um(lef['height'])} um"])
    if others:
        rows.append([", ".join(others), "obstruction", len(others), "each over the whole outline"])
    if partial:
        rows.append([", ".join(partial), "obstruction", len(partial), "part of the outline"])
    return list_table("Layers of the abstract", ["Layer", "Use", "Count", "Detail"], rows, widths=[14, 18, 8, 60])


def section(name, text):
    return f".. begin-{name}\n\n{text}\n.. end-{name}\n"


def short(path):
    parts = os.path.normpath(path).split(os.sep)
    return "/".join(parts[-2:])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pins", required=True, help="pin order CSV of the views")
    parser.add_argument("--latency", nargs=3, required=True, metavar="CORNER=CSV",
                        help="the latency CSV of each corner, as SS=... TT=... FF=...")
    parser.add_argument("--chains", required=True, help="scan chain list of the flow")
    parser.add_argument("--lef", required=True, help="abstract LEF of the views")
    parser.add_argument("--run", default="", help="the run that built the inputs")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        latency_paths = {}
        for item in args.latency:
            corner, _, path = item.partition("=")
            if corner not in CORNERS or not path or corner in latency_paths:
                raise InputError(f"--latency takes SS=CSV TT=CSV FF=CSV, not {item!r}")
            latency_paths[corner] = path

        pins = read_pins(args.pins)
        lef = read_lef(args.lef)
        match_lef(pins, lef, args.pins, args.lef)
        latencies = {corner: read_latency(latency_paths[corner]) for corner in CORNERS}
        chains = read_chains(args.chains)

        inputs = [args.pins] + [latency_paths[corner] for corner in CORNERS] + [args.chains, args.lef]
        origin = f" of run ``{args.run}``" if args.run else ""
        text = (f".. Generated by scripts/integration_tables.py from {', '.join(short(path) for path in inputs[:-1])} "
                f"and {short(inputs[-1])}{origin}; do not edit.\n\n")
        text += section("pins", pin_tables(pins))
        text += "\n" + section("abstract", abstract_table(lef, pins))
        text += "\n" + section("latency", latency_table(latencies))
        text += "\n" + section("scan", chain_table(chains))
    except InputError as error:
        print(f"integration_tables.py: FAIL: {error}", file=sys.stderr)
        return 1

    # Written beside the target and renamed, so that a failed run leaves the old file whole.
    folder = os.path.dirname(os.path.abspath(args.output))
    os.makedirs(folder, exist_ok=True)
    with tempfile.NamedTemporaryFile("w", dir=folder, delete=False, suffix=".tmp") as handle:
        handle.write(text)
    os.chmod(handle.name, 0o644)
    os.replace(handle.name, args.output)
    print(f"integration_tables.py: wrote {args.output}: {len(pins)} pins, {len(latencies['SS'])} clocks, "
          f"{len(chains)} chains")
    return 0


if __name__ == "__main__":
    sys.exit(main())
