#!/usr/bin/env python3
"""Bump map of the top: bumps on a square grid over the die, VDD and VSS in a checkerboard,
and the feed points of each bump on the supply straps under its pad."""

import argparse
import re
import sys
import tomllib


def read_def(path, layer):
    units = None
    die = None
    straps = {}
    net = None
    in_special = False
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = numbers
            elif words[0] == "SPECIALNETS":
                in_special = True
            elif words[:2] == ["END", "SPECIALNETS"]:
                in_special = False
            elif in_special and words[0] == "-":
                net = words[1]
            elif in_special and net and layer in words and "STRIPE" in words:
                at = words.index(layer)
                width = float(words[at + 1])
                points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)", line)
                (x0, y0), (x1, y1) = points[0], points[1]
                x1 = x0 if x1 == "*" else x1
                y1 = y0 if y1 == "*" else y1
                if x0 != x1:
                    sys.exit(f"bumps: a {layer} strap of {net} runs east to west, the map expects straps north to south")
                straps.setdefault(net, []).append((float(x0), float(y0), float(y1), width))
    if units is None or die is None:
        sys.exit(f"bumps: {path} has no units or die area")
    scale = 1.0 / units
    die = [value * scale for value in die]
    straps = {name: [(x * scale, min(y0, y1) * scale, max(y0, y1) * scale, width * scale) for x, y0, y1, width in found]
              for name, found in straps.items()}
    return die, straps


def bump_grid(die, pitch, pad):
    x_min, y_min, x_max, y_max = die
    width = x_max - x_min
    height = y_max - y_min
    columns = int((width - pad) // pitch) + 1
    rows = int((height - pad) // pitch) + 1
    bumps = []
    for row in range(rows):
        for column in range(columns):
            x = x_min + width / 2 + (column - (columns - 1) / 2) * pitch
            y = y_min + height / 2 + (row - (rows - 1) / 2) * pitch
            net = "VDD" if (row + column) % 2 == 0 else "VSS"
            bumps.append((f"bump_{row}_{column}", net, round(x, 3), round(y, 3)))
    return bumps


def feed_points(bumps, straps, pad, layer):
    points = {"VDD": [], "VSS": []}
    for name, net, x, y in bumps:
        under = [strap for strap in straps.get(net, []) if abs(strap[0] - x) <= pad / 2 and strap[1] <= y <= strap[2]]
        if not under:
            sys.exit(f"bumps: no {layer} strap of {net} under {name} at ({x}, {y})")
        points[net] += [[layer, round(strap[0], 3), y] for strap in sorted(under)]
    return points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="floorplan DEF with the supply straps")
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--pitch", type=float, default=50.0)
    parser.add_argument("--pad", type=float, default=16.0)
    parser.add_argument("--volts", type=float, default=0.7)
    parser.add_argument("--map", help="write the bump map as a table")
    parser.add_argument("--toml", help="write the feed points as the [power] sources of a sign-off configuration")
    parser.add_argument("--vsrc", help="write the feed points of each net to FILE.NET for the grid analysis")
    parser.add_argument("--check", help="sign-off configuration whose [power] sources must equal the feed points")
    args = parser.parse_args()

    die, straps = read_def(args.def_file, args.layer)
    for net in ("VDD", "VSS"):
        if not straps.get(net):
            sys.exit(f"bumps: {args.def_file} has no {args.layer} straps on {net}")
    bumps = bump_grid(die, args.pitch, args.pad)
    points = feed_points(bumps, straps, args.pad, args.layer)

    if args.map:
        with open(args.map, "w") as table:
            table.write("bump net x_um y_um points\n")
            for name, net, x, y in bumps:
                count = sum(1 for point in points[net] if point[2] == y and abs(point[1] - x) <= args.pad / 2)
                table.write(f"{name} {net} {x:.3f} {y:.3f} {count}\n")
    if args.toml:
        with open(args.toml, "w") as out:
            for net in ("VDD", "VSS"):
                entries = ", ".join(f'["{layer}", {x}, {y}]' for layer, x, y in points[net])
                out.write(f"sources.{net} = [{entries}]\n")
    if args.vsrc:
        for net in ("VDD", "VSS"):
            with open(f"{args.vsrc}.{net}", "w") as out:
                for _, x, y in points[net]:
                    out.write(f"{x}, {y}, 1.6, {args.volts if net == 'VDD' else 0.0}\n")
    if args.check:
        with open(args.check, "rb") as config:
            sources = tomllib.load(config).get("power", {}).get("sources", {})
        for net in ("VDD", "VSS"):
            given = sorted(tuple(point) for point in sources.get(net, []))
            wanted = sorted(tuple(point) for point in points[net])
            if given != wanted:
                sys.exit(f"bumps: {args.check} gives {len(given)} sources on {net}, the bump map {len(wanted)}, or they differ")

    counts = {net: sum(1 for bump in bumps if bump[1] == net) for net in ("VDD", "VSS")}
    print(f"bumps: {len(bumps)} at {args.pitch} um ({counts['VDD']} VDD, {counts['VSS']} VSS), "
          f"{len(points['VDD'])} and {len(points['VSS'])} feed points")


if __name__ == "__main__":
    main()
