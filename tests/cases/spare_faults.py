#!/usr/bin/env python3
import argparse
import os
import re
import sys

PREFIX = "spare_"

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--fault", required=True,
                    choices=["remove-group", "clear-around", "thin-regions", "move-cell", "open-input", "bypass-flop"])
parser.add_argument("--radius", type=float, default=40.0, help="um around the first group that clear-around empties")
args = parser.parse_args()

text = open(args.source).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
components = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
nets = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S)
places = {m.group(1): (int(m.group(2)), int(m.group(3)))
          for m in re.finditer(rf"^\s*- ({PREFIX}\S+) \S+ \+ FIXED \( (-?\d+) (-?\d+) \)", components.group(2), re.M)}
groups = sorted({re.sub(r"_[a-z0-9]+$", "", name) for name in places}, key=lambda g: places[g + "_tielo"])
if not groups:
    sys.exit(f"spare_faults: no spare cells in {args.source}")


def remove_cells(text, names):
    names = set(names)
    kept = [line for line in components.group(2).splitlines(keepends=True)
            if not (line.split()[:1] == ["-"] and line.split()[1] in names)]
    net_text = re.sub(r"\( (\S+) \S+ \) ?", lambda m: "" if m.group(1) in names else m.group(0), nets.group(1))
    text = text.replace(nets.group(1), net_text)
    return text.replace(components.group(0), f"COMPONENTS {len(kept)} ;\n{''.join(kept)}END COMPONENTS")


def group_cells(group):
    return [name for name in places if name.startswith(group + "_")]


if args.fault == "remove-group":
    # The first core group goes.
    victim = next(g for g in groups if g.startswith(PREFIX + "core_"))
    text = remove_cells(text, group_cells(victim))
    print(f"removed {victim}")
elif args.fault == "clear-around":
    # Every group within the radius of the first core group goes, which leaves a hole in the grid.
    x0, y0 = places[next(g for g in groups if g.startswith(PREFIX + "core_")) + "_tielo"]
    victims = [g for g in groups if abs(places[g + "_tielo"][0] - x0) + abs(places[g + "_tielo"][1] - y0)
               <= args.radius * units]
    text = remove_cells(text, [name for g in victims for name in group_cells(g)])
    print(f"removed {len(victims)} groups within {args.radius} um of {victims[0]}")
elif args.fault == "thin-regions":
    # Every other group of each control region goes, which leaves the regions at the core's density.
    victims = [g for g in groups if not g.startswith(PREFIX + "core_") and int(g.rsplit("_", 1)[1]) % 2]
    text = remove_cells(text, [name for g in victims for name in group_cells(g)])
    print(f"removed {len(victims)} region groups")
elif args.fault == "move-cell":
    # The first group's NAND2 moves one site east, onto its neighbour.
    name = groups[0] + "_nand2"
    x, y = places[name]
    line = re.search(rf"^\s*- {name} \S+ \+ FIXED \( {x} {y} \).*$", text, re.M).group(0)
    text = text.replace(line, line.replace(f"( {x} {y} )", f"( {x + round(0.054 * units)} {y} )"))
    print(f"moved {name} by one site")
elif args.fault == "open-input":
    # The first group's NAND2 loses its input A from the tie net.
    token = f"( {groups[0]}_nand2 A ) "
    if token not in nets.group(1):
        sys.exit(f"spare_faults: no {token.strip()} in the nets")
    text = text.replace(nets.group(1), nets.group(1).replace(token, "", 1))
    print(f"opened {token.strip()}")
elif args.fault == "bypass-flop":
    # The first group's first flop leaves its chain: the loads of its QN net move to the net that feeds its SI.
    flop = groups[0] + "_flop0"
    net_of = {}
    for match in re.finditer(r"^\s*- (\S+)(.*?);", nets.group(1), re.M | re.S):
        for component, pin in re.findall(r"\( (\S+) (\S+) \)", match.group(2)):
            net_of[(component, pin)] = match.group(1)
    feed, out = net_of[(flop, "SI")], net_of[(flop, "QN")]
    body = {}
    for match in re.finditer(r"^(\s*- (\S+))(.*?);", nets.group(1), re.M | re.S):
        body[match.group(2)] = match
    loads = [t for t in re.findall(r"\( \S+ \S+ \)", body[out].group(3)) if t != f"( {flop} QN )"]
    net_text = nets.group(1)
    net_text = net_text.replace(body[out].group(0), body[out].group(1) + f" ( {flop} QN ) ;")
    feed_body = body[feed].group(3).replace(f"( {flop} SI ) ", "").replace(f"( {flop} SI )", "")
    net_text = net_text.replace(body[feed].group(0), body[feed].group(1) + " " + " ".join(loads) + feed_body + ";")
    text = text.replace(nets.group(1), net_text)
    print(f"took {flop} out of its chain")

os.makedirs(os.path.dirname(args.target) or ".", exist_ok=True)
with open(args.target, "w") as out:
    out.write(text)
