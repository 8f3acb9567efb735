#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

from area_report import HOLD_BUFFER, PHYSICAL, PLATFORM, THRESHOLDS, read_components, read_core, read_sizes


def read_plan(path):
    pitch, groups = None, {}
    for line in open(path):
        words = line.rstrip("\n").split("\t")
        if line.startswith("#") or words == ["group", "region", "clock", "x", "y"]:
            continue
        if words[0] == "pitch" and len(words) == 2:
            pitch = float(words[1])
        elif len(words) == 5:
            groups[words[0]] = (words[1], words[2])
        else:
            raise ValueError(f"{path}: unreadable line {line.strip()}")
    if pitch is None or not groups:
        raise ValueError(f"{path}: no pitch or no groups")
    return pitch, groups


def read_chains(path):
    chains = []
    for line in open(path):
        words = line.split()
        if words and words[0] == "chain":
            chains.append((int(words[1]), words[4], []))
        elif words and not line.startswith("#") and chains:
            chains[-1][2].append(words[0])
    if not chains:
        raise ValueError(f"{path}: no chains")
    return chains


class Tally:
    def __init__(self):
        self.count = collections.Counter()
        self.area = collections.Counter()
        self.threshold = collections.Counter()

    def add(self, kind, size):
        self.count[kind] += 1
        self.area[kind] += size


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--plan", required=True, help="the spare stage's list of groups")
    parser.add_argument("--chains", required=True, help="the stitch stage's chain file")
    parser.add_argument("--outline", required=True, help="the level's outline, for its core area")
    parser.add_argument("--prefix", default="spare")
    parser.add_argument("--platform", default=PLATFORM)
    args = parser.parse_args()

    sizes = read_sizes(os.path.join(args.platform, "lef"))
    components = read_components(args.def_file)
    pitch, plan = read_plan(args.plan)
    chains = read_chains(args.chains)
    core = read_core(args.outline)
    unknown = sorted({master for _, master in components if master not in sizes})
    if unknown:
        print(f"spare report: no LEF size for {unknown[:5]}")
        return 1

    # Every cell of the layout, with the spares and without them
    name_pattern = re.compile(rf"^{re.escape(args.prefix)}_([a-z]+\d*_\d+)_([a-z0-9]+)$")
    with_spares, without = Tally(), Tally()
    by_type, type_area, type_master = collections.Counter(), collections.Counter(), {}
    by_group = collections.defaultdict(list)
    strays = []
    for name, master in components:
        size = sizes[master]
        if master.startswith("fake"):
            kind = "macro"
        elif PHYSICAL.match(master):
            kind = "tap" if master.startswith("TAPCELL") else "fill"
        else:
            kind = "cell"
        match = name_pattern.match(name)
        spare = name.startswith(args.prefix + "_")
        if spare and (not match or f"{args.prefix}_{match.group(1)}" not in plan):
            strays.append(name)
            continue
        tallies = [with_spares] if spare else [with_spares, without]
        for tally in tallies:
            tally.add(kind, size)
            if kind != "cell":
                continue
            suffix = master.rsplit("_", 1)[-1]
            if suffix not in THRESHOLDS:
                print(f"spare report: no threshold voltage in the name {master}")
                return 1
            tally.threshold[THRESHOLDS[suffix]] += 1
            if HOLD_BUFFER.match(name):
                tally.add("hold", size)
            if master.startswith("HB") and not spare:
                tally.add("hb", size)
        if spare:
            by_type[match.group(2)] += 1
            type_area[match.group(2)] += size
            type_master[match.group(2)] = master
            by_group[f"{args.prefix}_{match.group(1)}"].append(name)
    missing = sorted(set(plan) - set(by_group))
    if strays or missing:
        print(f"spare report: spares outside the plan {strays[:3]}, planned groups missing {missing[:3]}")
        return 1

    spare_area = with_spares.area["cell"] - without.area["cell"]
    spare_cells = with_spares.count["cell"] - without.count["cell"]
    print(f"Spare cells of {args.def_file}")
    print(f"{len(plan)} groups of {len(by_type)} cells on a grid of {pitch:.2f} um, {spare_cells} cells, "
          f"{spare_area:.1f} um2, {100 * spare_area / without.area['cell']:.2f}% of the other standard cells' area")
    print()
    print(f"{'type':8} {'master':24} {'count':>6} {'area um2':>9}")
    for kind in sorted(by_type):
        print(f"{kind:8} {type_master[kind]:24} {by_type[kind]:6d} {type_area[kind]:9.1f}")
    print()

    flops = {kind for kind, master in type_master.items() if master.startswith("SDF")}
    regions = collections.Counter(region for region, _ in plan.values())
    region_clock = {region: clock for region, clock in plan.values()}
    print(f"{'region':10} {'groups':>6} {'area um2':>9} {'flops':>6} clock")
    for region in sorted(regions, key=lambda r: (re.sub(r"\d+$", "", r), int(re.search(r"\d*$", r).group() or 0))):
        area = sum(sizes[master] for name, master in components
                   if name.startswith(args.prefix + "_" + region + "_"))
        print(f"{region:10} {regions[region]:6d} {area:9.1f} {regions[region] * len(flops):6d} {region_clock[region]}")
    print()

    by_clock = collections.Counter()
    for region, clock in plan.values():
        by_clock[clock] += len(flops)
    print(f"{'clock':10} {'spare flops':>11}")
    for clock in sorted(by_clock):
        print(f"{clock:10} {by_clock[clock]:11d}")
    print()

    spare_flops = {name for names in by_group.values() for name in names
                   if name_pattern.match(name).group(2) in flops}
    print(f"{'chain':>5} {'clock':6} {'length':>6} {'spares':>6}")
    chained = 0
    for chain, clock, members in chains:
        spares = len(spare_flops & set(members))
        chained += spares
        print(f"{chain:5d} {clock:6} {len(members):6d} {spares:6d}")
    print(f"{chained} of {len(spare_flops)} spare flops in the chain file")
    print()

    # Shares with and without the spares. Hold buffers are the cells that hold repair named, as the area report
    # counts them, and the flow's HB cells are every HB cell that is not a spare, the hold buffers included.
    print(f"{'':36} {'with spares':>12} {'without':>12}")
    rows = [
        ("standard cells", lambda t: f"{t.count['cell']:d}"),
        ("standard cell area um2", lambda t: f"{t.area['cell']:.1f}"),
        ("hold buffers, % of cell area", lambda t: f"{100 * t.area['hold'] / t.area['cell']:.2f}"),
        ("the flow's HB cells, % of cell area", lambda t: f"{100 * t.area['hb'] / t.area['cell']:.2f}"),
        ("SLVT, % of cells", lambda t: f"{100 * t.threshold['SLVT'] / t.count['cell']:.2f}"),
        ("LVT, % of cells", lambda t: f"{100 * t.threshold['LVT'] / t.count['cell']:.2f}"),
        ("utilization, % of the core",
         lambda t: f"{100 * (t.area['cell'] + t.area['tap'] + t.area['macro']) / core:.2f}"),
    ]
    for label, value in rows:
        print(f"{label:36} {value(with_spares):>12} {value(without):>12}")
    print(f"The {by_type.get('delay', 0)} spare delay cells count as neither.")
    return 0


if __name__ == "__main__":
    sys.exit(main())
