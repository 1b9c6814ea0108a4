#!/usr/bin/env python3
"""Place a block's ports by edge and order, from the port list of its floorplan DEF."""

import argparse
import re
import sys


def read_def(path):
    die = None
    ports = []
    in_pins = False
    with open(path) as text:
        for line in text:
            words = line.split()
            if words[:1] == ["UNITS"]:
                units = int(words[3])
            elif words[:1] == ["DIEAREA"]:
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = [value / units for value in (numbers[0], numbers[1], numbers[-2], numbers[-1])]
            elif words[:1] == ["PINS"]:
                in_pins = True
            elif words[:2] == ["END", "PINS"]:
                in_pins = False
            elif in_pins and words[:1] == ["-"]:
                name = words[1].replace("\\", "")
                if "+ USE POWER" in line or "+ USE GROUND" in line:
                    continue
                ports.append(name)
    if die is None:
        sys.exit(f"pins: no DIEAREA in {path}")
    return die, ports


def bit_key(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def expand(groups, ports, used):
    ordered = []
    for group in groups:
        bits = sorted((port for port in ports if bit_key(port)[0] == group), key=bit_key)
        if not bits:
            sys.exit(f"pins: no port named {group}")
        ordered.extend(bits)
        used.update(bits)
    return ordered


def spread(names, start, end, pitch, offset):
    """Centres of evenly spread pins, each on a track of the layer."""
    count = len(names)
    step = (end - start) / count
    if step < 2 * pitch:
        sys.exit(f"pins: {count} pins do not fit between {start:.2f} and {end:.2f} um")
    places = []
    for index, name in enumerate(names):
        centre = start + (index + 0.5) * step
        track = round((centre - offset) / pitch)
        places.append((name, offset + track * pitch))
    return places


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--south", required=True, help="buses west to east")
    parser.add_argument("--north-west", default="", help="buses west of the clock")
    parser.add_argument("--north-east", default="", help="buses east of the clock")
    parser.add_argument("--clock", required=True)
    parser.add_argument("--layer", required=True)
    parser.add_argument("--pitch", type=float, required=True, help="track pitch of the layer")
    parser.add_argument("--offset", type=float, required=True, help="track offset of the layer")
    parser.add_argument("--margin", type=float, default=1.0, help="free edge at each corner, um")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    (x0, y0, x1, y1), ports = read_def(args.def_file)
    used = {args.clock}
    if args.clock not in ports:
        sys.exit(f"pins: no clock port {args.clock}")
    south = expand(args.south.split(), ports, used)
    west = expand(args.north_west.split(), ports, used)
    east = expand(args.north_east.split(), ports, used)
    # a port that no list names is an error, so that a new port never lands on a default edge
    left = sorted(set(ports) - used)
    if left:
        sys.exit("pins: no edge given for " + " ".join(left))

    centre = (x0 + x1) / 2
    clock_x = args.offset + round((centre - args.offset) / args.pitch) * args.pitch
    places = [(name, x, y0) for name, x in spread(south, x0 + args.margin, x1 - args.margin, args.pitch, args.offset)]
    places += [(name, x, y1) for name, x in spread(west, x0 + args.margin, clock_x - 2 * args.pitch, args.pitch, args.offset)]
    places.append((args.clock, clock_x, y1))
    places += [(name, x, y1) for name, x in spread(east, clock_x + 2 * args.pitch, x1 - args.margin, args.pitch, args.offset)]

    with open(args.tcl, "w") as tcl:
        for name, x, y in places:
            tcl.write(f"place_pin -pin_name {{{name}}} -layer {args.layer} -location {{{x:.3f} {y:.3f}}} -force_to_die_boundary\n")
    with open(args.report, "w") as report:
        report.write(f"south {len(south)}\nnorth {len(west) + len(east) + 1}\n")
        report.write(f"clock {args.clock} {clock_x:.3f} {y1:.3f}\n")


if __name__ == "__main__":
    main()
