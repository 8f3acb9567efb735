#!/usr/bin/env python3
"""Draws the static drop of each rail from sign-off's voltage tables, with the rail's feed points."""
import argparse
import csv
import re
import struct
import sys
import zlib


def read_drops(path, rail, supply):
    points = []
    with open(path) as table:
        for row in csv.DictReader(table):
            volts = float(row["Voltage"])
            drop = supply - volts if rail == "VDD" else volts
            points.append((float(row["X location"]), float(row["Y location"]), drop))
    if not points:
        raise ValueError(f"{path}: no voltages")
    return points


def read_sources(path, rail):
    text = open(path).read()
    match = re.search(r"sources\.%s\s*=\s*\[(.*?)\n\]" % rail, text, re.S)
    if not match:
        raise ValueError(f"{path}: no sources for {rail}")
    return [(float(x), float(y)) for x, y in re.findall(r'\["M9",\s*([\d.]+),\s*([\d.]+)\]', match.group(1))]


def colour(fraction):
    """Blue through green and yellow to red."""
    stops = [(0.0, (20, 30, 140)), (0.35, (20, 160, 120)), (0.65, (230, 210, 40)), (1.0, (200, 20, 20))]
    for (f0, c0), (f1, c1) in zip(stops, stops[1:]):
        if fraction <= f1:
            t = (fraction - f0) / (f1 - f0)
            return tuple(round(a + t * (b - a)) for a, b in zip(c0, c1))
    return stops[-1][1]


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(v for pixel in pixels[row * width:(row + 1) * width] for v in pixel)
                   for row in range(height))
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                  + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("ir", help="sign-off's ir folder, with VDD.voltage.csv and VSS.voltage.csv")
    parser.add_argument("--bumps", default="signoff/bumps.toml")
    parser.add_argument("--supply", type=float, default=0.7, help="volts at the analysed corner")
    parser.add_argument("--scale", type=float, default=2.0, help="pixels per um")
    parser.add_argument("--bin", type=float, default=3.0, help="um, the side of a map bin")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    rails = {rail: read_drops(f"{args.ir}/{rail}.voltage.csv", rail, args.supply) for rail in ("VDD", "VSS")}
    width_um = max(x for points in rails.values() for x, _, _ in points) + 2
    height_um = max(y for points in rails.values() for _, y, _ in points) + 2
    panel = int(width_um * args.scale)
    height = int(height_um * args.scale)
    gap = 8
    width = 2 * panel + gap
    pixels = [(255, 255, 255)] * (width * height)
    worst = max(d for points in rails.values() for _, _, d in points)

    for index, (rail, points) in enumerate(rails.items()):
        left = index * (panel + gap)
        # Each bin of the map takes the worst terminal in it, and an empty bin
        # (over a macro, say) takes its nearest filled neighbour's value.
        bins = {}
        columns, rows = int(width_um / args.bin) + 1, int(height_um / args.bin) + 1
        for x, y, drop in points:
            key = (int(x / args.bin), int(y / args.bin))
            bins[key] = max(drop, bins.get(key, 0.0))
        filled = dict(bins)
        while len(filled) < columns * rows:
            grown = dict(filled)
            for (column, row), drop in filled.items():
                for neighbour in ((column + 1, row), (column - 1, row), (column, row + 1), (column, row - 1)):
                    if 0 <= neighbour[0] < columns and 0 <= neighbour[1] < rows and neighbour not in grown:
                        grown[neighbour] = drop
            filled = grown
        for row in range(height):
            for column in range(panel):
                drop = filled[(int(column / args.scale / args.bin), int(row / args.scale / args.bin))]
                pixels[(height - 1 - row) * width + left + column] = colour(drop / worst)
        for x, y in read_sources(args.bumps, rail):
            column, row = int(x * args.scale), int(y * args.scale)
            for dx in range(-1, 2):
                for dy in range(-1, 2):
                    if 0 <= column + dx < panel and 0 <= row + dy < height:
                        pixels[(height - 1 - row - dy) * width + left + column + dx] = (255, 255, 255)
        print(f"{rail}: worst drop {1000 * max(d for _, _, d in points):.2f} mV, {len(read_sources(args.bumps, rail))} feed points")
    write_png(args.output, pixels, width, height)
    print(f"{args.output}: VDD left, VSS right, one colour scale up to {1000 * worst:.2f} mV, feed points in white")
    return 0


if __name__ == "__main__":
    sys.exit(main())
