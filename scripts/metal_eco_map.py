#!/usr/bin/env python3
"""Maps the logic that a reference netlist adds to a routed base netlist onto spare cell types, and checks the patch."""
import argparse
import fnmatch
import gzip
import itertools
import re
import sys
import time
import types

import numpy

from eco_cones import read_netlist, register_key

sys.setrecursionlimit(100000)

# LIBERTY
# Only the logic of each cell is read: pin directions, output functions, the flip-flop's state and its next state.
# Cells of every Vt share their logic, so a master is known by its name without the Vt suffix.
GROUP = re.compile(r"^\s*(cell|pin|bus|ff|latch|statetable)\s*\(\s*\"?([^)\"]*)\"?\s*\)", re.M)
ATTRIBUTE = re.compile(r"^\s*(direction|function|next_state|clocked_on|clock|clock_gate_clock_pin|state_function)"
                       r"\s*:\s*\"?([^\";]*)\"?\s*;", re.M)
VT_SUFFIX = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")


def stem(master):
    return VT_SUFFIX.sub("", master)


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.clocks = set()
        self.state = None  # (first variable, second variable, next state)
        self.box = False


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        events = sorted([(m.start(), "group", m.group(1), m.group(2)) for m in GROUP.finditer(text)] +
                        [(m.start(), "attribute", m.group(1), m.group(2).strip()) for m in ATTRIBUTE.finditer(text)])
        cell = pin = state = None
        for _, kind, key, value in events:
            if kind == "group":
                if key == "cell":
                    cell = Cell(value.strip())
                    cells[stem(cell.name)] = cell
                    pin = state = None
                elif cell is None:
                    continue
                elif key in ("pin", "bus"):
                    pin = value.strip()
                    state = None
                elif key == "ff":
                    state = [v.strip() for v in value.split(",")]
                    cell.state = (state[0], state[1], None)
                    pin = None
                else:
                    cell.box = True
                    pin = state = None
            elif cell is None:
                continue
            elif key == "next_state" and state is not None:
                cell.state = (state[0], state[1], value)
            elif key == "clocked_on" and state is not None:
                cell.clocks.add(value)
            elif pin is None:
                continue
            elif key == "direction":
                if value == "input":
                    cell.inputs.append(pin)
                elif value == "output":
                    cell.outputs.setdefault(pin, None)
            elif key == "function":
                cell.outputs[pin] = value
            elif key in ("clock", "clock_gate_clock_pin") and value == "true":
                cell.clocks.add(pin)
            elif key == "state_function":
                cell.box = True
    for cell in cells.values():
        if cell.state is None and any(function is None for function in cell.outputs.values()):
            cell.box = True
    return cells


# EXPRESSIONS
# A Liberty function becomes Python over packed bit vectors: ! and ' invert, * and & are and, + and | are or.
TOKEN = re.compile(r"\s*(?:([A-Za-z_][\w\[\]]*)|([01])|(.))")


def compile_function(text):
    tokens = []
    for name, constant, symbol in TOKEN.findall(text):
        if name:
            tokens.append(("name", name))
        elif constant:
            tokens.append(("const", constant))
        elif symbol.strip():
            tokens.append(("op", symbol))
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else ("end", "")

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        kind, value = take()
        if (kind, value) == ("op", "!"):
            return f"(~{primary()})"
        if (kind, value) == ("op", "("):
            inner = either()
            if take() != ("op", ")"):
                raise ValueError(f"unbalanced function {text}")
            result = inner
        elif kind == "name":
            result = f"v[{value!r}]"
        elif kind == "const":
            result = "ONE" if value == "1" else "ZERO"
        else:
            raise ValueError(f"unexpected {value} in function {text}")
        while peek() == ("op", "'"):
            take()
            result = f"(~{result})"
        return result

    def product():
        terms = [primary()]
        while peek()[0] in ("name", "const") or peek() in (("op", "*"), ("op", "&"), ("op", "!"), ("op", "(")):
            if peek() in (("op", "*"), ("op", "&")):
                take()
            terms.append(primary())
        return "(" + " & ".join(terms) + ")"

    def exclusive():
        terms = [product()]
        while peek() == ("op", "^"):
            take()
            terms.append(product())
        return "(" + " ^ ".join(terms) + ")"

    def either():
        terms = [exclusive()]
        while peek() in (("op", "+"), ("op", "|")):
            take()
            terms.append(exclusive())
        return "(" + " | ".join(terms) + ")"

    body = either()
    if position != len(tokens):
        raise ValueError(f"unparsed function {text}")
    return eval(f"lambda v, ONE, ZERO: {body}")


# NETLISTS
class Design:
    """A flat netlist with the logic of its cells, evaluated on packed patterns of its boundary variables."""

    def __init__(self, path, library, constants):
        self.path = path
        self.inputs, self.outputs, self.cells = read_netlist(path)
        self.library = library
        self.constants = constants
        self.drivers = {}
        self.loads = {}
        self.functions = {}
        for name, (master, pins) in self.cells.items():
            cell = self.cell_of(name)
            if cell is None:
                if pins:
                    sys.exit(f"FAIL no Liberty view of {master} ({name}) in {path}")
                continue
            for pin, net in pins.items():
                if pin.split("[")[0] in cell.outputs:
                    if net in self.drivers:
                        sys.exit(f"FAIL net {net} has two drivers in {path}")
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.registers = {register_key(name): name for name, (master, _) in self.cells.items()
                          if self.cell_of(name) is not None and self.cell_of(name).state is not None}

    def cell_of(self, name):
        return self.library.get(stem(self.cells[name][0]))

    def function(self, master, pin):
        key = (stem(master), pin)
        if key not in self.functions:
            self.functions[key] = compile_function(self.library[stem(master)].outputs[pin])
        return self.functions[key]

    def boundary(self, net):
        """The boundary variable behind a net, or None where a gate drives it."""
        if net in self.inputs:
            return None if net in self.constants else ("port", net)
        if net not in self.drivers:
            return None
        name, pin = self.drivers[net]
        cell = self.cell_of(name)
        if cell.state is not None:
            return ("reg", register_key(name))
        if cell.box:
            return ("box", f"{name.lstrip(chr(92))}/{pin}")
        return None

    def support(self, net, seen=None):
        """The boundary variables that a net depends on, through gates only."""
        seen = set() if seen is None else seen
        found = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            variable = self.boundary(current)
            if variable is not None:
                found.add(variable)
                continue
            if current in self.inputs or current not in self.drivers:
                continue
            name, _ = self.drivers[current]
            master, pins = self.cells[name]
            cell = self.cell_of(name)
            stack.extend(n for p, n in pins.items() if p.split("[")[0] not in cell.outputs)
        return found

    def cone(self, net):
        """The gates behind a net, back to the boundary."""
        gates = []
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen or self.boundary(current) is not None or current not in self.drivers:
                continue
            seen.add(current)
            name, _ = self.drivers[current]
            gates.append(name)
            master, pins = self.cells[name]
            cell = self.cell_of(name)
            stack.extend(n for p, n in pins.items() if p.split("[")[0] not in cell.outputs)
        return gates


class Simulation:
    """Values of a design's nets for one set of packed patterns, computed on demand."""

    def __init__(self, design, patterns, overrides=None):
        self.design = design
        self.patterns = patterns
        self.values = dict(overrides or {})
        self.one = patterns.one
        self.zero = patterns.zero

    def value(self, net):
        if net in self.values:
            return self.values[net]
        design = self.design
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current in design.inputs:
                constant = design.constants.get(current)
                self.values[current] = (self.one if constant else self.zero) if constant is not None \
                    else self.patterns.variable(("port", current))
                stack.pop()
                continue
            if current in ("1'b0", "1'b1"):
                self.values[current] = self.one if current == "1'b1" else self.zero
                stack.pop()
                continue
            if current not in design.drivers:
                raise KeyError(f"net {current} has no driver in {design.path}")
            name, pin = design.drivers[current]
            master, pins = design.cells[name]
            cell = design.cell_of(name)
            if cell.state is not None:
                self.values.update(self.register_outputs(name))
                stack.pop()
                continue
            if cell.box:
                for p, n in pins.items():
                    if p.split("[")[0] in cell.outputs:
                        self.values[n] = self.patterns.variable(("box", f"{name.lstrip(chr(92))}/{p}"))
                stack.pop()
                continue
            missing = [n for p, n in pins.items() if p.split("[")[0] not in cell.outputs and n not in self.values]
            if missing:
                stack.extend(missing)
                continue
            inputs = {p: self.values[n] for p, n in pins.items() if p.split("[")[0] not in cell.outputs}
            for p in cell.inputs:
                if p not in inputs:
                    raise KeyError(f"pin {p} of {name} is unconnected in {design.path}")
            for p, n in pins.items():
                if p in cell.outputs:
                    self.values[n] = design.function(master, p)(inputs, self.one, self.zero)
            stack.pop()
        return self.values[net]

    def register_outputs(self, name):
        """A register's outputs from its state, the value that its D pin held with the scan enable low."""
        design = self.design
        master, pins = design.cells[name]
        cell = design.cell_of(name)
        first, second, next_state = cell.state
        state = self.patterns.variable(("reg", register_key(name)))
        probe = {p: self.zero for p in cell.inputs}
        probe["D"] = self.one
        polarity = compile_function(next_state)(probe, self.one, self.zero)
        first_value = state if polarity[0] & 1 else ~state
        values = {first: first_value, second: ~first_value}
        return {n: design.function(master, p)(values, self.one, self.zero)
                for p, n in pins.items() if p in cell.outputs}


class Patterns:
    """Packed random patterns of the boundary variables, each variable with a bias of its own in each block."""

    def __init__(self, words, seed, extra=None):
        self.words = words
        self.seed = seed
        self.one = numpy.full(words, numpy.uint64(0xFFFFFFFFFFFFFFFF))
        self.zero = numpy.zeros(words, dtype=numpy.uint64)
        self.cache = {}
        self.extra = extra or []

    def variable(self, key):
        if key not in self.cache:
            generator = numpy.random.default_rng([self.seed, *f"{key[0]} {key[1]}".encode()])
            bias = generator.choice([0.5, 0.5, 0.15, 0.85, 0.03, 0.97], size=(self.words, 1))
            bits = generator.random((self.words, 64)) < bias
            value = numpy.packbits(bits, axis=1, bitorder="little").view(numpy.uint64).reshape(self.words)
            # Patterns that an exact check found take the last bits, one a bit.
            for index, assignment in enumerate(self.extra[-64 * 8:]):
                word = self.words - 8 + index // 64
                mask = numpy.uint64(1 << (index % 64))
                value[word] = (value[word] | mask) if assignment.get(key, 0) else (value[word] & ~mask)
            self.cache[key] = value
        return self.cache[key]


def is_buffered(design, net):
    return net in design.drivers and stem(design.cells[design.drivers[net][0]][0]).startswith(("BUF", "HB"))


def signature(array):
    return int.from_bytes(array.tobytes(), "little")


# SEARCH
# A target is an interval of functions over the patterns: lo (where it must be 1) and hi (where it may be 1). A
# circuit is a leaf or a spare gate whose inputs are leaves, one-gate functions of leaves or smaller circuits.
class Search:
    def __init__(self, mask, gate_types, deadline):
        self.mask = mask
        self.types = gate_types
        self.leaves = []
        self.failed = set()
        self.deadline = deadline
        self.small = None

    def add_leaf(self, value, reference):
        if value in (0, self.mask) or any(value == v for v, _ in self.leaves):
            return
        self.leaves.append((value, reference))
        self.small = None

    def constants(self):
        return [(0, ("low",)), (self.mask, ("high",))]

    def one_gate(self):
        """Functions of one gate over two leaves, as (value, circuit)."""
        if self.small is None:
            self.small = []
            seen = {v for v, _ in self.leaves}
            pairs = list(itertools.combinations(self.leaves, 2))
            for (a, ra), (b, rb) in pairs:
                for kind, value in (("nand2", ~(a & b) & self.mask), ("nor2", ~(a | b) & self.mask),
                                    ("and2", a & b), ("xor2", a ^ b)):
                    if kind in self.types and value not in seen and value not in (0, self.mask):
                        seen.add(value)
                        self.small.append((value, (kind, [("leaf", ra), ("leaf", rb)])))
            for a, ra in self.leaves:
                value = ~a & self.mask
                if "inv" in self.types and value not in seen:
                    seen.add(value)
                    self.small.append((value, ("inv", [("leaf", ra)])))
        return self.small

    def candidates(self, budget):
        """Inputs of a gate: leaves and constants at no cost, one-gate functions at a cost of one."""
        found = [(v, ("leaf", r), 0) for v, r in self.leaves + self.constants()]
        if budget >= 2:
            found += [(v, circuit, 1) for v, circuit in self.one_gate()]
        return found

    def solve(self, lo, hi, budget):
        """A circuit of at most budget gates with lo <= f <= hi, as (cost, circuit), or None."""
        mask = self.mask
        if lo & ~hi & mask:
            return None
        for value, reference in self.leaves + self.constants():
            if not (lo & ~value) and not (value & ~hi & mask):
                return (0, ("leaf", reference))
        if budget <= 0 or (lo, hi, budget) in self.failed or time.monotonic() > self.deadline:
            return None
        for cost in range(1, budget + 1):
            found = self.solve_gate(lo, hi, cost)
            if found is not None:
                return found
        self.failed.add((lo, hi, budget))
        return None

    def solve_gate(self, lo, hi, budget):
        mask = self.mask
        inverse_lo, inverse_hi = ~hi & mask, ~lo & mask
        options = self.candidates(budget)
        for value, circuit, cost in options:
            if cost + 1 > budget:
                continue
            rest = budget - 1 - cost
            # f = x & y (AO22 with its second pair low)
            if "and2" in self.types and not (lo & ~value):
                found = self.solve(lo, hi | (~value & mask), rest)
                if found is not None:
                    return (found[0] + cost + 1, ("and2", [circuit, found[1]]))
            # f = ~(x & y)
            if "nand2" in self.types and not (inverse_lo & ~value):
                found = self.solve(inverse_lo, inverse_hi | (~value & mask), rest)
                if found is not None:
                    return (found[0] + cost + 1, ("nand2", [circuit, found[1]]))
            # f = ~(x | y)
            if "nor2" in self.types and not (value & ~inverse_hi & mask):
                found = self.solve(inverse_lo & ~value, inverse_hi, rest)
                if found is not None:
                    return (found[0] + cost + 1, ("nor2", [circuit, found[1]]))
            # f = x ^ y
            if "xor2" in self.types and cost == 0:
                found = self.solve((lo & ~value) | (inverse_lo & value),
                                   ~((lo & value) | (inverse_lo & ~value)) & mask, rest)
                if found is not None:
                    return (found[0] + cost + 1, ("xor2", [circuit, found[1]]))
        # f = ~x
        if "inv" in self.types:
            found = self.solve(inverse_lo, inverse_hi, budget - 1)
            if found is not None and found[1][0] != "inv":
                return (found[0] + 1, ("inv", [found[1]]))
        # Two-level gates: a pair of leaves, then a leaf and a smaller circuit
        leaves = [(v, r) for v, r in self.leaves + self.constants()]
        for kind, want_lo, want_hi, inverted in (("ao22", lo, hi, False), ("aoi22", inverse_lo, inverse_hi, False),
                                                 ("oai22", inverse_lo, inverse_hi, True)):
            if kind not in self.types:
                continue
            for (a, ra), (b, rb) in itertools.combinations_with_replacement(leaves, 2):
                if inverted:
                    # ~f = (a | b) & (c | d)
                    first = a | b
                    if want_lo & ~first:
                        continue
                    pair_hi = want_hi | (~first & mask)
                    for c, rc in leaves:
                        if c & ~pair_hi & mask:
                            continue
                        found = self.solve(want_lo & ~c, pair_hi, budget - 1)
                        if found is not None:
                            return (found[0] + 1, (kind, [("leaf", ra), ("leaf", rb), ("leaf", rc), found[1]]))
                else:
                    # f = (a & b) | (c & d)
                    first = a & b
                    if first & ~want_hi & mask or first in (0,):
                        continue
                    remaining = want_lo & ~first
                    if not remaining:
                        continue
                    for c, rc in leaves:
                        if remaining & ~c:
                            continue
                        found = self.solve(remaining, want_hi | (~c & mask), budget - 1)
                        if found is not None:
                            return (found[0] + 1, (kind, [("leaf", ra), ("leaf", rb), ("leaf", rc), found[1]]))
        return None


# SPARE TYPES
# Each spare master's logic, matched against the gates that the search builds, with the pin for each input.
ABSTRACT = {
    "inv": (1, lambda x: ~x[0]),
    "buf": (1, lambda x: x[0]),
    "nand2": (2, lambda x: ~(x[0] & x[1])),
    "nor2": (2, lambda x: ~(x[0] | x[1])),
    "xor2": (2, lambda x: x[0] ^ x[1]),
    "ao22": (4, lambda x: (x[0] & x[1]) | (x[2] & x[3])),
    "aoi22": (4, lambda x: ~((x[0] & x[1]) | (x[2] & x[3]))),
    "oai22": (4, lambda x: ~((x[0] | x[1]) & (x[2] | x[3]))),
}


def spare_masters(group, library):
    """The spare masters by kind: logic gates with their input pins in the search's order, flops and ties."""
    masters = {}
    for kind, master in group:
        cell = library.get(stem(master))
        if cell is None:
            sys.exit(f"FAIL no Liberty view of spare master {master}")
        if cell.state is not None:
            masters.setdefault("flop", (master, ["D"], "QN"))
            continue
        if len(cell.outputs) != 1:
            continue
        output, function = next(iter(cell.outputs.items()))
        if function in ("0", "1") and not cell.inputs:
            masters.setdefault("tie1" if function == "1" else "tie0", (master, [], output))
            continue
        compiled = compile_function(function)
        size = len(cell.inputs)
        table = [tuple((row >> bit) & 1 for bit in range(size)) for row in range(1 << size)]
        for name, (arity, abstract) in ABSTRACT.items():
            if arity != size:
                continue
            for order in itertools.permutations(cell.inputs):
                if all((compiled(dict(zip(order, row)), 1, 0) & 1) == (abstract(row) & 1) for row in table):
                    if name not in masters or cell.name == master:
                        masters.setdefault(name, (master, list(order), output))
                    break
    return masters


# PATCH
class Patch:
    def __init__(self):
        self.gates = []     # [kind, master, [(pin, ref)], output pin]
        self.flops = []     # [key, master, clock port, clock net, D ref, reference name]
        self.cut_ins = []   # [(instance, pin, ref)]
        self.ties = []      # [[tie instances], value, master, output pin, [(instance, pin)]]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference", help="the netlist synthesized from the changed RTL")
    parser.add_argument("--base", required=True, help="the base level's final netlist")
    parser.add_argument("--liberty", required=True, nargs="+")
    parser.add_argument("--spare-group", required=True, help="the spare group as pairs of type and master")
    parser.add_argument("--spare-prefix", default="spare")
    parser.add_argument("--constant", nargs="*", default=["scan_en=0"], help="inputs held, as NAME=0|1")
    parser.add_argument("--ignore-port", nargs="*", default=["scan_out*"],
                        help="output ports that the layout drives and the reference ties, as patterns")
    parser.add_argument("--words", type=int, default=256, help="64 patterns a word")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--max-gates", type=int, default=5, help="gates for one target before the reference's own")
    parser.add_argument("--exact-support", type=int, default=30, help="largest support checked exhaustively")
    parser.add_argument("--prefix", default="metal_eco")
    parser.add_argument("--tcl", required=True, help="the patch for the layout stage")
    parser.add_argument("--netlist", required=True, help="the base netlist with the patch applied")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    started = time.monotonic()
    library = read_liberty(args.liberty)
    constants = {}
    for item in args.constant:
        name, value = item.split("=")
        constants[name] = int(value)
    group_words = args.spare_group.split()
    group = list(zip(group_words[0::2], group_words[1::2]))
    masters = spare_masters(group, library)
    search_types = {kind for kind in masters if kind in ABSTRACT and kind != "buf"}
    if "ao22" in search_types:
        search_types.add("and2")
    for needed in ("flop", "tie0", "tie1"):
        if needed not in masters:
            sys.exit(f"FAIL the spare group has no {needed}")

    reference = Design(args.reference, library, constants)
    base = Design(args.base, library, constants)
    report = []

    def say(line):
        print(line)
        report.append(line)

    say(f"reference {args.reference}: {len(reference.cells)} cells, {len(reference.registers)} registers")
    say(f"base {args.base}: {len(base.cells)} cells, {len(base.registers)} registers")
    say("spare kinds: " + ", ".join(f"{kind} {master}" for kind, (master, _, _) in sorted(masters.items())))

    # TARGETS
    # Every register's D pin, every data input of a macro or clock gate, and every output port.
    def targets(design):
        found = {}
        for name, (master, pins) in design.cells.items():
            cell = design.cell_of(name)
            if cell is None:
                continue
            if cell.state is not None:
                found[(register_key(name), "D")] = (name, "D", pins.get("D"))
            elif cell.box:
                for pin, net in pins.items():
                    if pin.split("[")[0] in cell.inputs and pin.split("[")[0] not in cell.clocks:
                        found[(name.lstrip("\\"), pin)] = (name, pin, net)
        for port in design.outputs:
            if not any(fnmatch.fnmatchcase(port, pattern) for pattern in args.ignore_port):
                found[("port", port)] = (None, port, port)
        return found

    reference_targets = targets(reference)
    base_targets = targets(base)
    spare_pattern = re.compile(rf"^{re.escape(args.spare_prefix)}_")
    added = sorted(key for key in reference_targets if key not in base_targets)
    dropped = sorted(key for key in base_targets if key not in reference_targets
                     and not spare_pattern.match(key[0]))
    for key in added:
        if key[1] != "D":
            sys.exit(f"FAIL {key[0]}/{key[1]} exists only in the reference, and only a register can come from a spare")
    say(f"registers added in the reference: {len(added)} ({', '.join(k[0] for k in added) or 'none'})")
    if dropped:
        say(f"base pins without a reference pin, left as they are: {len(dropped)}")

    extra = []
    for attempt in range(4):
        patterns = Patterns(args.words, args.seed, extra)
        mask = (1 << (64 * args.words)) - 1
        reference_simulation = Simulation(reference, patterns)
        base_simulation = Simulation(base, patterns)

        def reference_value(key):
            return signature(reference_simulation.value(reference_targets[key][2]))

        changed = []
        for key in sorted(reference_targets):
            if key in base_targets:
                net = base_targets[key][2]
                if net is None or reference_targets[key][2] is None:
                    sys.exit(f"FAIL {key[0]}/{key[1]} is unconnected")
                if reference_value(key) != signature(base_simulation.value(net)):
                    changed.append(key)
        for key in changed:
            if key[0] == "port":
                sys.exit(f"FAIL output port {key[1]} differs, and the patch cuts in at register and macro pins only")
        say(f"attempt {attempt + 1}: {len(changed)} pins whose function differs: " +
            ", ".join(f"{k[0]}/{k[1]}" for k in changed))

        patch = Patch()
        gate_values = {}

        # TIES
        # A differing pin whose base cone holds tie cells that, turned to the other value together, give the
        # reference's function is mended by moving their loads to one spare tie of that value. Repair can split a
        # tie's loads over copies of it, so up to three ties of one value are turned at once.
        overrides = {}
        for key in changed:
            name, pin, net = base_targets[key]
            ties = []
            for gate in base.cone(net):
                master, pins = base.cells[gate]
                cell = base.cell_of(gate)
                if cell.inputs or len(cell.outputs) != 1:
                    continue
                output, function = next(iter(cell.outputs.items()))
                if function in ("0", "1") and pins.get(output) is not None:
                    ties.append((gate, pins[output], int(function)))
            mended = None
            for size in (1, 2, 3):
                for subset in itertools.combinations(sorted(ties), size):
                    if len({value for _, _, value in subset}) != 1:
                        continue
                    flipped = patterns.zero if subset[0][2] else patterns.one
                    trial = Simulation(base, patterns, {**overrides, **{tie_net: flipped for _, tie_net, _ in subset}})
                    if signature(trial.value(net)) == reference_value(key):
                        mended = subset
                        break
                if mended:
                    break
            if mended:
                value = 1 - mended[0][2]
                spare_master, _, spare_output = masters["tie1" if value else "tie0"]
                loads = sorted(load for _, tie_net, _ in mended for load in base.loads.get(tie_net, []))
                patch.ties.append([[gate for gate, _, _ in mended], value, spare_master, spare_output, loads])
                overrides.update({tie_net: (patterns.zero if mended[0][2] else patterns.one) for _, tie_net, _ in mended})
        base_simulation = Simulation(base, patterns, overrides)
        remaining = [key for key in changed
                     if reference_value(key) != signature(base_simulation.value(base_targets[key][2]))]

        # BASE SIGNALS
        # Every base net by its value on the patterns, so that a reference net can be matched to a base net
        # that carries the same function or its complement. A buffered copy gives way to the net before it.
        for net in list(base.drivers) + sorted(base.inputs):
            if net in base.inputs and net in constants:
                continue
            try:
                base_simulation.value(net)
            except KeyError:
                continue
        by_value = {}
        for net, array in base_simulation.values.items():
            if net not in base.drivers and (net not in base.inputs or net in constants):
                continue
            value = signature(array)
            if value in (0, mask):
                continue
            if value not in by_value or (is_buffered(base, by_value[value]) and not is_buffered(base, net)):
                by_value[value] = net
        say(f"base nets by function: {len(by_value)}")

        def cut_leaves(net, limit=200):
            """Base nets that stand for the reference cone of a net, found from its output backwards."""
            leaves = []
            stack = [net]
            seen = set()
            while stack and len(seen) < limit:
                current = stack.pop()
                if current in seen:
                    continue
                seen.add(current)
                value = signature(reference_simulation.value(current))
                if value in by_value:
                    leaves.append((value, by_value[value]))
                    continue
                inverse = ~value & mask
                if inverse in by_value:
                    leaves.append((inverse, by_value[inverse]))
                    continue
                if current in reference.inputs or current not in reference.drivers:
                    continue
                variable = reference.boundary(current)
                if variable is not None:
                    continue
                name, _ = reference.drivers[current]
                master, pins = reference.cells[name]
                cell = reference.cell_of(name)
                stack.extend(n for p, n in pins.items() if p.split("[")[0] not in cell.outputs)
            return leaves

        # NEW REGISTERS
        # Each takes a spare flop on the same clock port, whose output stands for the register from here on.
        def clock_port(design, net):
            seen = set()
            while net not in design.inputs:
                if net in seen or net not in design.drivers:
                    return None
                seen.add(net)
                name, _ = design.drivers[net]
                master, pins = design.cells[name]
                if not master.startswith(("BUF", "INV", "CKINV", "CKBUF")):
                    return None
                net = next(n for p, n in pins.items() if p.split("[")[0] in design.cell_of(name).inputs)
            return net

        flop_leaves = []
        for key in added:
            name, _, _ = reference_targets[key]
            master, pins = reference.cells[name]
            port = clock_port(reference, pins.get("CLK"))
            if port is None:
                sys.exit(f"FAIL the clock of {name} does not come from a port through buffers, so no spare flop serves")
            # The base clock net of a register that shares the reference register's clock net
            clock_net = None
            for other_key, other_name in sorted(reference.registers.items()):
                if other_key in base.registers and reference.cells[other_name][1].get("CLK") == pins.get("CLK"):
                    clock_net = base.cells[base.registers[other_key]][1].get("CLK")
                    break
            if clock_net is None:
                clock_net = port
            patch.flops.append([key[0], masters["flop"][0], port, clock_net, None, name])
            state = signature(patterns.variable(("reg", key[0])))
            flop_leaves.append((~state & mask, ("flop", len(patch.flops) - 1)))

        # MAPPING
        deadline = time.monotonic() + 600
        order = [key for key in added] + [key for key in remaining if key not in added]
        solved = {}
        for key in order:
            target_net = reference_targets[key][2]
            value = reference_value(key)
            search = Search(mask, search_types, deadline)
            for leaf_value, net in cut_leaves(target_net):
                search.add_leaf(leaf_value, ("net", net))
            if key in base_targets:
                old_net = base_targets[key][2]
                search.add_leaf(signature(base_simulation.value(old_net)), ("net", old_net))
                driver = base.drivers.get(old_net)
                if driver is not None and base.boundary(old_net) is None:
                    master, pins = base.cells[driver[0]]
                    for pin, net in pins.items():
                        if pin.split("[")[0] in base.cell_of(driver[0]).inputs:
                            search.add_leaf(signature(base_simulation.value(net)), ("net", net))
            for leaf_value, reference_ in flop_leaves:
                search.add_leaf(leaf_value, reference_)
            for index, gate_value in gate_values.items():
                search.add_leaf(gate_value, ("gate", index))
            found = None
            for budget in range(0, args.max_gates + 1):
                found = search.solve(value, value, budget)
                if found is not None:
                    break
            if found is None:
                sys.exit(f"FAIL no circuit of {args.max_gates} spare gates or fewer gives {key[0]}/{key[1]} "
                         f"from {len(search.leaves)} base signals")
            solved[key] = found

            def build(circuit):
                kind, parts = circuit
                if kind == "leaf":
                    return parts
                inputs = [build(part) for part in parts]
                master_kind = "ao22" if kind == "and2" else kind
                master, pin_order, output = masters[master_kind]
                if kind == "and2":
                    inputs = inputs + [("low",), ("low",)]
                patch.gates.append([master_kind, master, list(zip(pin_order, inputs)), output])
                index = len(patch.gates) - 1
                values = [leaf_signature(ref) for ref in inputs]
                arrays = ABSTRACT[master_kind][1](values) & mask
                gate_values[index] = arrays
                return ("gate", index)

            def leaf_signature(ref):
                if ref[0] == "net":
                    return signature(base_simulation.value(ref[1]))
                if ref[0] == "gate":
                    return gate_values[ref[1]]
                if ref[0] == "flop":
                    return next(v for v, r in flop_leaves if r == ref)
                return 0 if ref[0] == "low" else mask

            result = build(found[1])
            if key in base_targets:
                name, pin, _ = base_targets[key]
                patch.cut_ins.append((name, pin, result))
            else:
                flop = next(f for f in patch.flops if f[0] == key[0])
                flop[4] = result
            say(f"{key[0]}/{key[1]}: {found[0]} gates")

        # PATCHED NETLIST
        apply_patch(args, patch)
        patched_design = Design(args.netlist, library, constants)
        patched_simulation = Simulation(patched_design, patterns)
        patched_targets = targets(patched_design)
        different = []
        for key in sorted(reference_targets):
            if key not in patched_targets:
                sys.exit(f"FAIL {key[0]}/{key[1]} is missing from the patched netlist")
            if reference_value(key) != signature(patched_simulation.value(patched_targets[key][2])):
                different.append(key)
        if different:
            sys.exit("FAIL the patched netlist differs from the reference on the patterns at " +
                     ", ".join(f"{k[0]}/{k[1]}" for k in different[:10]))
        say(f"patched netlist {args.netlist}: every one of {len(reference_targets)} register, macro and port pins "
            f"equals the reference on {64 * args.words} patterns")

        # EXACT CHECK
        # Each pin that the patch changes, over every assignment of its support where that is small enough.
        counterexamples = []
        unchecked = []
        for key in changed + added:
            support = reference.support(reference_targets[key][2]) | \
                patched_design.support(patched_targets[key][2])
            if len(support) > args.exact_support:
                unchecked.append((key, len(support)))
                continue
            found = exhaustive_check(reference, reference_targets[key][2], patched_design,
                                     patched_targets[key][2], sorted(support))
            if found is not None:
                counterexamples.append((key, found))
            else:
                say(f"{key[0]}/{key[1]}: equal on all {1 << len(support)} assignments of its {len(support)} variables")
        for key, size in unchecked:
            say(f"{key[0]}/{key[1]}: support of {size} variables, left to the equivalence proof")
        if not counterexamples:
            break
        for key, assignment in counterexamples:
            say(f"{key[0]}/{key[1]}: differs at an assignment that the patterns missed, which joins them")
            extra.append(assignment)
    else:
        sys.exit("FAIL the patch still differs from the reference after four rounds")

    write_tcl(args, patch, masters)
    summarize(say, patch, base)
    say(f"mapping took {time.monotonic() - started:.1f} s")
    with open(args.report, "w") as handle:
        handle.write("\n".join(report) + "\n")


def exhaustive_check(first, first_net, second, second_net, support):
    """A differing assignment of the support, or None where both nets agree on all of them."""
    size = len(support)
    inner = min(size, 24)
    words = max(1, (1 << inner) // 64)
    for chunk in range(1 << (size - inner)):
        fixed = types.SimpleNamespace()
        fixed.one = numpy.full(words, numpy.uint64(0xFFFFFFFFFFFFFFFF))
        fixed.zero = numpy.zeros(words, dtype=numpy.uint64)
        tables = {}
        for index, variable in enumerate(support):
            if index < inner:
                if index < 6:
                    pattern = sum(1 << bit for bit in range(64) if (bit >> index) & 1)
                    tables[variable] = numpy.full(words, numpy.uint64(pattern))
                else:
                    period = 1 << (index - 6)
                    tables[variable] = numpy.where((numpy.arange(words) // period) % 2 == 1,
                                                   numpy.uint64(0xFFFFFFFFFFFFFFFF), numpy.uint64(0))
            else:
                bit = (chunk >> (index - inner)) & 1
                tables[variable] = fixed.one if bit else fixed.zero
        fixed.variable = lambda key: tables.get(key, fixed.zero)
        a = Simulation(first, fixed).value(first_net)
        b = Simulation(second, fixed).value(second_net)
        difference = numpy.nonzero(a ^ b)[0]
        if len(difference):
            word = int(difference[0])
            bit = (int(a[word] ^ b[word]) & -int(a[word] ^ b[word])).bit_length() - 1
            row = word * 64 + bit
            assignment = {}
            for index, variable in enumerate(support):
                if index < inner:
                    assignment[variable] = (row >> index) & 1
                else:
                    assignment[variable] = (chunk >> (index - inner)) & 1
            return assignment
    return None


def reference_text(ref, prefix):
    kind = ref[0]
    if kind == "net":
        return ref[1]
    if kind == "gate":
        return f"{prefix}_gate_{ref[1]}"
    if kind == "flop":
        return f"{prefix}_flop_{ref[1]}"
    return "1'b0" if kind == "low" else "1'b1"


def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else (name if name.startswith("\\") else "\\" + name) + " "


def apply_patch(args, patch):
    """Writes the base netlist with the patch: new cells stand for the spares that the layout stage will take."""
    with open(args.base) as handle:
        text = handle.read()
    edits = {}
    for name, pin, ref in patch.cut_ins:
        edits.setdefault(name, []).append((pin, reference_text(ref, args.prefix)))
    tie_nets = {}
    for index, (tie, value, master, output, loads) in enumerate(patch.ties):
        tie_nets[index] = f"{args.prefix}_tie_{index}"
        for name, pin in loads:
            edits.setdefault(name, []).append((pin, tie_nets[index]))
    statements = text.split(";")
    for position, statement in enumerate(statements):
        match = re.match(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(", statement)
        if not match or match.group(2) not in edits:
            continue
        for pin, net in edits.pop(match.group(2)):
            if "[" in pin:
                sys.exit(f"FAIL cut-in pin {match.group(2)}/{pin} is a bus bit, which the patch does not rewire")
            updated, count = re.subn(rf"(\.{re.escape(pin)}\s*\()\s*[^()]*?\s*\)", rf"\g<1>{net})", statement)
            if count != 1:
                sys.exit(f"FAIL pin {pin} of {match.group(2)} not found in {args.base}")
            statement = updated
        statements[position] = statement
    if edits:
        sys.exit(f"FAIL instances not found in {args.base}: {', '.join(edits)}")
    text = ";".join(statements)

    # The new nets are declared ahead of every use, right after the port list.
    nets = [f"{args.prefix}_gate_{i}" for i in range(len(patch.gates))] + \
        [f"{args.prefix}_flop_{i}" for i in range(len(patch.flops))] + list(tie_nets.values())
    header = text.index(");") + 2
    text = text[:header] + "".join(f"\n  wire {net};" for net in nets) + text[header:]
    lines = [""]
    for index, (kind, master, inputs, output) in enumerate(patch.gates):
        pins = [f".{pin}({reference_text(ref, args.prefix)})" for pin, ref in inputs]
        pins.append(f".{output}({args.prefix}_gate_{index})")
        lines.append(f"  {master} {args.prefix}_cell_{index} ({', '.join(pins)});")
    for index, (key, master, port, clock_net, data, name) in enumerate(patch.flops):
        lines.append(f"  {master} {verilog_name(name)}(.CLK({clock_net}), .D({reference_text(data, args.prefix)}), "
                     f".SE(1'b0), .SI(1'b0), .QN({args.prefix}_flop_{index}));")
    for index, (tie, value, master, output, loads) in enumerate(patch.ties):
        lines.append(f"  {master} {args.prefix}_tie_cell_{index} (.{output}({tie_nets[index]}));")
    end = text.rindex("endmodule")
    text = text[:end] + "\n".join(lines) + "\n" + text[end:]
    with open(args.netlist, "w") as handle:
        handle.write(text)


def tcl_word(value):
    if isinstance(value, (list, tuple)):
        return "{" + " ".join(tcl_word(item) for item in value) + "}"
    text = str(value)
    return text if re.fullmatch(r"[\w.:+-]+", text) else "{" + text + "}"


def write_tcl(args, patch, masters):
    def plain(name):
        return name.lstrip("\\")

    with open(args.tcl, "w") as out:
        out.write(f"# Generated by scripts/metal_eco_map.py from {args.reference} against {args.base}\n")
        out.write("# A source is {net NAME}, {gate INDEX}, {flop INDEX}, {low} or {high}.\n")
        out.write(f"set patch_tie_masters {tcl_word([0, masters['tie0'][0], masters['tie0'][2], 1, masters['tie1'][0], masters['tie1'][2]])}\n")
        out.write("set patch_flops {\n")
        for index, (key, master, port, clock_net, data, name) in enumerate(patch.flops):
            out.write(f"  {tcl_word([index, key, master, port, list(data)])}\n")
        out.write("}\n")
        out.write("set patch_gates {\n")
        for index, (kind, master, inputs, output) in enumerate(patch.gates):
            pins = [[pin, list(ref)] for pin, ref in inputs]
            out.write(f"  {tcl_word([index, kind, master, pins, output])}\n")
        out.write("}\n")
        out.write("set patch_cut_ins {\n")
        for name, pin, ref in patch.cut_ins:
            out.write(f"  {tcl_word([plain(name), pin, list(ref)])}\n")
        out.write("}\n")
        out.write("set patch_ties {\n")
        for tie, value, master, output, loads in patch.ties:
            out.write(f"  {tcl_word([[plain(t) for t in tie], value, master, output, [[plain(n), p] for n, p in loads]])}\n")
        out.write("}\n")


def summarize(say, patch, base):
    kinds = {}
    for kind, master, _, _ in patch.gates:
        kinds[master] = kinds.get(master, 0) + 1
    say(f"patch: {len(patch.gates)} gates ({', '.join(f'{m} {c}' for m, c in sorted(kinds.items()))}), "
        f"{len(patch.flops)} flops, {len(patch.ties)} ties, {len(patch.cut_ins)} cut-in pins")
    for index, (kind, master, inputs, output) in enumerate(patch.gates):
        say(f"  gate {index} {master}: " + ", ".join(f"{pin} {' '.join(map(str, ref))}" for pin, ref in inputs))
    for index, (key, master, port, clock_net, data, name) in enumerate(patch.flops):
        say(f"  flop {index} {key} ({master} on {port}): D {' '.join(map(str, data))}")
    for name, pin, ref in patch.cut_ins:
        say(f"  cut-in {name.lstrip(chr(92))}/{pin} <- {' '.join(map(str, ref))}")
    for tie, value, master, output, loads in patch.ties:
        say(f"  ties {', '.join(t.lstrip(chr(92)) for t in tie)} -> spare {master} ({value}): " +
            ", ".join(f"{n.lstrip(chr(92))}/{p}" for n, p in loads))


if __name__ == "__main__":
    main()
