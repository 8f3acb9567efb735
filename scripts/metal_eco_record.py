#!/usr/bin/env python3
"""The record of a metal revision: its patch, connections, spares, changed layers and new paths, from the stage reports and both DEFs."""
import argparse
import collections
import re
import sys

import pending_rows

ROUTING = re.compile(r"\+\s*(?:ROUTED|FIXED|COVER|SHIELD\s+\S+)\s+")


def via_layers_from_lef(path):
    layers = {}
    name = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "VIA":
            name = words[1]
            layers[name] = set()
        elif name and words[:1] == ["LAYER"]:
            layers[name].add(words[1])
        elif name and words[:1] == ["END"] and words[1:2] == [name]:
            name = None
    return layers


def sections(path):
    """The DEF's statements by section, each statement without its closing semicolon."""
    found = collections.defaultdict(list)
    section = None
    statement = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] in ("VIAS", "COMPONENTS", "SPECIALNETS", "NETS") and len(words) >= 2:
                section = words[0]
            continue
        if words[0] == "END" and words[1:2] == [section]:
            section = None
            statement = []
            continue
        statement.append(line.strip())
        if line.rstrip().endswith(";"):
            found[section].append(" ".join(statement)[:-1].strip())
            statement = []
    return found


def def_via_layers(statements):
    layers = {}
    for statement in statements:
        words = statement.split()
        name = words[1]
        found = set()
        for index, word in enumerate(words):
            if word == "LAYERS":
                found.update(words[index + 1:index + 4])
            elif word == "RECT" and index + 1 < len(words) and not words[index + 1].startswith("("):
                found.add(words[index + 1])
        layers[name] = found
    return layers


def components(statements):
    cells = {}
    for statement in statements:
        words = statement.split()
        name, master = words[1], words[2]
        place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", statement)
        cells[name] = (master,) + (place.groups() if place else ("UNPLACED",))
    return cells


def wiring(statements, via_layers):
    """Each layer's shapes as a multiset of (net, element)."""
    shapes = collections.defaultdict(collections.Counter)
    for statement in statements:
        net = statement.split()[1]
        parts = ROUTING.split(statement)
        for part in parts[1:]:
            part = re.split(r"\s\+(?!\s*(?:SHAPE|MASK|STYLE))", part)[0]
            for element in re.split(r"\s+NEW\s+", part):
                element = " ".join(element.split())
                if not element:
                    continue
                words = element.split()
                layers = {words[0]}
                last = words[-1]
                if last in via_layers:
                    layers |= via_layers[last]
                elif not last.endswith(")") and not re.fullmatch(r"[\d*-]+", last):
                    sys.exit(f"FAIL unknown via {last} on net {net}")
                for layer in layers:
                    shapes[layer][(net, element)] += 1
    return shapes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base-def", required=True)
    parser.add_argument("--def", dest="final_def", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--frozen-layers", nargs="+", required=True)
    parser.add_argument("--map", required=True, help="the mapping's report")
    parser.add_argument("--patch", required=True, help="the patch stage's report")
    parser.add_argument("--timing", required=True, help="the timing stage's report")
    parser.add_argument("--paths", required=True, help="the new paths read on the final extraction")
    parser.add_argument("--pending", help="signoff/pending, whose row KEY may list the misses of the new paths")
    parser.add_argument("--key", help="the pending row of this revision's misses")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    lines = []
    failures = []

    # CELLS
    base = sections(args.base_def)
    final = sections(args.final_def)
    base_cells = components(base["COMPONENTS"])
    final_cells = components(final["COMPONENTS"])
    added = sorted(set(final_cells) - set(base_cells))
    removed = sorted(set(base_cells) - set(final_cells))
    resized = sorted(n for n in set(base_cells) & set(final_cells) if base_cells[n][0] != final_cells[n][0])
    moved = sorted(n for n in set(base_cells) & set(final_cells)
                   if base_cells[n][0] == final_cells[n][0] and base_cells[n][1:] != final_cells[n][1:])
    lines.append(f"cells: {len(base_cells)} in the base, {len(final_cells)} in the revision; added {len(added)}, "
                 f"removed {len(removed)}, resized {len(resized)}, moved {len(moved)}")
    for kind, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
        if names:
            failures.append(f"{len(names)} cells {kind}, first {names[0]}")

    # LAYERS
    via_layers = via_layers_from_lef(args.tech_lef)
    via_layers.update(def_via_layers(base["VIAS"]))
    via_layers.update(def_via_layers(final["VIAS"]))
    lines.append("")
    lines.append("layer   shapes in base   added   removed   nets changed")
    changed_layers = []
    supply_shapes = supply_changes = 0
    for kind in ("NETS", "SPECIALNETS"):
        before = wiring(base[kind], via_layers)
        after = wiring(final[kind], via_layers)
        for layer in sorted(set(before) | set(after), key=lambda l: (l[0], int(re.sub(r"\D", "", l) or 0))):
            plus = after[layer] - before[layer]
            minus = before[layer] - after[layer]
            nets = {net for net, _ in plus} | {net for net, _ in minus}
            if kind == "NETS" or plus or minus:
                lines.append(f"{layer:<7} {sum(before[layer].values()):>14}   {sum(plus.values()):>5}   "
                             f"{sum(minus.values()):>7}   {len(nets):>12}" + ("  (supply nets)" if kind == "SPECIALNETS" else ""))
            if kind == "SPECIALNETS":
                supply_shapes += sum(before[layer].values())
                supply_changes += sum(plus.values()) + sum(minus.values())
            if plus or minus:
                changed_layers.append(layer)
                if layer in args.frozen_layers or kind == "SPECIALNETS":
                    failures.append(f"{layer} changed on {len(nets)} {'supply ' if kind == 'SPECIALNETS' else ''}nets")
    lines.append(f"supply nets: {supply_shapes} shapes of the base compared, {supply_changes} added or removed")
    for layer in args.frozen_layers:
        if layer not in changed_layers:
            lines.append(f"{layer} keeps every shape")
    lines.append("layers whose wires changed (masks to remake): " + ", ".join(sorted(set(changed_layers))))

    # REPORTS
    def section_of(path, title, keep=lambda line: True):
        lines.append("")
        lines.append(title)
        try:
            text = open(path).read().splitlines()
        except OSError:
            failures.append(f"no report {path}")
            return
        lines.extend(line for line in text if keep(line))

    section_of(args.map, "PATCH", lambda line: line.startswith(("patch:", "  ", "registers added", "attempt")))
    section_of(args.patch, "CONNECTIONS AND SPARES")
    section_of(args.timing, "TIMING STAGE", lambda line: not line.startswith("  "))
    section_of(args.paths, "NEW PATHS ON THE FINAL EXTRACTION")

    # MISSES
    # A new path under its target on the final extraction may stand only as a listed miss.
    try:
        misses = [line for line in open(args.paths) if line.startswith("miss:")]
    except OSError:
        misses = []
    row = None
    if args.pending and args.key:
        try:
            row = pending_rows.figures(args.pending, args.key, (("miss", 0),))
        except pending_rows.RowError as error:
            failures.append(str(error))
    figure = row[None] if row else None
    lines.append("")
    if misses and not figure:
        failures.append(f"{len(misses)} misses on the new paths, and signoff/pending gives no figure for {args.key}")
    elif misses and pending_rows.over(len(misses), figure.values[0], 0):
        failures.append(f"{len(misses)} misses on the new paths, over {args.key}'s {figure.text}")
    elif misses:
        lines.append(f"PENDING {args.key}: {len(misses)} misses on the new paths; listed as {figure.text}")
    elif figure:
        failures.append(f"signoff/pending lists {args.key} with {figure.text}, but no new path misses")
    else:
        lines.append("every new path meets its targets on the final extraction")

    for failure in failures:
        lines.append(f"FAIL {failure}")
    with open(args.output, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines[:40]))
    if failures:
        sys.exit(1)


if __name__ == "__main__":
    main()
