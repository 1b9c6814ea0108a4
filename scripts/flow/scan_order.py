#!/usr/bin/env python3
"""Order a placed block's scan flops into chains by location."""

import argparse
import re
import sys


def read_flops(path, pattern):
    flops = []
    master = re.compile(pattern)
    in_components = False
    with open(path) as text:
        for line in text:
            words = line.split()
            if words[:1] == ["UNITS"]:
                units = int(words[3])
            elif words[:1] == ["COMPONENTS"]:
                in_components = True
            elif words[:2] == ["END", "COMPONENTS"]:
                break
            elif in_components and words[:1] == ["-"] and master.fullmatch(words[2]):
                match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if not match:
                    sys.exit(f"scan_order: {words[1]} is not placed")
                flops.append((words[1], int(match.group(1)) / units, int(match.group(2)) / units))
    return flops


def split_even(items, count):
    size, extra = divmod(len(items), count)
    parts, start = [], 0
    for index in range(count):
        end = start + size + (1 if index < extra else 0)
        parts.append(items[start:end])
        start = end
    return parts


def serpentine(flops, band, southward):
    bands = {}
    for flop in flops:
        bands.setdefault(int(flop[2] // band), []).append(flop)
    order = []
    for number, key in enumerate(sorted(bands, reverse=southward)):
        order.extend(sorted(bands[key], key=lambda flop: flop[1], reverse=number % 2 == 1))
    return order


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--masters", required=True, help="regular expression of scan flop masters")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--band", type=float, default=1.08, help="height of a band, um")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    flops = read_flops(args.def_file, args.masters)
    if len(flops) < args.chains:
        sys.exit(f"scan_order: {len(flops)} scan flops for {args.chains} chains")

    # one vertical stripe of equal flop count per chain; a chain runs south through the west half of its
    # stripe and back north through the east half, so that both ends lie near the north pins
    stripes = split_even(sorted(flops, key=lambda flop: (flop[1], flop[2])), args.chains)
    chains = []
    for stripe in stripes:
        west, east = split_even(stripe, 2)
        chains.append(serpentine(west, args.band, True) + serpentine(east, args.band, False))

    with open(args.tcl, "w") as tcl:
        for index, chain in enumerate(chains):
            names = " ".join("{" + flop[0] + "}" for flop in chain)
            tcl.write(f"set scan_chain({index}) [list {names}]\n")
    with open(args.report, "w") as report:
        for index, chain in enumerate(chains):
            length = sum(abs(a[1] - b[1]) + abs(a[2] - b[2]) for a, b in zip(chain, chain[1:]))
            report.write(f"chain {index} flops {len(chain)} wire_um {length:.0f}\n")


if __name__ == "__main__":
    main()
