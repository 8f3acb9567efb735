#!/usr/bin/env python3
import argparse
import collections
import gzip
import os
import re
import sys

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
HOLD_BUFFER = re.compile(r"(?:^|\.)hold\d+$")    # the names that hold repair gives its cells, at any level
THRESHOLDS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}


def read_sizes(lef_dir):
    sizes = {}
    for name in sorted(os.listdir(lef_dir)):
        if not name.endswith((".lef", ".lef.gz")):
            continue
        path = os.path.join(lef_dir, name)
        opener = gzip.open if name.endswith(".gz") else open
        macro = None
        with opener(path, "rt") as lef:
            for line in lef:
                words = line.split()
                if len(words) == 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = float(words[1]) * float(words[3])
    return sizes


def read_components(path):
    text = open(path).read()
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise ValueError(f"{path}: no COMPONENTS section")
    components = re.findall(r"^\s*- (\S+) (\S+)", section.group(2), re.M)
    if len(components) != int(section.group(1)):
        raise ValueError(f"{path}: {len(components)} components read of {section.group(1)}")
    return components


def read_core(path):
    for line in open(path):
        match = re.match(r"\s*set\s+core_area\s+\{([^}]*)\}", line)
        if match:
            x0, y0, x1, y1 = (float(v) for v in match.group(1).split())
            return (x1 - x0) * (y1 - y0)
    raise ValueError(f"{path}: no core_area")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--platform", default=PLATFORM)
    parser.add_argument("--outline", required=True, help="the level's outline, for its core area")
    parser.add_argument("--hold-share-max", type=float, default=7.0,
                        help="percent of cell area, the specification's limit on hold buffers")
    parser.add_argument("--slvt-share-max", type=float, default=25.0,
                        help="percent of cells, the specification's limit on SLVT")
    args = parser.parse_args()

    sizes = read_sizes(os.path.join(args.platform, "lef"))
    components = read_components(args.def_file)
    unknown = sorted({master for _, master in components if master not in sizes})
    if unknown:
        print(f"area report: no LEF size for {unknown[:5]}")
        return 1

    cells = collections.Counter()
    area = collections.Counter()
    by_threshold = collections.Counter()
    hold_count = 0
    hold_area = 0.0
    for name, master in components:
        size = sizes[master]
        if master.startswith("fake"):
            kind = "macro"
        elif PHYSICAL.match(master):
            kind = "tap" if master.startswith("TAPCELL") else "fill"
        else:
            kind = "cell"
            suffix = master.rsplit("_", 1)[-1]
            if suffix not in THRESHOLDS:
                print(f"area report: no threshold voltage in the name {master}")
                return 1
            by_threshold[THRESHOLDS[suffix]] += 1
            if HOLD_BUFFER.match(name):
                hold_count += 1
                hold_area += size
        cells[kind] += 1
        area[kind] += size

    core = read_core(args.outline)
    utilization = 100 * (area["cell"] + area["tap"] + area["macro"]) / core
    hold_share = 100 * hold_area / area["cell"]
    slvt_share = 100 * by_threshold["SLVT"] / cells["cell"]

    print(f"{'':24} {'count':>8} {'area um2':>10}")
    for kind, label in (("cell", "standard cells"), ("macro", "macros"), ("tap", "taps"), ("fill", "fillers")):
        print(f"{label:24} {cells[kind]:8d} {area[kind]:10.1f}")
    print(f"{'hold buffers':24} {hold_count:8d} {hold_area:10.1f}")
    for threshold in ("LVT", "RVT", "SLVT", "SRAM"):
        print(f"{threshold + ' cells':24} {by_threshold[threshold]:8d} {100 * by_threshold[threshold] / cells['cell']:9.1f}%")
    print(f"utilization {utilization:.1f}% of the {core:.0f} um2 core (cells, taps and macros)")
    print(f"hold buffers {hold_share:.2f}% of cell area, limit {args.hold_share_max:g}%")
    print(f"SLVT {slvt_share:.2f}% of cells, limit {args.slvt_share_max:g}%")

    failed = []
    if hold_share > args.hold_share_max:
        failed.append(f"hold buffers take {hold_share:.2f}% of cell area, over {args.hold_share_max:g}%")
    if slvt_share > args.slvt_share_max:
        failed.append(f"SLVT cells are {slvt_share:.2f}% of cells, over {args.slvt_share_max:g}%")
    for line in failed:
        print(f"FAIL {line}")
    print("area report: " + ("FAIL" if failed else "pass"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
