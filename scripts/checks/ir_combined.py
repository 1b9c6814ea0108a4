#!/usr/bin/env python3
"""Static drop that a tile's cells see: the top's drop at the tile plus the tile's own."""

import argparse
import csv
import math
import os
import re
import sys

GROUND = ("VSS", "GND")


class Failure(Exception):
    pass


def read_rail(path):
    if not os.path.isfile(path):
        raise Failure(f"no {path}")
    with open(path) as stream:
        rows = list(csv.DictReader(stream))
    if not rows:
        raise Failure(f"{path} holds no rows")
    needed = ("Instance", "X location", "Y location", "Voltage")
    if any(key not in rows[0] for key in needed):
        raise Failure(f"{path} lacks one of the columns {needed}: {list(rows[0])}")
    points = []
    for row in rows:
        try:
            points.append((row["Instance"], float(row["X location"]), float(row["Y location"]), float(row["Voltage"])))
        except ValueError:
            raise Failure(f"{path}: unreadable row {row}")
    return points


def supply_of(points):
    # the rail's sources sit at the supply, so its highest node rounds up to it
    return math.ceil(max(volt for _, _, _, volt in points) * 100 - 1e-6) / 100


def drops(points, ground, supply):
    if ground:
        return [(name, x, y, volt * 1000) for name, x, y, volt in points]
    return [(name, x, y, (supply - volt) * 1000) for name, x, y, volt in points]


def tile_placements(def_path, tile_cell):
    if not os.path.isfile(def_path):
        raise Failure(f"no {def_path}")
    units = None
    placements = {}
    pattern = re.compile(r"^\s*-\s+(\S+)\s+" + re.escape(tile_cell) + r"\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(def_path) as stream:
        for line in stream:
            if units is None:
                found = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if found:
                    units = int(found.group(1))
                continue
            found = pattern.match(line)
            if found:
                name, x, y, orientation = found.groups()
                placements[name.replace("\\", "")] = (int(x) / units, int(y) / units, orientation)
    if units is None or not placements:
        raise Failure(f"{def_path}: no units or no {tile_cell} instance")
    return placements


def tile_size(lef_path, tile_cell):
    if not os.path.isfile(lef_path):
        raise Failure(f"no {lef_path}")
    text = open(lef_path).read()
    found = re.search(r"MACRO\s+" + re.escape(tile_cell) + r"\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
    if not found:
        raise Failure(f"{lef_path}: no SIZE of {tile_cell}")
    return float(found.group(1)), float(found.group(2))


def to_die(origin, size, x, y):
    left, bottom, orientation = origin
    width, height = size
    if orientation == "N":
        return left + x, bottom + y
    if orientation == "FN":
        return left + width - x, bottom + y
    if orientation == "S":
        return left + width - x, bottom + height - y
    if orientation == "FS":
        return left + x, bottom + height - y
    raise Failure(f"orientation {orientation} is not handled")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-ir", required=True, help="ir folder of the top's sign-off run")
    parser.add_argument("--tile-ir", required=True, help="ir folder of the tile's sign-off run")
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--tile-lef", required=True)
    parser.add_argument("--tile-cell", default="lane_tile")
    parser.add_argument("--rails", default="VDD,VSS")
    parser.add_argument("--power-rail", default="VDD", help="the rail whose sources give the supply")
    parser.add_argument("--scale", type=float, default=1.25, help="power of the analysis to the power judged")
    parser.add_argument("--limit-pct", type=float, default=3.0)
    arguments = parser.parse_args()

    try:
        placements = tile_placements(arguments.top_def, arguments.tile_cell)
        size = tile_size(arguments.tile_lef, arguments.tile_cell)
        worst_all = None
        supply = supply_of(read_rail(os.path.join(arguments.top_ir, f"{arguments.power_rail}.voltage.csv")))
        for rail in arguments.rails.split(","):
            ground = rail.upper().startswith(GROUND)
            top = read_rail(os.path.join(arguments.top_ir, f"{rail}.voltage.csv"))
            tile = read_rail(os.path.join(arguments.tile_ir, f"{rail}.voltage.csv"))
            top_drop = {name.replace("\\", ""): (x, y, drop) for name, x, y, drop in drops(top, ground, supply_of(top))}
            tile_drops = drops(tile, ground, supply_of(tile))
            own_name, own_x, own_y, own = max(tile_drops, key=lambda point: point[3])
            top_name, top_x, top_y, top_worst = max(drops(top, ground, supply_of(top)), key=lambda point: point[3])
            print(f"{rail}: top's own worst {top_worst:.2f} mV at ({top_x:.1f}, {top_y:.1f}) um ({top_name}), "
                  f"{top_worst * arguments.scale / (supply * 1000) * 100:.2f}% at {arguments.scale} times")
            top_percent = top_worst * arguments.scale / (supply * 1000) * 100
            if worst_all is None or top_percent > worst_all[0]:
                worst_all = (top_percent, rail, top_name.replace("\\", ""), top_worst * arguments.scale, top_x, top_y)
            print(f"{rail}: supply {supply:.3f} V, tile's own worst {own:.2f} mV at ({own_x:.2f}, {own_y:.2f}) um in the tile ({own_name})")
            print(f"{'tile':<28} {'top drop mV':>11} {'together mV':>11} {'x1.25 mV':>9} {'x1.25 %':>8}")
            missing = sorted(set(placements) - set(top_drop))
            if missing:
                raise Failure(f"{rail}: the top's analysis has no node of {', '.join(missing)}")
            for name in sorted(placements):
                at_tile = top_drop[name][2]
                together = at_tile + own
                scaled = together * arguments.scale
                percent = scaled / (supply * 1000) * 100
                print(f"{name:<28} {at_tile:11.2f} {together:11.2f} {scaled:9.2f} {percent:8.2f}")
                if worst_all is None or percent > worst_all[0]:
                    x, y = to_die(placements[name], size, own_x, own_y)
                    worst_all = (percent, rail, name, scaled, x, y)
        percent, rail, name, scaled, x, y = worst_all
        verdict = "PASS" if percent <= arguments.limit_pct else "FAIL"
        print(f"{verdict} static drop {percent:.2f}% ({scaled:.2f} mV) at {arguments.scale} times the analysed power, "
              f"worst on {rail} in {name} at ({x:.1f}, {y:.1f}) um on the die, against {arguments.limit_pct}%")
        return 0 if verdict == "PASS" else 1
    except Failure as error:
        print(f"FAIL {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
