#!/usr/bin/env python3
import argparse
import csv
import json
import os
import re
import sys

SIDES = ["north", "east", "south", "west"]
MICRON = 1e-3


class Check:
    def __init__(self):
        self.failed = 0

    def judge(self, ok, label, detail):
        print(f"{'PASS' if ok else 'FAIL'} {label}: {detail}")
        if not ok:
            self.failed += 1
        return ok


def bus_of(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, None


def group_ports(bits):
    """{bit name: direction} to {port: (direction, width)}; a bus must run from 0 without gaps."""
    ports = {}
    for name, direction in bits.items():
        base, index = bus_of(name)
        entry = ports.setdefault(base, {"directions": set(), "indices": set()})
        entry["directions"].add(direction)
        if index is not None:
            entry["indices"].add(index)
    grouped = {}
    for base, entry in ports.items():
        indices = entry["indices"]
        if indices and indices != set(range(max(indices) + 1)):
            width = f"gaps in {min(indices)}..{max(indices)}"
        else:
            width = len(indices) if indices else 1
        direction = "/".join(sorted(entry["directions"]))
        grouped[base] = (direction, width)
    return grouped


def compare_ports(check, label, reference, found):
    missing = sorted(set(reference) - set(found))
    extra = sorted(set(found) - set(reference))
    wrong = sorted(name for name in set(reference) & set(found) if reference[name] != found[name])
    detail = f"{len(found)} ports against {len(reference)} in the netlist"
    for title, names in (("missing", missing), ("extra", extra), ("different", wrong)):
        if names:
            shown = ", ".join(f"{name} {found.get(name, '')} for {reference.get(name, '')}".strip()
                              if title == "different" else name for name in names[:5])
            detail += f"; {title}: {shown}"
    return check.judge(not (missing or extra or wrong), label, detail)


# NETLIST
def read_netlist(path, top):
    text = open(path).read()
    match = re.search(rf"^module\s+{re.escape(top)}\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not match:
        raise ValueError(f"no module {top}")
    header = [name.strip() for name in match.group(1).split(",")]
    ports = {}
    for kind, msb, lsb, names in re.findall(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);",
                                            match.group(2), re.M):
        width = abs(int(msb) - int(lsb)) + 1 if msb else 1
        if msb and min(int(msb), int(lsb)) != 0:
            width = f"range {msb}:{lsb}"
        for name in names.split(","):
            ports[name.strip()] = (kind, width)
    if set(header) != set(ports):
        raise ValueError("the module header and its port declarations disagree")

    # Input bits that no instance pin or assignment reads.
    body = match.group(2)
    read = set(re.findall(r"\(\s*([A-Za-z_][\w$]*(?:\[\d+\])?)\s*\)", body))
    read |= set(re.findall(r"^\s*assign\s+\S+\s*=\s*([^;\s]+)\s*;", body, re.M))
    unloaded = set()
    for name, (kind, width) in ports.items():
        if kind != "input" or name in read:
            continue
        bits = [name] if width == 1 else [f"{name}[{bit}]" for bit in range(width)]
        unloaded |= {bit for bit in bits if bit not in read}
    return ports, unloaded


# LEF
def read_lef(path, top):
    macro = None
    pins = {}
    obstructions = {}
    pin = None
    in_obs = False
    layer = None
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = {"name": words[1]}
        elif macro is None:
            continue
        elif words[0] == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": []}
        elif words[0] == "OBS":
            in_obs = True
        elif words[0] == "DIRECTION" and pin:
            pin["direction"] = words[1].lower()
        elif words[0] == "USE" and pin:
            pin["use"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            box = tuple(float(value) for value in words[-4:])
            if pin:
                pin["shapes"].append((layer, box))
            elif in_obs:
                obstructions.setdefault(layer, []).append(box)
        elif words[0] == "END" and len(words) > 1:
            if pin and words[1] == pin["name"]:
                pins[pin["name"]] = pin
                pin = None
            elif words[1] == macro["name"]:
                break
        elif words[0] == "END" and in_obs:
            in_obs = False
    if macro is None or macro["name"] != top:
        raise ValueError(f"no MACRO {top}")
    return macro, pins, obstructions


def read_die(path):
    with open(path) as handle:
        for line in handle:
            units = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if units:
                scale = int(units.group(1))
            die = re.match(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if die:
                return tuple(int(value) / scale for value in die.groups())
            if line.startswith("COMPONENTS"):
                break
    raise ValueError("no DIEAREA before the components")


# LIBERTY
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|\\\n|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def liberty_tokens(text):
    for token in TOKEN.findall(text):
        if token.startswith("/*") or token == "\\\n":
            continue
        yield token.strip('"') if token.startswith('"') else token


def parse_group(tokens, position):
    """Statements up to the closing brace: (attributes, [(kind, arguments, attributes, children)])."""
    attributes = {}
    children = []
    while position < len(tokens):
        name = tokens[position]
        if name == "}":
            return attributes, children, position + 1
        following = tokens[position + 1]
        if following == ":":
            end = tokens.index(";", position + 2)
            attributes[name] = " ".join(tokens[position + 2:end])
            position = end + 1
        elif following == "(":
            end = tokens.index(")", position + 2)
            arguments = [token for token in tokens[position + 2:end] if token != ","]
            position = end + 1
            if position < len(tokens) and tokens[position] == "{":
                inner, grand, position = parse_group(tokens, position + 1)
                children.append((name, arguments, inner, grand))
            else:
                attributes.setdefault(name, arguments)
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
        else:
            raise ValueError(f"unparsed Liberty statement at '{name} {following}'")
    return attributes, children, position


def read_liberty(path, top):
    tokens = list(liberty_tokens(open(path).read()))
    if tokens[0] != "library":
        raise ValueError("no library group")
    start = tokens.index("{")
    library_attributes, library_children, _ = parse_group(tokens, start + 1)
    types = {}
    cell = None
    for kind, arguments, attributes, children in library_children:
        if kind == "type":
            types[arguments[0]] = attributes
        elif kind == "cell" and arguments[0] == top:
            cell = (attributes, children)
    if cell is None:
        raise ValueError(f"no cell {top}")
    pins = {}
    buses = {}

    def add_pin(arguments, attributes, children, inherited=None):
        arcs = []
        for kind, _, timing, tables in children:
            if kind != "timing":
                continue
            values = {}
            for table_kind, _, table, _ in tables:
                if "values" in table:
                    values[table_kind] = [float(value) for value in ",".join(table["values"]).split(",")]
            arcs.append({"related": timing.get("related_pin"), "type": timing.get("timing_type", "combinational"),
                         "early": "sdf_cond" in timing, "values": values})
        pins[arguments[0]] = {"direction": attributes.get("direction", inherited),
                              "clock": attributes.get("clock") == "true", "arcs": arcs}

    for kind, arguments, attributes, children in cell[1]:
        if kind == "pin":
            add_pin(arguments, attributes, children)
        elif kind == "bus":
            bus_type = types.get(attributes.get("bus_type"))
            if bus_type is None:
                raise ValueError(f"bus {arguments[0]} has no type")
            buses[arguments[0]] = (attributes.get("direction"), int(bus_type["bit_width"]),
                                   int(bus_type["bit_from"]), int(bus_type["bit_to"]))
            for inner_kind, inner_arguments, inner_attributes, inner_children in children:
                if inner_kind == "pin":
                    add_pin(inner_arguments, inner_attributes, inner_children, attributes.get("direction"))
    return library_attributes, pins, buses


def liberty_ports(pins, buses):
    ports = group_ports({name: pin["direction"] for name, pin in pins.items()})
    for name, (direction, width, high, low) in buses.items():
        if ports.get(name) != (direction, width) or sorted((high, low)) != [0, width - 1]:
            ports[name] = (direction, f"bus type {width} bits {high}:{low}")
    return ports


# SDC
INPUT_COMMANDS = {"create_clock", "set_input_delay", "set_case_analysis", "set_driving_cell", "set_input_transition"}
OUTPUT_COMMANDS = {"set_output_delay", "set_load"}
PATH_COMMANDS = {"set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path"}


def read_sdc(path):
    """Ports by direction, clock periods by port, ports under case analysis and ports without a hold check."""
    text = open(path).read().replace("\\\n", " ")
    directions = {}
    clocks = {}
    constants = {}
    no_hold = set()
    for line in text.splitlines():
        line = line.strip()
        if not line or line.startswith("#") or "get_ports" not in line:
            continue
        command = line.split()[0]
        found = []
        for match in re.finditer(r"get_ports\s+(\{[^}]*\}|[^\]\s]+)", line):
            flags = re.findall(r"(?<!\S)(-from|-to|-through)(?!\S)", line[:match.start()])
            found.append((flags[-1] if flags else None, match.group(1).strip("{}").split()))
        if not found:
            raise ValueError(f"unparsed get_ports in: {line[:80]}")
        for flag, names in found:
            if command in INPUT_COMMANDS:
                direction = "input"
            elif command in OUTPUT_COMMANDS:
                direction = "output"
            elif command in PATH_COMMANDS and flag == "-from":
                direction = "input"
            elif command in PATH_COMMANDS and flag == "-to":
                direction = "output"
            else:
                raise ValueError(f"can't tell the direction of ports in: {line[:80]}")
            for name in names:
                directions.setdefault(name, set()).add(direction)
                if command == "create_clock":
                    clocks[name] = float(re.search(r"-period\s+(\S+)", line).group(1))
                elif command == "set_case_analysis":
                    constants[name] = line.split()[1]
                elif command == "set_false_path" and "-hold" in line.split() and flag == "-from":
                    no_hold.add(name)
    ports = group_ports({name: "/".join(sorted(kinds)) for name, kinds in directions.items()})
    return ports, clocks, constants, no_hold


def reference_pins(path):
    """Reference pins of the port delays, and the port delays that have none."""
    text = open(path).read().replace("\\\n", " ")
    pins = set()
    bare = []
    for line in text.splitlines():
        words = line.split()
        if not words or words[0] not in ("set_input_delay", "set_output_delay"):
            continue
        match = re.search(r"-reference_pin\s+\[get_pins\s+(\{[^}]*\}|\S+?)\]", line)
        if match:
            pins.add(match.group(1).strip("{}"))
        else:
            bare.append(line.strip())
    return pins, bare


def read_latency(path):
    """Rows of a latency file by clock."""
    with open(path) as handle:
        rows = list(csv.DictReader(handle))
    if not rows or list(rows[0].keys()) != ["clock", "reference_pin", "reference_ps", "mean_ps"]:
        raise ValueError(f"{path}: expected the columns clock, reference_pin, reference_ps, mean_ps")
    return {row["clock"]: (row["reference_pin"], float(row["reference_ps"]), float(row["mean_ps"])) for row in rows}


# SPEF
def read_spef_ports(path):
    names = {}
    ports = {}
    design = None
    section = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "*DESIGN":
                design = words[1].strip('"')
            elif words[0] in ("*NAME_MAP", "*PORTS"):
                section = words[0]
            elif words[0].startswith("*D_NET") or words[0] == "*POWER_NETS" or words[0] == "*GROUND_NETS":
                break
            elif section == "*NAME_MAP" and len(words) == 2:
                names[words[0]] = words[1]
            elif section == "*PORTS" and len(words) >= 2:
                name = names.get(words[0], words[0]).replace("\\", "")
                ports[name] = {"I": "input", "O": "output", "B": "inout"}[words[1]]
    return design, ports


def first_point(arc, table):
    values = arc["values"].get(table)
    return values[0] if values else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views")
    parser.add_argument("--def", dest="def_file", required=True, help="the final layout, for the die")
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--top", default="rbu")
    parser.add_argument("--design", help="the level's design file, for the clock periods in ns; designs/TOP.json "
                                          "where there is one, else design.json")
    parser.add_argument("--signal-layers", default="M1 M2 M3 M4 M5 M6 M7")
    parser.add_argument("--supply-layers", default="M9")
    parser.add_argument("--scan-ports", default="scan_en:1 scan_in:16 scan_out:16")
    parser.add_argument("--reference-window", type=float, default=10.0,
                        help="ps between a reference pin's clock arrival and its clock's mean")
    args = parser.parse_args()
    check = Check()
    top = args.top

    def path(name):
        return os.path.join(args.views, name)

    # FILES
    names = [f"{top}.gds", f"{top}.lef", f"{top}.v", f"{top}_pins.csv", f"{top}_func.sdc", f"{top}_shift.sdc"]
    names += [f"{top}_{corner}.{suffix}" for corner in args.corners for suffix in ("lib", "spef")]
    names += [f"{top}_{corner}_latency.csv" for corner in args.corners]
    absent = [name for name in names if not os.path.isfile(path(name)) or os.path.getsize(path(name)) == 0]
    check.judge(not absent, "files", f"{len(names) - len(absent)} of {len(names)} present and non-empty"
                + (f"; missing or empty: {', '.join(absent)}" if absent else ""))
    if absent:
        return 1

    # RELEASED HEADERS
    # Each view that is committed starts with the header naming its generator.
    released = [f"{top}.lef", f"{top}_pins.csv", f"{top}_func.sdc", f"{top}_shift.sdc"]
    released += [f"{top}_{corner}.lib" for corner in args.corners]
    unstamped = []
    for name in released:
        with open(path(name)) as handle:
            first = handle.readline()
        if not re.match(r"^(#|/\*) " + re.escape(f"{name}: written by make views "), first):
            unstamped.append(name)
    check.judge(not unstamped, "headers", f"{len(released) - len(unstamped)} of {len(released)} released views "
                "name their generator" + (f"; not so: {', '.join(unstamped)}" if unstamped else ""))

    # NETLIST
    netlist, unloaded = read_netlist(path(f"{top}.v"), top)
    check.judge(bool(netlist), "netlist", f"module {top} with {len(netlist)} ports, {len(unloaded)} input bits "
                f"read by nothing" + (f" ({', '.join(sorted(unloaded, key=bus_of))})" if unloaded else ""))
    wanted = dict(entry.split(":") for entry in args.scan_ports.split())
    wrong_scan = [name for name, width in wanted.items() if netlist.get(name, (None, None))[1] != int(width)]
    check.judge(not wrong_scan, "netlist scan ports",
                ", ".join(f"{name} {netlist.get(name, ('', 'missing'))[1]}" for name in wanted))
    reference = netlist

    # LEF
    macro, lef_pins, obstructions = read_lef(path(f"{top}.lef"), top)
    die = read_die(args.def_file)
    die_size = (round(die[2] - die[0], 3), round(die[3] - die[1], 3))
    check.judge(macro.get("size") == die_size, "lef size",
                f"{macro.get('size')} um against the die {die_size} um")
    signal_pins = {name: pin for name, pin in lef_pins.items() if pin["use"] == "SIGNAL"}
    compare_ports(check, "lef pins", reference,
                  group_ports({name: pin["direction"] for name, pin in signal_pins.items()}))
    signal_layers = args.signal_layers.split()
    supply_layers = args.supply_layers.split()
    stray = [name for name, pin in signal_pins.items()
             if len(pin["shapes"]) != 1 or pin["shapes"][0][0] not in signal_layers]
    check.judge(not stray, "lef pin shapes", f"one shape on {signal_layers[0]} to {signal_layers[-1]} for each "
                f"signal pin" + (f"; not so: {', '.join(sorted(stray)[:5])}" if stray else ""))
    for use, net in (("POWER", "VDD"), ("GROUND", "VSS")):
        shapes = [shape for pin in lef_pins.values() if pin["use"] == use for shape in pin["shapes"]]
        layers = sorted({layer for layer, _ in shapes})
        check.judge(bool(shapes) and set(layers) <= set(supply_layers), f"lef {net}",
                    f"{len(shapes)} {use.lower()} shapes on {', '.join(layers) or 'no layer'}")
    outline = (0.0, 0.0) + die_size
    open_layers = [layer for layer in signal_layers if outline not in obstructions.get(layer, [])]
    check.judge(not open_layers, "lef obstructions", f"the whole outline blocked on {signal_layers[0]} to "
                f"{signal_layers[-1]}" + (f"; open: {', '.join(open_layers)}" if open_layers else ""))

    # PIN ORDER
    with open(path(f"{top}_pins.csv")) as handle:
        rows = list(csv.DictReader(line for line in handle if not line.startswith("#")))
    columns = ["name", "direction", "side", "layer", "x_um", "y_um", "width_um"]
    check.judge(bool(rows) and list(rows[0].keys()) == columns, "csv columns", ", ".join(rows[0].keys()))
    compare_ports(check, "csv pins", reference, group_ports({row["name"]: row["direction"] for row in rows}))
    mismatched = []
    for row in rows:
        pin = lef_pins.get(row["name"])
        if pin is None or len(pin["shapes"]) != 1:
            mismatched.append(row["name"])
            continue
        layer, (x0, y0, x1, y1) = pin["shapes"][0]
        width = x1 - x0 if row["side"] in ("north", "south") else y1 - y0
        touches = {"north": y1 == die_size[1], "south": y0 == 0, "east": x1 == die_size[0], "west": x0 == 0}
        if (layer != row["layer"] or abs((x0 + x1) / 2 - float(row["x_um"])) > MICRON
                or abs((y0 + y1) / 2 - float(row["y_um"])) > MICRON or abs(width - float(row["width_um"])) > MICRON
                or not touches.get(row["side"])):
            mismatched.append(row["name"])
    check.judge(not mismatched, "csv against lef", f"layer, centre, width and side of {len(rows)} pins"
                + (f"; differ: {', '.join(mismatched[:5])}" if mismatched else ""))
    order = [SIDES.index(row["side"]) if row["side"] in SIDES else -1 for row in rows]
    along = [float(row["x_um"]) if row["side"] in ("north", "south") else float(row["y_um"]) for row in rows]
    disorder = [rows[k]["name"] for k in range(1, len(rows))
                if order[k] < order[k - 1] or (order[k] == order[k - 1] and along[k] <= along[k - 1])]
    counts = {side: order.count(SIDES.index(side)) for side in SIDES}
    check.judge(-1 not in order and not disorder, "csv order",
                ", ".join(f"{side} {count}" for side, count in counts.items())
                + (f"; out of order: {', '.join(disorder[:5])}" if disorder else ""))

    # CONSTRAINTS
    design_file = args.design
    if design_file is None:
        level_file = os.path.join("designs", f"{top}.json")
        design_file = level_file if os.path.isfile(level_file) else "design.json"
    level = json.load(open(design_file))
    if level.get("top") != top:
        raise ValueError(f"{design_file} is the design file of {level.get('top')}, not of {top}")
    periods = {clock["port"]: round(clock["period_ns"] * 1000, 3) for clock in level["clocks"]}
    sdc = {}
    for mode, scan_enable in (("func", "0"), ("shift", "1")):
        ports, clocks, constants, no_hold = read_sdc(path(f"{top}_{mode}.sdc"))
        sdc[mode] = (clocks, constants, no_hold)
        compare_ports(check, f"sdc {mode} ports", reference, ports)
        check.judge(constants.get("scan_en") == scan_enable, f"sdc {mode} scan_en",
                    f"held at {constants.get('scan_en')}, expected {scan_enable}")
    func_clocks = sdc["func"][0]
    check.judge(func_clocks == periods, "sdc func clocks",
                ", ".join(f"{name} {period:g} ps" for name, period in func_clocks.items())
                + f" against {', '.join(f'{name} {period:g}' for name, period in periods.items())}")

    # CLOCK LATENCY AT THE PORTS
    # Every port delay counts from a register's clock pin, and the latency file of each corner gives that pin's
    # arrival beside the mean of the clock's registers.
    used = {}
    for mode in ("func", "shift"):
        pins, bare = reference_pins(path(f"{top}_{mode}.sdc"))
        used[mode] = pins
        check.judge(bool(pins) and not bare, f"sdc {mode} references",
                    f"{len(pins)} reference pins" + (f"; {len(bare)} port delays without one: {bare[0][:80]}"
                                                     if bare else ""))
    for corner in args.corners:
        latency = read_latency(path(f"{top}_{corner}_latency.csv"))
        named = {pin for pin, _, _ in latency.values()}
        unnamed = sorted(used["func"] - named)
        off = {clock: reference - mean for clock, (_, reference, mean) in latency.items()}
        far = sorted(clock for clock, gap in off.items() if abs(gap) > args.reference_window)
        check.judge(sorted(latency) == sorted(func_clocks) and not unnamed and not far, f"latency {corner}",
                    ", ".join(f"{clock} mean {mean:.1f} ps, reference pin {reference - mean:+.1f} ps"
                              for clock, (_, reference, mean) in sorted(latency.items()))
                    + (f"; reference pins missing: {', '.join(unnamed)}" if unnamed else "")
                    + (f"; more than {args.reference_window:g} ps from the mean: {', '.join(far)}" if far else ""))

    # TIMING MODELS
    # Ports held constant in the functional mode and inputs that nothing reads have no arcs, and ports whose hold
    # check the SDC removes have setup only.
    clocks, constants, no_hold = sdc["func"]
    delays = {}
    for corner in args.corners:
        library, pins, buses = read_liberty(path(f"{top}_{corner}.lib"), top)
        label = f"lib {corner}"
        check.judge(library.get("time_unit") == "1ps", f"{label} unit", f"time unit {library.get('time_unit')}")
        compare_ports(check, f"{label} ports", reference, liberty_ports(pins, buses))
        not_clock = sorted(name for name in clocks if not pins.get(name, {}).get("clock"))
        check.judge(not not_clock, f"{label} clocks", ", ".join(clocks)
                    + (f"; not marked as clocks: {', '.join(not_clock)}" if not_clock else ""))
        lacking = []
        counted = {"setup": 0, "hold": 0, "clock-to-output": 0}
        delays[corner] = {}
        for name, pin in pins.items():
            base = bus_of(name)[0]
            if base in clocks or base in constants or name in unloaded:
                continue
            kinds = {(arc["type"], arc["related"]) for arc in pin["arcs"]}
            if pin["direction"] == "input":
                needed = ["setup_rising"] + ([] if base in no_hold or name in no_hold else ["hold_rising"])
                for kind in needed:
                    if any(kind == found and related in clocks for found, related in kinds):
                        counted[kind.split("_")[0]] += 1
                    else:
                        lacking.append(f"{name} {kind}")
            else:
                late = [arc for arc in pin["arcs"] if arc["type"] == "rising_edge" and arc["related"] in clocks
                        and not arc["early"]]
                if late:
                    counted["clock-to-output"] += 1
                    delays[corner][name] = max(first_point(late[0], "cell_rise") or 0,
                                               first_point(late[0], "cell_fall") or 0)
                else:
                    lacking.append(f"{name} rising_edge")
        check.judge(not lacking, f"{label} arcs", ", ".join(f"{count} {kind}" for kind, count in counted.items())
                    + (f"; {len(lacking)} missing: {', '.join(lacking[:5])}" if lacking else ""))
        stray = sorted(name for name in unloaded if pins.get(name, {}).get("arcs"))
        check.judge(not stray, f"{label} unread inputs", f"{len(unloaded)} without arcs"
                    + (f"; with arcs: {', '.join(stray[:5])}" if stray else ""))

    # Clock-to-output at the table's first point (least slew and load), which every corner shares.
    order = [corner for corner in ("fast", "typical", "slow") if corner in delays]
    for quick, slow in zip(order, order[1:]):
        common = sorted(set(delays[quick]) & set(delays[slow]))
        late = [name for name in common if delays[quick][name] >= delays[slow][name]]
        worst = max(common, key=lambda name: delays[quick][name] - delays[slow][name]) if common else None
        detail = f"{len(common)} outputs"
        if worst:
            detail += f", least margin at {worst}, {delays[quick][worst]:.1f} ps against {delays[slow][worst]:.1f} ps"
        if late:
            detail += f"; not below: {', '.join(late[:5])}"
        check.judge(bool(common) and not late, f"lib {quick} below {slow}", detail)

    # PARASITICS
    for corner in args.corners:
        design, ports = read_spef_ports(path(f"{top}_{corner}.spef"))
        check.judge(design == top, f"spef {corner} design", f"{design}")
        compare_ports(check, f"spef {corner} ports", reference, group_ports(ports))

    # LAYOUT
    try:
        import klayout.db as db
    except ImportError:
        check.judge(False, "gds", "the klayout module is missing, so the GDS is unread")
    else:
        layout = db.Layout()
        layout.read(path(f"{top}.gds"))
        tops = [cell.name for cell in layout.top_cells()]
        box = layout.top_cell().dbbox() if len(tops) == 1 else None
        inside = box is not None and box.left >= -MICRON and box.bottom >= -MICRON \
            and box.right <= die_size[0] + MICRON and box.top <= die_size[1] + MICRON
        check.judge(tops == [top] and inside, "gds", f"top cells {', '.join(tops)}, extent {box} within the die")

    print(f"{'FAIL' if check.failed else 'PASS'} views: {check.failed} failed")
    return 1 if check.failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL views: unreadable input, {type(error).__name__}: {error}")
        sys.exit(1)
