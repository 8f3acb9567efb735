#!/usr/bin/env python3
"""Copies of a metal revision's final DEF with one fault each: a spare cell moved by one site, or a supply stripe on M8 moved."""
import argparse
import re
import sys

FAULTS = {
    "moved-cell": re.compile(r"^(\s*- spare_\S+ \S+ \+ (?:FIXED|PLACED) \( )(-?\d+)( -?\d+ \) \S+)"),
    "moved-stripe": re.compile(r"^(\s*(?:\+ ROUTED|NEW) M8 \d+ \+ SHAPE STRIPE \( )(-?\d+)( )"),
}

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--fault", required=True, choices=sorted(FAULTS))
args = parser.parse_args()

pattern = FAULTS[args.fault]
done = False
with open(args.source) as text, open(args.target, "w") as out:
    for line in text:
        if not done:
            line, count = pattern.subn(lambda m: f"{m.group(1)}{int(m.group(2)) + 54}{m.group(3)}", line)
            done = count > 0
        out.write(line)
if not done:
    sys.exit(f"metal_eco_faults: nothing for {args.fault} in {args.source}")
