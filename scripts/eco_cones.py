#!/usr/bin/env python3
"""Fan-in cones of an ECO's changed registers, read from the resynthesized netlist, as a Tcl file for the ECO stage."""
import argparse
import fnmatch
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "SN", "CON", "GCLK", "H", "L", "rd_out", "rdata_out"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*)\)\s*;\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*((?:\{[^}]*\})|[^()]*?)\s*\)")
DECLARATION = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?([\w\\$]+)\s*;")


def register_key(name):
    """A register's name without the escape and the synthesis suffix, which changes with the inferred flop type."""
    return name.lstrip("\\").split("$_")[0]


def split_bits(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        return [bit.strip() for bit in expression[1:-1].split(",")]
    return [expression]


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(");") + 2:]
    inputs, outputs = set(), set()
    for line in body.splitlines():
        match = DECLARATION.match(line)
        if not match:
            continue
        kind, high, low, name = match.groups()
        bits = [name] if high is None else [f"{name}[{i}]" for i in range(int(low), int(high) + 1)]
        (inputs if kind == "input" else outputs).update(bits)
    cells = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("input", "output", "wire", "endmodule", "module", "assign")):
            if statement.startswith("assign"):
                sys.exit(f"FAIL unexpected assignment in {path}: {statement[:80]}")
            continue
        match = INSTANCE.match(statement + ";")
        if not match:
            sys.exit(f"FAIL unparsed statement in {path}: {statement[:80]}")
        master, name, connections = match.groups()
        pins = {}
        for pin, expression in CONNECTION.findall(connections):
            bits = split_bits(expression)
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
        cells[name.strip()] = (master, pins)
    return inputs, outputs, cells


def is_output(pin):
    return pin.split("[")[0] in OUTPUT_PINS


def is_register(master):
    return master.startswith(("DFF", "SDF", "ICG"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="the resynthesized netlist")
    parser.add_argument("--base", required=True, help="the released synthesized netlist")
    parser.add_argument("--registers", required=True, nargs="+", help="patterns of the changed registers' names")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    inputs, _, cells = read_netlist(args.netlist)
    _, _, base_cells = read_netlist(args.base)
    base_registers = {register_key(name) for name, (master, _) in base_cells.items() if is_register(master)}

    drivers = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if is_output(pin):
                drivers[net] = (name, pin)

    changed = sorted(name for name, (master, _) in cells.items()
                     if is_register(master) and any(fnmatch.fnmatchcase(register_key(name), pattern)
                                                    for pattern in args.registers))
    if not changed:
        sys.exit("FAIL no register of the netlist matches " + " ".join(args.registers))
    added = [name for name in changed if register_key(name) not in base_registers]

    # CONES
    # Each gate behind a changed register's inputs, back to a register, a macro or a port. Tie cells are copied.
    gates = {}
    nets = {}
    references = {}

    def reference(net):
        if net in references:
            return references[net]
        if net in inputs:
            result = ["port", net]
        elif net not in drivers:
            sys.exit(f"FAIL net {net} has no driver in {args.netlist}")
        else:
            driver, pin = drivers[net]
            master, pins = cells[driver]
            if is_register(master) or master.startswith("fake"):
                result = ["pin", register_key(driver), pin]
            else:
                if driver not in gates:
                    gates[driver] = None
                    gates[driver] = [master, [(p, reference(n)) for p, n in sorted(pins.items()) if not is_output(p)],
                                     [(p, net_index(n)) for p, n in sorted(pins.items()) if is_output(p)]]
                result = ["net", net_index(net)]
        references[net] = result
        return result

    def net_index(net):
        if net not in nets:
            nets[net] = len(nets)
        return nets[net]

    sys.setrecursionlimit(100000)
    endpoints = []
    for name in changed:
        master, pins = cells[name]
        for pin, net in sorted(pins.items()):
            if is_output(pin) or pin == "CLK":
                continue
            endpoints.append((register_key(name), pin, reference(net)))

    def tcl(value):
        if isinstance(value, (list, tuple)):
            return "{" + " ".join(tcl(item) for item in value) + "}"
        if isinstance(value, int):
            return str(value)
        return "{" + value + "}"

    with open(args.output, "w") as out:
        out.write(f"# Generated by scripts/eco_cones.py from {args.netlist} against {args.base}\n")
        out.write(f"set eco_changed_registers {tcl([register_key(name) for name in changed])}\n")
        out.write("set eco_added_registers {\n")
        for name in added:
            out.write(f"  {tcl([register_key(name), name.lstrip(chr(92)), cells[name][0]])}\n")
        out.write("}\n")
        out.write("set eco_gates {\n")
        for index, (master, ins, outs) in enumerate(gates.values()):
            out.write(f"  {tcl([index, master, ins, outs])}\n")
        out.write("}\n")
        out.write("set eco_endpoints {\n")
        for key, pin, ref in endpoints:
            out.write(f"  {tcl([key, pin, ref])}\n")
        out.write("}\n")
    print(f"{len(changed)} changed registers ({len(added)} added), {len(endpoints)} register inputs, "
          f"{len(gates)} gates in their cones, {len(nets)} nets")


if __name__ == "__main__":
    main()
