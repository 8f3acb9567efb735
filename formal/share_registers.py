#!/usr/bin/env python3
import json
import sys

# A register of the mutant copy outside the mutation's fan-out has the same logic, inputs and initial value as
# its twin in the design copy, so it holds the same value in every step. The mutant copy reads the twin
# instead, which leaves the prover only the registers that the mutation can reach.
DESIGN = "g_copy[0].g_design."
MUTANT = "g_copy[1].g_mutant."
DESIGN_SHARED = "g_copy[0]."
MUTANT_SHARED = "g_copy[1]."


def twin(name):
    if name.startswith(MUTANT):
        return DESIGN + name[len(MUTANT):]
    return DESIGN_SHARED + name[len(MUTANT_SHARED):]


def main():
    netlist_in, netlist_out, seed_list = sys.argv[1:4]
    seeds = [seed for seed in seed_list.split(",") if seed]
    netlist = json.load(open(netlist_in))
    module = netlist["modules"]["ahb_miter"]
    netnames = module["netnames"]
    cells = module["cells"]

    bit_name = {}
    for name, net in netnames.items():
        for bit in net["bits"]:
            if isinstance(bit, int) and (bit not in bit_name or bit_name[bit].startswith("$")):
                bit_name[bit] = name

    readers = {}
    drivers = {}
    for cell_name, cell in cells.items():
        for port, bits in cell["connections"].items():
            for bit in bits:
                if not isinstance(bit, int):
                    continue
                if cell["port_directions"][port] == "input":
                    readers.setdefault(bit, []).append(cell_name)
                else:
                    drivers[bit] = cell_name

    # FAN-OUT OF THE MUTATION
    reached = set()
    frontier = []
    for seed in seeds:
        if seed not in netnames:
            sys.exit(f"no wire {seed}")
        for bit in netnames[seed]["bits"]:
            frontier.append(bit)
            if bit in drivers:
                reached.add(drivers[bit])
    seen = set(frontier)
    while frontier:
        bit = frontier.pop()
        for cell_name in readers.get(bit, []):
            if cell_name in reached:
                continue
            reached.add(cell_name)
            cell = cells[cell_name]
            for port, bits in cell["connections"].items():
                if cell["port_directions"][port] != "output":
                    continue
                for out_bit in bits:
                    if isinstance(out_bit, int) and out_bit not in seen:
                        seen.add(out_bit)
                        frontier.append(out_bit)

    # SHARED REGISTERS
    replace = {}
    kept = []
    shared = 0
    for cell_name, cell in list(cells.items()):
        if cell["type"] != "$ff":
            continue
        q_bits = cell["connections"]["Q"]
        names = {bit_name.get(bit) for bit in q_bits}
        if len(names) != 1 or None in names:
            sys.exit(f"register {cell_name} drives no single named wire")
        q_name = names.pop()
        if not q_name.startswith(MUTANT_SHARED):
            continue
        if cell_name in reached:
            kept.append(q_name)
            continue
        other = twin(q_name)
        if other not in netnames or netnames[q_name]["bits"] != q_bits or len(netnames[other]["bits"]) != len(q_bits):
            sys.exit(f"{q_name} has no twin of its width")
        for bit, other_bit in zip(q_bits, netnames[other]["bits"]):
            replace[bit] = other_bit
        del cells[cell_name]
        shared += 1
    if not kept:
        sys.exit("the mutation reaches no register")

    for cell in cells.values():
        for port, bits in cell["connections"].items():
            cell["connections"][port] = [replace.get(bit, bit) for bit in bits]
    for net in netnames.values():
        net["bits"] = [replace.get(bit, bit) for bit in net["bits"]]

    json.dump(netlist, open(netlist_out, "w"))
    print(f"shared {shared} registers; kept in the mutant copy: {' '.join(sorted(kept))}")


main()
