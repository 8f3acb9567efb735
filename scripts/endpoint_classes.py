"""Failing setup endpoints of a stage, by the classes of the faster grade's closure plan."""
import argparse
import csv
import re
import sys

# class name, test on (startpoint, endpoint); the first match wins
CLASSES = [
    ("resolve port registers", lambda s, e: re.match(r"resolve_", s)),
    ("image_in_valid into the intake", lambda s, e: s == "image_in_valid"),
    ("restore_ready into the log", lambda s, e: s.startswith("restore_ready")),
    ("image_out_ready into the replay", lambda s, e: s == "image_out_ready"),
    ("other input ports", lambda s, e: "/" not in s and "$" not in s and "." not in s),
    ("macro clock gate enables", lambda s, e: re.search(r"_gate\.u_icg/ENA$", e)),
    ("log write data into the bank macros", lambda s, e: "/wd_in[" in e),
    ("log read data from the bank macros", lambda s, e: ".u_log." in s and (".macro_bank" in s or "/rd_out[" in s)),
    ("log check bits (syndrome)", lambda s, e: ".u_log.syndrome" in e),
    ("step compare (before_select)", lambda s, e: "u_resolve.port_step" in s or "before_select" in e or "u_sequencer." in e),
    ("capture_ready", lambda s, e: "capture_ready" in e),
    ("image read data into the replay", lambda s, e: "u_checkpoint." in e and ("image_out_data" in e or "skid_data" in e)),
    ("scan outputs", lambda s, e: e.startswith("scan_out")),
    ("output ports", lambda s, e: "/" not in e and "$" not in e and "." not in e),
]


def classify(start, end):
    for name, test in CLASSES:
        if test(start, end):
            return name
    return "other register paths"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", help="startpoint, endpoint and slack_ps of each endpoint, from endpoint_classes.tcl")
    parser.add_argument("--stage", required=True, help="a label for the reading")
    args = parser.parse_args()
    rows = list(csv.DictReader(open(args.table), delimiter="\t"))
    if not rows:
        print(f"{args.stage}: no setup endpoint under the bound")
        return 0
    classes = {}
    for row in rows:
        name = classify(row["startpoint"], row["endpoint"])
        entry = classes.setdefault(name, [0, 0.0, ""])
        slack = float(row["slack_ps"])
        entry[0] += 1
        if slack < entry[1] or entry[0] == 1:
            entry[1], entry[2] = slack, f'{row["startpoint"]} to {row["endpoint"]}'
    print(f"{args.stage}: {len(rows)} setup endpoints under the bound at SS")
    print(f"{'class':40} {'endpoints':>9} {'worst ps':>9}  worst path")
    for name, (count, worst, path) in sorted(classes.items(), key=lambda item: item[1][1]):
        print(f"{name:40} {count:9d} {worst:9.1f}  {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
