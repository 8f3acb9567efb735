#!/usr/bin/env python3
import argparse
import collections
import gzip
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")

ROTATED = {"W", "E", "FW", "FE"}
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
CLOCK_PASS = {"A": "Y", "CLK": "GCLK"}
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

Component = collections.namedtuple("Component", "name master status x y orient halo")
Pin = collections.namedtuple("Pin", "name net x y layer use")


def read_settings(*paths):
    settings = {}
    for path in paths:
        for line in open(path):
            match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
            if match:
                settings[match.group(1)] = match.group(2).strip("{}")
    return settings


# A level that wraps the unit puts a prefix such as u_rbu. before every instance name, so names are matched
# from any hierarchy level, never from the start.
def in_hierarchy(pattern):
    return re.compile(r"(?:^|\.)" + pattern)


LANE = in_hierarchy(r"g_lane\[(\d+)\]\.")
RESET_SYNCHRONIZER = in_hierarchy(r"(?:u_core_reset|u_ahb_reset)\.")


def read_lef(paths):
    sizes, outputs, sequential = {}, collections.defaultdict(set), set()
    inputs = collections.defaultdict(set)
    first_pin = {}
    for path in paths:
        macro = pin = None
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("MACRO", "SITE") and len(words) == 2:
                    macro = words[1]
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "RECT" and macro not in first_pin:
                    first_pin[macro] = (float(words[2]) + float(words[4])) / 2
                elif macro and pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                    outputs[macro].add(pin)
                elif macro and pin and words[0] == "DIRECTION" and words[1] == "INPUT":
                    inputs[macro].add(pin)
                elif macro and pin and words[:2] == ["END", pin]:
                    pin = None
    for macro in list(sizes):
        if re.match(r"(DFF|SDF|DHL|DLL|ASYNC)", macro):
            sequential.add(macro)
    # Buffers and inverters: one input, one output, not sequential.
    single = {m for m in sizes if len(inputs[m]) == 1 and len(outputs[m]) == 1 and m not in sequential}
    read_lef.first_pin = first_pin
    read_lef.inputs = inputs
    return sizes, outputs, sequential, single


def statements(text):
    for statement in text.split(";"):
        words = statement.split()
        if words:
            yield words


class Def:
    def __init__(self, path):
        text = open(path).read()
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        if not die:
            raise ValueError("no DIEAREA")
        self.die = tuple(int(v) / self.units for v in die.groups())
        self.rows = []
        for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            x, y, count, _, step, _ = (int(v) for v in match.groups())
            self.rows.append((x / self.units, y / self.units, (x + count * step) / self.units))
        self.components = {}
        for words in statements(self.section(text, "COMPONENTS")):
            if words[0] != "-":
                continue
            name, master = words[1].replace("\\", ""), words[2]
            status, x, y, orient, halo = None, None, None, None, None
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER"):
                    status = word
                    x, y = int(words[index + 2]) / self.units, int(words[index + 3]) / self.units
                    orient = words[index + 5]
                if word == "HALO":
                    halo = tuple(int(v) / self.units for v in words[index + 1:index + 5])
            self.components[name] = Component(name, master, status, x, y, orient, halo)
        self.pins = {}
        for words in statements(self.section(text, "PINS")):
            if words[0] != "-":
                continue
            layer = words[words.index("LAYER") + 1] if "LAYER" in words else None
            x = y = None
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED"):
                    x, y = int(words[index + 2]) / self.units, int(words[index + 3]) / self.units
            use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
            self.pins[words[1]] = Pin(words[1], words[words.index("NET") + 1], x, y, layer, use)
        self.blockages = []
        for words in statements(self.section(text, "BLOCKAGES")):
            if words[0] == "-" and words[1] == "PLACEMENT" and "RECT" in words:
                index = words.index("RECT")
                values = [int(v) / self.units for v in words[index:] if re.match(r"-?\d+$", v)][:4]
                self.blockages.append(tuple(values))
        self.nets = {}
        self.routed_layers = set()
        for words in statements(self.section(text, "NETS")):
            if words[0] != "-":
                continue
            connections = words[:words.index("+")] if "+" in words else words
            terminals = []
            for index in range(len(connections) - 3):
                if connections[index] == "(" and connections[index + 3] == ")":
                    terminals.append((connections[index + 1].replace("\\", ""), connections[index + 2]))
            self.nets[words[1]] = terminals
            for index, word in enumerate(words):
                if word in ("ROUTED", "NEW", "FIXED") and index + 1 < len(words):
                    self.routed_layers.add(words[index + 1])

    @staticmethod
    def section(text, name):
        match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.M | re.S)
        return match.group(1) if match else ""


class Checker:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def box_of(component, sizes):
    width, height = sizes[component.master]
    if component.orient in ROTATED:
        width, height = height, width
    return (component.x, component.y, component.x + width, component.y + height)


def inside_any(x, y, boxes):
    return any(b[0] - 1e-6 <= x <= b[2] + 1e-6 and b[1] - 1e-6 <= y <= b[3] + 1e-6 for b in boxes)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--settings", action="append",
                        help="the flow's settings, then a level's own; a later file overrides an earlier one")
    parser.add_argument("--outline", default=os.path.join(ROOT, "flow", "outline.tcl"))
    parser.add_argument("--platform", default=PLATFORM)
    parser.add_argument("--clock-root", action="store_true",
                        help="the layout has its clock tree, whose root must stand in the middle band")
    parser.add_argument("--spares", nargs=2, metavar=("SETTINGS", "PLAN"),
                        help="the spare cell settings and the spare stage's list of groups, which the layout must hold")
    args = parser.parse_args()

    settings = read_settings(*(args.settings or [os.path.join(ROOT, "flow", "settings.tcl")]))
    outline = read_settings(args.outline)
    lef_dir = os.path.join(args.platform, "lef")
    sizes, outputs, sequential, single = read_lef(
        [os.path.join(lef_dir, name) for name in sorted(os.listdir(lef_dir)) if name.endswith(".lef")])
    design = Def(args.def_file)
    result = Checker()

    macros = {name: c for name, c in design.components.items() if sizes.get(c.master, (0, 0))[1] > 1.0}
    cells = {name: c for name, c in design.components.items() if name not in macros}
    unknown = sorted({c.master for c in design.components.values() if c.master not in sizes})
    result.check("masters", not unknown, f"{len(sizes)} LEF masters, unknown: {unknown[:5]}")
    if unknown:
        return finish(result)
    unplaced = [name for name, c in design.components.items() if c.status is None]
    result.check("placed", not unplaced and len(cells) > 0,
                 f"{len(design.components)} instances, {len(unplaced)} unplaced")

    # OUTLINE AND UTILIZATION
    die_x0, die_y0, die_x1, die_y1 = design.die
    aspect = (die_x1 - die_x0) / (die_y1 - die_y0)
    target_aspect = float(settings["aspect_ratio"])
    result.check("outline aspect", abs(aspect / target_aspect - 1) < 0.005,
                 f"die {die_x1 - die_x0:.3f} x {die_y1 - die_y0:.3f} um, {aspect:.4f} wide to tall")
    expected_die = [float(v) for v in outline["die_area"].split()]
    result.check("outline size", all(abs(a - b) < 0.001 for a, b in zip(expected_die, design.die)),
                 f"die {design.die} against the generated outline {tuple(expected_die)}")
    core = [float(v) for v in outline["core_area"].split()]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    target = float(settings["utilization"])
    start = float(outline["outline_utilization"])
    result.check("starting utilization", abs(start - target) <= 0.005,
                 f"{100 * start:.1f}% of the core from synthesis, target {100 * target:.0f}%")
    cell_area = sum(sizes[c.master][0] * sizes[c.master][1] for c in cells.values()
                    if not c.master.startswith(("FILLER", "DECAP")))
    macro_area = sum(sizes[c.master][0] * sizes[c.master][1] for c in macros.values())
    placed = (cell_area + macro_area) / core_area
    ceiling = float(settings["placed_utilization_max"])
    result.check("placed utilization", target - 0.02 <= placed <= ceiling,
                 f"{100 * placed:.1f}% (cells and taps {cell_area:.0f} um2, macros {macro_area:.0f} um2), "
                 f"allowed {100 * (target - 0.02):.0f}% to {100 * ceiling:.0f}%")

    # MACROS
    rotated = [n for n, c in macros.items() if c.orient in ROTATED]
    synthesized = int(outline["outline_macros"])
    result.check("macro orientation", not rotated and len(macros) == synthesized,
                 f"{len(macros)} macros, turned by 90 degrees: {rotated[:3]}"
                 + ("" if len(macros) == synthesized else f", synthesis gave {synthesized}"))
    # Log bank 0: data mirrored about y (FN), tag unturned (N); bank 1 is also flipped
    # about x (data S, tag FS) so that its control pins face the middle band.
    expected = {("fakeram_256x64", "0"): "FN", ("fakeram7_256x32", "0"): "N",
                ("fakeram_256x64", "1"): "S", ("fakeram7_256x32", "1"): "FS"}
    facing = []
    for n, c in macros.items():
        if c.master == "fakeregfile_64x64" and c.orient != "FN":
            facing.append(n)
        elif c.master in ("fakeram_256x64", "fakeram7_256x32"):
            bank = re.search(r"g_bank\\?\[(\d+)\\?\]", n)
            if not bank or c.orient != expected.get((c.master, bank.group(1))):
                facing.append(n)
    images = sorted((n for n, c in macros.items() if c.master == "fakeram7_64x256"), key=lambda n: macros[n].x)
    facing += [n for k, n in enumerate(images) if macros[n].orient != ("FN" if k % 2 == 0 else "N")]
    result.check("macro pins face", not facing, f"wrongly faced: {facing[:3]}")
    # Pins are M4 stubs: each pin centre must sit where an unflipped origin on the M4 pitch
    # would put it, so a macro flipped about x is judged by its pins, not its origin.
    m4_pitch = 0.048
    off_track = []
    for n, c in macros.items():
        p = read_lef.first_pin.get(c.master)
        if p is None:
            off_track.append(n)
            continue
        pin_y = c.y + (sizes[c.master][1] - p if c.orient in ("S", "FS") else p)
        if abs(round((pin_y - p) / m4_pitch) * m4_pitch - (pin_y - p)) > 1e-6:
            off_track.append(n)
    result.check("macro grid", not off_track, f"pins off the M4 tracks: {off_track[:3]}")

    # KEEP-OUTS
    halo = float(settings["macro_halo"])
    row_height = sizes[settings["site"]][1]
    boxes = {n: box_of(c, sizes) for n, c in macros.items()}
    crowded = [n for n, b in boxes.items()
               if any(row[0] < b[2] + halo - 1e-6 and row[2] > b[0] - halo + 1e-6
                      and row[1] < b[3] + halo - 1e-6 and row[1] + row_height > b[1] - halo + 1e-6
                      for row in design.rows)]
    result.check("macro halos", not crowded, f"rows within {halo} um of a macro: {crowded[:3]}")
    keepouts = list(design.blockages) + [(b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo)
                                         for b in boxes.values()]
    open_channels = []
    for name, box in boxes.items():
        neighbours = [other[0] for other_name, other in boxes.items()
                      if other_name != name and other[0] >= box[2] - 1e-6 and other[1] < box[3] and other[3] > box[1]]
        east = min(neighbours + [core[2]])
        gap = east - box[2]
        # A row piece is narrower than the gap by a halo at each macro side.
        limit = float(settings["tap_min_row"]) + halo * (2 if neighbours and east == min(neighbours) else 1)
        if 1e-3 < gap < limit:
            spans = [other for other in boxes.values() if other[0] == east and other[1] < box[3] and other[3] > box[1]]
            low = max([box[1]] + [s[1] for s in spans])
            high = min([box[3]] + [s[3] for s in spans])
            points = [(box[2] + gap * (i + 0.5) / 4, low + (high - low) * (j + 0.5) / 20)
                      for i in range(4) for j in range(20)]
            if not all(inside_any(x, y, keepouts) for x, y in points):
                open_channels.append(name)
    result.check("narrow channels blocked", not open_channels,
                 f"{len(design.blockages)} placement blockages, open channels east of: {open_channels[:3]}")
    intruders = [n for n, c in cells.items() if c.status and not c.master.startswith(PHYSICAL)
                 and inside_any(c.x + 0.01, c.y + 0.01, list(design.blockages))]
    result.check("blockages empty", not intruders, f"cells in blockages: {intruders[:3]}")
    short_rows = [row for row in design.rows if row[2] - row[0] < float(settings["tap_min_row"]) - 1e-6]
    result.check("row pieces", not short_rows, f"{len(design.rows)} rows, under the tap limit: {len(short_rows)}")

    # PINS
    signal_pins = [pin for pin in design.pins.values() if pin.use not in ("POWER", "GROUND")]
    sides = {}
    for pin in signal_pins:
        if pin.x is None:
            sides[pin.name] = "unplaced"
            continue
        distances = {"west": pin.x - die_x0, "east": die_x1 - pin.x, "south": pin.y - die_y0, "north": die_y1 - pin.y}
        sides[pin.name] = min(distances, key=distances.get)
    groups = [("north", r"(capture|restore)_"), ("south", r"(image_|clk$|rst_n$)"), ("east", r"resolve_"),
              ("west", r"(h[a-z]+|irq|scan_)")]
    wrong = []
    for pin_name, side in sides.items():
        wanted = [edge for edge, pattern in groups if re.match(pattern, pin_name)]
        if len(wanted) != 1 or wanted[0] != side:
            wrong.append(f"{pin_name} on {side}")
    result.check("pin sides", not wrong and sides, f"{len(sides)} pins, misplaced: {wrong[:4]}")
    # The lane count is the width of the lane ports; every lane holds as many macros as lane 0.
    lanes = collections.defaultdict(list)
    for name, box in boxes.items():
        match = LANE.search(name)
        if match:
            lanes[int(match.group(1))].append(box)
    port_lanes = len([p for p in design.pins if re.fullmatch(r"capture_valid\[\d+\]", p)])
    uneven = sorted(lane for lane in lanes if len(lanes[lane]) != len(lanes.get(0, [])))
    record = len([p for p in design.pins if p.startswith("capture_record[")]) // max(1, port_lanes)
    outside = []
    for pin in design.pins.values():
        match = re.match(r"(capture|restore)_(valid|ready|record)\[(\d+)\]$", pin.name)
        if not match or pin.x is None:
            continue
        lane = int(match.group(3)) // record if match.group(2) == "record" else int(match.group(3))
        low = min(b[0] for b in lanes[lane]) if lane in lanes else None
        high = max(b[2] for b in lanes[lane]) if lane in lanes else None
        if low is None or not low <= pin.x <= high:
            outside.append(pin.name)
    counted = sorted(lanes) == list(range(port_lanes)) and not uneven
    result.check("lane slices", len(lanes) > 0 and counted and not outside,
                 f"{len(lanes)} lanes of {record}-bit records, pins outside their slice: {outside[:3]}"
                 + ("" if counted else f"; the ports have {port_lanes} lanes, the macros lanes {sorted(lanes)}, "
                    f"lanes with another macro count than lane 0: {uneven}"))
    centre = (die_x0 + die_x1) / 2
    reach = float(settings["clock_pin_span"]) + 1.0
    far = [p for p in ("clk", "rst_n") if p not in design.pins or design.pins[p].x is None
           or abs(design.pins[p].x - centre) > reach]
    result.check("clock and reset pins", not far, f"within {reach} um of the south edge's centre, off: {far}")

    # CLOCK ROOT
    # The die centre lies on the log field, so the root stands in the middle band between the image macros and
    # the log field, clear of every macro's halo. The root is the one cell that the clk port drives.
    if args.clock_root:
        clock_net = next((net for net, terminals in design.nets.items() if ("PIN", "clk") in terminals), None)
        loads = [component for component, _ in design.nets.get(clock_net, []) if component != "PIN"]
        root = design.components.get(loads[0]) if len(loads) == 1 else None
        images_top = max((b[3] for n, b in boxes.items() if macros[n].master == "fakeram7_64x256"), default=None)
        field_bottom = min((b[1] for n, b in boxes.items() if macros[n].master in ("fakeram_256x64", "fakeram7_256x32")),
                           default=None)
        if root is None or root.x is None or images_top is None or field_bottom is None:
            result.check("clock root", False, f"the clk port drives {len(loads)} cells, not one placed root, "
                         "or no image or log macros bound the band")
        else:
            in_band = images_top + halo <= root.y <= field_bottom - halo
            clear = not inside_any(root.x + 0.01, root.y + 0.01, keepouts)
            result.check("clock root", in_band and clear,
                         f"{root.name} at ({root.x:.1f}, {root.y:.1f}) um, middle band {images_top + halo:.1f} to "
                         f"{field_bottom - halo:.1f} um, {'clear of' if clear else 'inside'} the macro keep-outs")

    # ROUTING LAYERS
    top = settings["top_signal_layer"]
    allowed = LAYERS[:LAYERS.index(top) + 1]
    ranges = [settings["signal_layers"], settings["clock_layers"]]
    bad_range = [r for r in ranges if any(layer not in allowed for layer in r.split("-"))]
    bad_pins = [p.name for p in signal_pins if p.layer not in allowed]
    bad_wires = sorted(design.routed_layers - set(allowed))
    result.check("routing layers", not bad_range and not bad_pins and not bad_wires,
                 f"up to {top}: layer ranges {ranges}, pins above it {bad_pins[:3]}, wires above it {bad_wires}")

    # SCAN CHAINS
    chains, domain = check_scan(design, settings, outputs, sequential, single, result)

    # SPARE CELLS
    if args.spares:
        check_spares(design, args.def_file, *args.spares, sizes, outputs, chains, domain,
                     int(settings["scan_ahb_chain"]), keepouts, row_height, core[:2], result)
    return finish(result)


def check_scan(design, settings, outputs, sequential, single, result):
    chains_wanted = int(settings["scan_chains"])
    ahb_chain = int(settings["scan_ahb_chain"])
    pin_net = {}
    on_net = collections.defaultdict(list)
    pins_of = collections.defaultdict(list)
    for net, terminals in design.nets.items():
        for component, pin in terminals:
            pin_net[(component, pin)] = net
            on_net[net].append((component, pin))
            pins_of[component].append(pin)

    def master_of(component):
        return design.components[component].master if component in design.components else None

    def clock_flops(port):
        found, pending, seen = set(), [pin_net.get(("PIN", port))], set()
        while pending:
            net = pending.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for component, pin in on_net[net]:
                master = master_of(component)
                if master in sequential and pin == "CLK":
                    found.add(component)
                elif master and pin in CLOCK_PASS and CLOCK_PASS[pin] in outputs[master]:
                    pending.append(pin_net.get((component, CLOCK_PASS[pin])))
        return found

    domain = {name: "clk" for name in clock_flops("clk")}
    domain.update({name: "hclk" for name in clock_flops("hclk")})

    def driver(net):
        for component, pin in on_net[net]:
            if pin in outputs[master_of(component)]:
                return component
        return None

    # A synchronizer's first stage sees a flop of the other clock at most two gates
    # before its D, buffers and inverters not counted.
    def first_stage(flop):
        if RESET_SYNCHRONIZER.search(flop):
            return True
        pending, seen = [(pin_net.get((flop, "D")), 0)], 0
        while pending and seen < 100:
            net, depth = pending.pop(0)
            seen += 1
            source = driver(net) if net else None
            if source is None:
                continue
            if source in domain:
                if domain[source] != domain.get(flop):
                    return True
                continue
            master = master_of(source)
            cost = 0 if master in single else 1
            if depth + cost <= 2 and not master.startswith("fake"):
                pending += [(pin_net.get((source, pin)), depth + cost) for pin in pins_of[source]
                            if pin not in outputs[master]]
        return False

    # Repairs may put buffers or pairs of inverters between one flop's QN and the next SI.
    def through_buffers(net, scan_out):
        loads, ends, pending, seen = [], False, [net], set()
        while pending:
            current = pending.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            for component, pin in on_net[current]:
                if (component, pin) == scan_out:
                    ends = True
                elif pin == "SI":
                    loads.append(component)
                elif master_of(component) in single and pin not in outputs[master_of(component)]:
                    pending += [pin_net.get((component, out)) for out in outputs[master_of(component)]]
        return loads, ends

    scan_flops = {n for n, c in design.components.items() if c.master.startswith("SDF")}
    chains, problems, members = {}, [], collections.Counter()
    for chain in range(chains_wanted):
        scan_out = ("PIN", f"scan_out[{chain}]")
        net = pin_net.get(("PIN", f"scan_in[{chain}]"))
        order = []
        while net is not None:
            loads, ends = through_buffers(net, scan_out)
            if not loads and ends:
                break
            if len(loads) != 1 or len(order) > len(scan_flops):
                problems.append(f"chain {chain} breaks after {len(order)} flops")
                break
            order.append(loads[0])
            net = pin_net.get((loads[0], "QN"))
        if net is None:
            problems.append(f"chain {chain} does not reach scan_out[{chain}]")
        if problems and problems[-1].startswith(f"chain {chain} "):
            continue
        chains[chain] = order
        members.update(order)
    missing = scan_flops - set(members)
    twice = [n for n, count in members.items() if count > 1]
    result.check("scan chains", len(chains) == chains_wanted and not problems and not missing and not twice,
                 f"{len(chains)} of {chains_wanted} traced, lengths {[len(chains[c]) for c in sorted(chains)]}, "
                 f"{len(scan_flops)} scan flops, left out {len(missing)}, in two chains {len(twice)}, {problems[:2]}")
    ahb_flops = {n for n in scan_flops if domain.get(n) == "hclk"}
    in_ahb = set(chains.get(ahb_chain, []))
    stray = [n for c, order in chains.items() if c != ahb_chain for n in order if domain.get(n) != "clk"]
    result.check("hclk chain", bool(in_ahb) and in_ahb == ahb_flops and not stray,
                 f"chain {ahb_chain} holds {len(in_ahb)} of {len(ahb_flops)} hclk flops, "
                 f"others hold {len(stray)} flops not on clk")
    bad_ends = [c for c, order in chains.items() if order and first_stage(order[-1])]
    result.check("chain ends", len(chains) > 0 and not bad_ends,
                 f"chains ending on a synchronizer stage: {bad_ends}")
    return chains, domain

def read_spare_plan(path):
    plan = {}
    with open(path) as text:
        rows = [line.rstrip("\n").split("\t") for line in text if line.strip() and not line.startswith("#")]
    if len(rows) < 2 or rows[0][0] != "pitch" or rows[1] != ["group", "region", "clock", "x", "y"]:
        raise ValueError(f"{path}: no pitch and header lines")
    pitch = float(rows[0][1])
    for row in rows[2:]:
        if len(row) != 5:
            raise ValueError(f"{path}: unreadable line {row}")
        plan[row[0]] = (row[1], row[2], float(row[3]), float(row[4]))
    return pitch, plan


def check_spares(design, def_file, settings_path, plan_path, sizes, outputs, chains, domain, ahb_chain, keepouts,
                 row_height, origin, result):
    spare = read_settings(settings_path)
    words = spare["spare_group"].split()
    mix = list(zip(words[0::2], words[1::2]))
    prefix = spare["spare_prefix"]
    reach = float(spare["spare_reach"])
    pitch, plan = read_spare_plan(plan_path)
    flop_types = {kind for kind, master in mix if master.startswith("SDF")}
    tie_low = next(kind for kind, master in mix if master.startswith("TIELO"))
    inputs = read_lef.inputs

    # GROUPS
    name_pattern = re.compile(rf"^{re.escape(prefix)}_([a-z]+\d*_\d+)_([a-z0-9]+)$")
    groups, unexpected = collections.defaultdict(dict), []
    for name, component in design.components.items():
        if not name.startswith(prefix + "_"):
            continue
        match = name_pattern.match(name)
        group = f"{prefix}_{match.group(1)}" if match else None
        if not match or group not in plan or (match.group(2), component.master) not in mix:
            unexpected.append(name)
            continue
        groups[group][match.group(2)] = component
    missing = [f"{group}_{kind}" for group in plan for kind, _ in mix if kind not in groups.get(group, {})]
    planned_regions = collections.Counter(region for region, _, _, _ in plan.values())
    found_regions = collections.Counter(plan[group][0] for group in groups if len(groups[group]) == len(mix))
    types = collections.Counter(kind for group in groups.values() for kind in group)
    expected_types = collections.Counter({kind: len(plan) for kind, _ in mix})
    result.check("spare groups", plan and not missing and not unexpected and found_regions == planned_regions
                 and types == expected_types,
                 f"{sum(found_regions.values())} of {len(plan)} planned groups whole, by region "
                 + ", ".join(f"{region} {found_regions[region]}/{planned_regions[region]}"
                             for region in sorted(planned_regions))
                 + f"; by type {dict(sorted(types.items()))}; missing {missing[:3]}, unexpected {unexpected[:3]}")

    # PLACES
    # Each group lies on one row at its planned corner, its cells abutting in the order of the mix, FIXED, in
    # the row's orientation, on the site grid, and clear of every other cell and keep-out.
    orients = {}
    row_pattern = r"^ROW \S+ \S+ (\d+) (\d+) (\S+) DO (\d+) BY \d+ STEP (\d+)"
    for match in re.finditer(row_pattern, open(def_file).read(), re.M):
        x, y, orient, count, step = match.groups()
        orients.setdefault(int(y) / design.units, []).append(
            (int(x) / design.units, (int(x) + int(count) * int(step)) / design.units, orient, int(step) / design.units))
    occupied = collections.defaultdict(list)
    for name, component in design.components.items():
        if component.x is not None and not name.startswith(prefix + "_") and sizes[component.master][1] <= 1.0:
            occupied[round(component.y, 3)].append(box_of(component, sizes))
    misplaced = []
    for group, cells in groups.items():
        _, _, plan_x, plan_y = plan[group]
        x = plan_x
        for kind, master in mix:
            component = cells.get(kind)
            if component is None:
                continue
            width = sizes[master][0]
            rows = [row for row in orients.get(round(component.y, 3), [])
                    if row[0] - 1e-6 <= component.x <= row[1] - width + 1e-6]
            sites = (component.x - rows[0][0]) / rows[0][3] if rows else 0.5
            on_grid = abs(sites - round(sites)) < 1e-6
            box = box_of(component, sizes)
            overlap = any(other[0] < box[2] - 1e-6 and other[2] > box[0] + 1e-6
                          for other in occupied[round(component.y, 3)])
            kept_out = any(k[0] < box[2] - 1e-6 and k[2] > box[0] + 1e-6 and k[1] < box[3] - 1e-6
                           and k[3] > box[1] + 1e-6 for k in keepouts)
            if (component.status != "FIXED" or abs(component.x - x) > 1e-6 or abs(component.y - plan_y) > 1e-6
                    or not on_grid or component.orient != rows[0][2] or overlap or kept_out):
                misplaced.append(component.name)
            x += width
    result.check("spare places", groups and not misplaced,
                 f"{sum(len(cells) for cells in groups.values())} spare cells, off their planned FIXED place on a row "
                 f"or over another cell or keep-out: {misplaced[:3]}")

    # TIES
    # Every input of a logic spare and the D of a spare flop is on its group's tie-low net, which reaches no cell
    # outside the group, and no logic spare's output reaches another pin.
    pin_net, on_net = {}, collections.defaultdict(list)
    for net, terminals in design.nets.items():
        for component, pin in terminals:
            pin_net[(component, pin)] = net
            on_net[net].append((component, pin))
    untied, driving = [], []
    for group, cells in groups.items():
        tie_net = pin_net.get((f"{group}_{tie_low}", next(iter(outputs[cells[tie_low].master]), None))) \
            if tie_low in cells else None
        if tie_net is None or any(not component.startswith(group + "_") for component, _ in on_net[tie_net]):
            untied.append(f"{group} tie net")
        for kind, component in cells.items():
            master = component.master
            pins = ["D"] if kind in flop_types else sorted(inputs[master])
            untied += [f"{component.name}/{pin}" for pin in pins
                       if tie_net is None or pin_net.get((component.name, pin)) != tie_net]
            if kind in flop_types or kind == tie_low:
                continue
            driving += [f"{component.name}/{pin}" for pin in outputs[master]
                        if len(on_net.get(pin_net.get((component.name, pin)), [])) > 1]
    result.check("spare ties", groups and not untied and not driving,
                 f"inputs off their group's tie-low net: {untied[:3]}, outputs that reach a pin: {driving[:3]}")

    # CHAINS
    # Every spare flop is in a chain of the clock that the plan gives its group, and is clocked by it.
    chain_of = {flop: chain for chain, order in chains.items() for flop in order}
    astray = []
    for group, cells in groups.items():
        clock = plan[group][1]
        for kind in sorted(flop_types & set(cells)):
            name = cells[kind].name
            chain = chain_of.get(name)
            chain_clock = None if chain is None else ("hclk" if chain == ahb_chain else "clk")
            if domain.get(name) != clock or chain_clock != clock:
                astray.append(f"{name} ({clock}): clock {domain.get(name)}, chain {chain}")
    by_clock = collections.Counter(plan[group][1] for group, cells in groups.items()
                                   for kind in flop_types & set(cells))
    result.check("spare flops", groups and not astray,
                 f"spare flops by clock {dict(sorted(by_clock.items()))}, off a chain of their own clock: {astray[:3]}")

    # SPREAD
    # Every point of a row outside the keep-outs, taken every 2 um, has a group's centre within the reach.
    centres = {}
    for group, cells in groups.items():
        boxes = [box_of(component, sizes) for component in cells.values()]
        centres[group] = ((min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2,
                          (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2)
    row_points, farthest, far_point = [], 0.0, None
    for y, rows in orients.items():
        for x0, x1, _, _ in rows:
            x = x0 + 1.0
            while x < x1:
                point = (x, y + row_height / 2)
                x += 2.0
                if inside_any(point[0], point[1], keepouts) or not centres:
                    continue
                row_points.append(point)
                distance = min(abs(c[0] - point[0]) + abs(c[1] - point[1]) for c in centres.values())
                if distance > farthest:
                    farthest, far_point = distance, point
    result.check("spare spread", centres and farthest <= reach,
                 f"every point of a row within {farthest:.1f} um of a group (at {far_point}), allowed {reach} um")

    # DENSITY
    # On the plan's grid, a cell that holds spare_dense_flops registers of one region is dense. The groups per
    # cell are compared between the dense cells and the other cells with free rows, and every region group has a
    # register of its region within the reach.
    low, high = (float(v) for v in spare["spare_dense_ratio"].split())
    threshold = int(spare["spare_dense_flops"])
    core_x0, core_y0 = origin

    def cell_of(x, y):
        return int((x - core_x0) // pitch), int((y - core_y0) // pitch)

    registers = collections.defaultdict(list)
    held = collections.Counter()
    for region in spare["spare_regions"].split():
        pattern = re.compile(spare[f"spare_region_{region}"])
        for name, component in design.components.items():
            match = pattern.search(name) if component.master.startswith("SDF") else None
            if match:
                label = region + ((match.group(1) or "") if pattern.groups else "")
                box = box_of(component, sizes)
                centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
                registers[label].append(centre)
                held[(*cell_of(*centre), label)] += 1
    dense_cells = {(i, j) for (i, j, _), count in held.items() if count >= threshold}
    row_cells = {cell_of(*point) for point in row_points}
    cells = collections.Counter(cell in dense_cells for cell in row_cells)
    groups_in = collections.Counter(cell_of(*centre) in dense_cells for centre in centres.values())
    ratio = (groups_in[True] / cells[True]) / (groups_in[False] / cells[False]) \
        if cells[True] and cells[False] and groups_in[False] else 0.0
    lonely = [g for g in centres if plan[g][0] != "core" and not any(
        abs(x - centres[g][0]) + abs(y - centres[g][1]) <= reach for x, y in registers.get(plan[g][0], []))]
    result.check("spare density", low <= ratio <= high and not lonely,
                 f"on cells of {pitch} um, {cells[True]} dense cells hold {groups_in[True]} groups and "
                 f"{cells[False]} others with rows {groups_in[False]}: {ratio:.2f} times the density, allowed "
                 f"{low} to {high}; region groups with no register of their region within {reach} um: {lonely[:3]}")


def finish(result):
    print(f"{result.passed} passed, {result.failed} failed")
    return 1 if result.failed else 0


if __name__ == "__main__":
    sys.exit(main())
