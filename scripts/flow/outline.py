#!/usr/bin/env python3
"""Size a block's core from its synthesized netlist: cell area at a target utilization and aspect ratio."""

import argparse
import math
import re
import sys
from collections import Counter


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def count_cells(netlist, known):
    counts = Counter()
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    with open(netlist) as text:
        for line in text:
            match = instance.match(line)
            if match and match.group(1) in known:
                counts[match.group(1)] += 1
    return counts


def snap(value, step):
    return math.ceil(value / step - 1e-9) * step


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--utilization", type=float, required=True)
    parser.add_argument("--aspect", type=float, required=True, help="height over width")
    parser.add_argument("--row", type=float, required=True)
    parser.add_argument("--site", type=float, required=True)
    parser.add_argument("--swap", action="append", default=[],
                        help="FROM=TO: count cells matching FROM at the size of TO, for cells swapped after the floorplan")
    parser.add_argument("--tap-share", type=float, default=0.0, help="area of taps as a share of the cell area")
    parser.add_argument("--outline", default="", help="fixed core width and height in um, once the outline is frozen")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    counts = count_cells(args.netlist, sizes)
    if not counts:
        sys.exit(f"outline: no cells of the LEF found in {args.netlist}")

    swaps = []
    for rule in args.swap:
        source, target = rule.split("=")
        swaps.append((re.compile(source), target))

    area = 0.0
    swapped = 0
    for cell, count in counts.items():
        width, height = sizes[cell]
        for source, target in swaps:
            match = source.fullmatch(cell)
            if match:
                width, height = sizes[match.expand(target)]
                swapped += count
                break
        area += count * width * height
    area *= 1.0 + args.tap_share

    if args.outline:
        width, height = (float(value) for value in args.outline.split())
    else:
        core = area / args.utilization
        width = snap(math.sqrt(core / args.aspect), args.site)
        height = snap(width * args.aspect, args.row)
    utilization = area / (width * height)

    with open(args.tcl, "w") as tcl:
        tcl.write(f"set core_width {width:.3f}\n")
        tcl.write(f"set core_height {height:.3f}\n")
    with open(args.report, "w") as report:
        report.write(f"cells {sum(counts.values())}\n")
        report.write(f"swapped_flops {swapped}\n")
        report.write(f"cell_area_um2 {area:.1f}\n")
        report.write(f"core_width_um {width:.3f}\n")
        report.write(f"core_height_um {height:.3f}\n")
        report.write(f"aspect {height / width:.3f}\n")
        report.write(f"utilization {utilization:.3f}\n")


if __name__ == "__main__":
    main()
