#!/usr/bin/env python3
"""Hold a placed or routed layout to the floorplan targets of its level."""

import argparse
import csv
import glob
import os
import re
import sys
from collections import Counter, defaultdict

PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
SLVT = re.compile(r"(SLVT|_SL)$|SLVT")
MICRON = 1e-3


class CannotRun(Exception):
    pass


def kit_lefs():
    home = os.environ.get("FLOW_HOME")
    if not home:
        raise CannotRun("FLOW_HOME is not set, so the kit's LEF files cannot be found")
    folder = os.path.join(home, "platforms", "asap7", "lef")
    names = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
             "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
             "fakeram_256x64.lef"]
    return [os.path.join(folder, name) for name in names]


def read_lef(paths):
    layers, macros, sites = [], {}, {}
    for path in paths:
        if not os.path.exists(path):
            raise CannotRun(f"missing LEF {path}")
        macro = pin = layer = None
        section = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "LAYER" and macro is None and len(words) == 2:
                section = words[1]
            elif key == "TYPE" and section and macro is None and words[1].startswith("ROUTING"):
                if section not in layers:
                    layers.append(section)
            elif key == "SITE" and macro is None:
                section = words[1]
            elif key == "SIZE" and macro is None and section:
                sites[section] = (float(words[1]), float(words[3]))
            elif key == "MACRO":
                macro = {"name": words[1], "class": "", "size": (0.0, 0.0), "pins": defaultdict(list)}
                macros[words[1]] = macro
            elif macro is None:
                continue
            elif key == "CLASS" and pin is None:
                macro["class"] = words[1]
            elif key == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif key == "PIN":
                pin = words[1]
            elif key == "LAYER" and pin:
                layer = words[1]
            elif key == "RECT" and pin:
                x0, y0, x1, y1 = map(float, words[1:5])
                macro["pins"][pin].append((layer, (x0, y0, x1, y1)))
            elif key == "END" and len(words) > 1:
                if pin and words[1] == pin:
                    pin = None
                elif words[1] == macro["name"]:
                    macro = None
    return layers, macros, sites


def statements(lines):
    buffer = []
    for line in lines:
        if line.lstrip().startswith("END ") and not buffer:
            yield line
            continue
        buffer.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(buffer)
            buffer = []


def read_def(path):
    if not os.path.exists(path):
        raise CannotRun(f"missing DEF {path}")
    design = {"units": 1000, "die": None, "rows": [], "components": [], "pins": {},
              "wires": defaultdict(set), "special": defaultdict(set)}
    section = None
    with open(path) as stream:
        for text in statements(stream):
            words = text.replace("(", " ( ").replace(")", " ) ").split()
            if not words:
                continue
            head = words[0]
            if head in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                section = head
                continue
            if head == "END":
                section = None
                continue
            if section is None:
                if head == "UNITS":
                    design["units"] = int(words[3])
                elif head == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    xs, ys = numbers[0::2], numbers[1::2]
                    design["die"] = (min(xs), min(ys), max(xs), max(ys))
                elif head == "ROW":
                    x, y = int(words[3]), int(words[4])
                    count = int(words[7])
                    step = int(words[11]) if len(words) > 11 else 0
                    design["rows"].append((words[2], x, y, count, step))
            elif section == "COMPONENTS" and head == "-":
                location = orient = None
                if "PLACED" in words or "FIXED" in words:
                    index = words.index("PLACED") if "PLACED" in words else words.index("FIXED")
                    location = (int(words[index + 2]), int(words[index + 3]))
                    orient = words[index + 5]
                design["components"].append({"name": words[1], "master": words[2],
                                             "at": location, "orient": orient})
            elif section == "PINS" and head == "-":
                pin = {"name": words[1], "use": "SIGNAL", "layers": set(), "at": None}
                for index, word in enumerate(words):
                    if word == "USE":
                        pin["use"] = words[index + 1]
                    elif word == "LAYER":
                        pin["layers"].add(words[index + 1])
                    elif word in ("PLACED", "FIXED") and words[index + 1] == "(":
                        pin["at"] = (int(words[index + 2]), int(words[index + 3]))
                design["pins"][pin["name"]] = pin
            elif section in ("NETS", "SPECIALNETS") and head == "-":
                target = design["wires"] if section == "NETS" else design["special"]
                net = words[1]
                for index, word in enumerate(words[:-1]):
                    if word in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD"):
                        following = words[index + 1]
                        if word == "SHIELD":
                            following = words[index + 2]
                        target[net].add(following)
    if design["die"] is None:
        raise CannotRun(f"{path} has no DIEAREA")
    return design


class Report:
    def __init__(self):
        self.failed = 0

    def item(self, name, good, detail):
        print(f"{'PASS' if good else 'FAIL'} {name}: {detail}")
        if not good:
            self.failed += 1


def footprint(component, macros):
    master = macros.get(component["master"])
    if master is None:
        raise CannotRun(f"no LEF for {component['master']} ({component['name']})")
    width, height = master["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["at"]
    return x, y, x + width / MICRON, y + height / MICRON


def edge_of(point, die, units):
    x, y = point
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def bit_index(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else 0


def check_cells(design, macros, sites, report, min_util):
    placed = [component for component in design["components"] if component["at"]]
    if len(placed) != len(design["components"]):
        report.item("placement", False, f"{len(design['components']) - len(placed)} components not placed")
    standard = [component for component in placed if macros.get(component["master"], {}).get("class") == "CORE"]
    missing = {component["master"] for component in placed if component["master"] not in macros}
    if missing:
        raise CannotRun(f"no LEF for {len(missing)} masters, among them {sorted(missing)[:3]}")
    logic = [component for component in standard if not PHYSICAL.match(component["master"])]
    if not logic:
        raise CannotRun("the DEF holds no standard cell")

    row_area = 0.0
    for site, x, y, count, step in design["rows"]:
        if site not in sites:
            raise CannotRun(f"no LEF for the site {site}")
        row_area += count * sites[site][0] * sites[site][1]
    cell_area = sum(macros[c["master"]]["size"][0] * macros[c["master"]]["size"][1]
                    for c in standard if not re.match(r"^(FILLER|DECAP)", c["master"]))
    if row_area == 0:
        raise CannotRun("the DEF has no rows")
    utilization = cell_area / row_area
    detail = f"{cell_area:.0f} um2 of cells in {row_area:.0f} um2 of rows, {100 * utilization:.1f}%"
    if min_util is None:
        report.item("utilization", True, detail)
    else:
        report.item("utilization", utilization >= min_util, f"{detail} (at least {100 * min_util:.0f}%)")

    fast = sum(1 for component in logic if SLVT.search(component["master"]))
    share = fast / len(logic)
    report.item("slvt_share", share <= 0.25, f"{fast} of {len(logic)} cells, {100 * share:.1f}% (at most 25%)")
    return standard


def check_layers(design, layers, report, top_layer, routed):
    if top_layer not in layers:
        raise CannotRun(f"the technology LEF has no layer {top_layer}")
    allowed = set(layers[:layers.index(top_layer) + 1])
    pins_out = [name for name, pin in design["pins"].items()
                if pin["use"] not in ("POWER", "GROUND") and pin["layers"] - allowed]
    report.item("pin_layers", not pins_out,
                f"signal pins above {top_layer}: {len(pins_out)} {pins_out[:4]}")
    if not routed:
        print("NOTE routing_layers: placed layout, wiring not judged")
        return
    if not design["wires"]:
        raise CannotRun("the DEF carries no signal wiring; give --stage placed for a placed layout")
    above = {net: sorted(used & set(layers) - allowed) for net, used in design["wires"].items()
             if used & set(layers) - allowed}
    sample = list(above.items())[:3]
    report.item("routing_layers", not above,
                f"{len(design['wires'])} routed nets, {len(above)} with wires above {top_layer} {sample}")


def check_supply_pins(design, macros, report, name, layer):
    shapes = {pin["name"]: pin["layers"] for pin in design["pins"].values() if pin["use"] in ("POWER", "GROUND")}
    source = "DEF"
    if not any(shapes.values()) and name in macros:
        source = "abstract LEF"
        shapes = {pin: {entry[0] for entry in entries} for pin, entries in macros[name]["pins"].items()
                  if pin in ("VDD", "VSS")}
    if not any(shapes.values()):
        raise CannotRun("no supply pin shapes in the DEF, and no abstract of the tile given with --lef")
    wrong = {pin: sorted(used) for pin, used in shapes.items() if used != {layer}}
    report.item("supply_pins", not wrong and set(shapes) >= {"VDD", "VSS"},
                f"{sorted(shapes)} from the {source}, off {layer}: {wrong}")


def check_tile_pins(design, report, centre_tolerance):
    die, units = design["die"], design["units"]
    signal = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    unplaced = [name for name, pin in signal.items() if pin["at"] is None]
    if unplaced:
        raise CannotRun(f"{len(unplaced)} pins have no location, among them {unplaced[:3]}")
    if "core_clk" not in signal or not any(name.startswith("adc_data") for name in signal):
        raise CannotRun("the DEF lacks the tile's ports core_clk or adc_data")

    wrong = []
    for name, pin in signal.items():
        want = "south" if name.startswith(("adc_", "ctle_")) else "north"
        if edge_of(pin["at"], die, units) != want:
            wrong.append(name)
    report.item("pin_sides", not wrong, f"{len(signal)} pins, {len(wrong)} off their edge {wrong[:4]}")

    groups = defaultdict(list)
    for name, pin in signal.items():
        if name.startswith("adc_data["):
            groups[bit_index(name) // 6].append(pin["at"][0])
    order = sorted(groups)
    crossed = [ui for ui, following in zip(order, order[1:]) if max(groups[ui]) > min(groups[following])]
    report.item("adc_order", not crossed and len(order) == 32,
                f"{len(order)} UIs west to east, {len(crossed)} out of order {crossed[:4]}")

    clock_x = signal["core_clk"]["at"][0]
    offset = abs(clock_x - (die[0] + die[2]) / 2) * MICRON / units * 1000
    width = (die[2] - die[0]) * MICRON * 1000 / units
    report.item("clock_pin", offset <= centre_tolerance * width,
                f"core_clk {offset:.1f} um from the north centre (at most {centre_tolerance * width:.1f})")


def pin_side(component, macro):
    """Edge of the placed macro that holds most of its signal pins."""
    width, height = macro["size"]
    votes = Counter()
    for pin, shapes in macro["pins"].items():
        if pin in ("VDD", "VSS"):
            continue
        for _, (x0, y0, x1, y1) in shapes:
            x, y = (x0 + x1) / 2, (y0 + y1) / 2
            side = min({"west": x, "east": width - x, "south": y, "north": height - y}.items(),
                       key=lambda item: item[1])[0]
            votes[side] += 1
    if not votes:
        return None
    side = votes.most_common(1)[0][0]
    flip = {"N": {}, "FS": {"north": "south", "south": "north"},
            "FN": {"west": "east", "east": "west"},
            "S": {"west": "east", "east": "west", "north": "south", "south": "north"}}
    if component["orient"] not in flip:
        return f"rotated {component['orient']}"
    return flip[component["orient"]].get(side, side)


def check_top(design, macros, standard, report, tile, sram, channel_limit):
    die, units = design["die"], design["units"]
    to_um = MICRON * 1000 / units
    tiles = sorted((c for c in design["components"] if c["master"] == tile), key=lambda c: c["at"][0])
    if len(tiles) != 8:
        raise CannotRun(f"{len(tiles)} instances of {tile}, expected 8")
    boxes = [footprint(component, macros) for component in tiles]

    rows = {box[1] for box in boxes}
    report.item("tile_row", len(rows) == 1, f"tiles at {len(rows)} heights {sorted(y * to_um for y in rows)}")
    turned = [c["name"] for c in tiles if c["orient"] != "N"]
    report.item("tile_orientation", not turned, f"not R0: {turned}")

    low, high = min(box[1] for box in boxes), max(box[3] for box in boxes)
    widths, occupied = [], []
    logic = [c for c in standard if not PHYSICAL.match(c["master"])]
    for left, right in zip(boxes, boxes[1:]):
        gap = (right[0] - left[2]) * to_um
        widths.append(gap)
        for component in logic:
            x0, y0, x1, y1 = footprint(component, macros)
            if x1 > left[2] and x0 < right[0] and y1 > low and y0 < high:
                occupied.append(component["name"])
    report.item("channels", all(0 <= gap <= channel_limit for gap in widths),
                "widths " + " ".join(f"{gap:.2f}" for gap in widths) + f" um (at most {channel_limit})")
    report.item("channel_cells", not occupied, f"{len(occupied)} logic cells in channels {occupied[:3]}")

    memories = sorted((c for c in design["components"] if c["master"] == sram), key=lambda c: c["at"][0])
    if len(memories) != 4:
        raise CannotRun(f"{len(memories)} instances of {sram}, expected 4")
    for index, component in enumerate(memories):
        box = footprint(component, macros)
        pair = boxes[2 * index][0], boxes[2 * index + 1][2]
        north = box[1] >= high
        over = pair[0] <= box[0] and box[2] <= pair[1]
        side = pin_side(component, macros[sram])

        # the pins face the wrapper logic of this SRAM, or else the centre of the die
        wrapper = re.split(r"[./](?=[^./]*$)", component["name"])[0]
        own = [footprint(cell, macros) for cell in logic
               if cell["name"].startswith(wrapper) and cell["name"] != component["name"]]
        if own and wrapper != component["name"]:
            centre = sum((cell_box[0] + cell_box[2]) / 2 for cell_box in own) / len(own)
            basis = f"{len(own)} cells of {wrapper}"
        else:
            centre = (die[0] + die[2]) / 2
            basis = "the die centre"
        toward = "east" if centre > (box[0] + box[2]) / 2 else "west"
        facing = side == toward
        report.item(f"sram/{component['name']}", north and over and facing,
                    f"{'north strip' if north else 'not north of the tiles'}, "
                    f"{'over' if over else 'not over'} tiles {2 * index} and {2 * index + 1}, "
                    f"{component['orient']} with pins {side}, {basis} to the {toward}")

    wrong = []
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["at"] is None:
            raise CannotRun(f"pin {name} has no location")
        edge = edge_of(pin["at"], die, units)
        if name.startswith(("adc_", "ctle_")):
            bit = bit_index(name)
            lane = bit // 192 if name.startswith("adc_data") else bit // 4 if name.startswith("ctle_") else bit
            box = boxes[lane]
            if edge != "south" or not box[0] <= pin["at"][0] <= box[2]:
                wrong.append(name)
        elif edge != "north":
            wrong.append(name)
    report.item("pin_sides", not wrong, f"{len(design['pins'])} pins, {len(wrong)} misplaced {wrong[:4]}")


def read_bumps(path):
    if not path or not os.path.exists(path):
        raise CannotRun(f"missing bump map {path}")
    with open(path) as stream:
        text = [line for line in stream if line.strip() and not line.startswith("#")]
    dialect = csv.Sniffer().sniff(text[0], delimiters=", \t")
    rows = list(csv.reader(text, dialect, skipinitialspace=True))
    header = [word.strip().lower().removesuffix("_um") for word in rows[0]]
    try:
        net, x, y = header.index("net"), header.index("x"), header.index("y")
    except ValueError:
        raise CannotRun(f"{path} needs columns net, x and y (in um), found {header}")
    bumps = []
    for number, row in enumerate(rows[1:], 2):
        try:
            bumps.append((row[net], float(row[x]), float(row[y])))
        except (IndexError, ValueError):
            raise CannotRun(f"{path} line {number} not understood: {row}")
    return bumps


def check_bumps(design, bumps, report, pitch):
    die = [value * MICRON * 1000 / design["units"] for value in design["die"]]
    xs = sorted({round(x, 3) for _, x, _ in bumps})
    ys = sorted({round(y, 3) for _, _, y in bumps})
    steps = [b - a for a, b in zip(xs, xs[1:])] + [b - a for a, b in zip(ys, ys[1:])]
    report.item("bump_pitch", all(abs(step - pitch) < 0.01 for step in steps),
                f"{len(xs)} columns by {len(ys)} rows, steps {sorted(set(round(s, 3) for s in steps))} (pitch {pitch})")

    grid = {(round(x, 3), round(y, 3)): net for net, x, y in bumps}
    holes = len(xs) * len(ys) - len(grid)
    clashes = 0
    for (x, y), net in grid.items():
        column, row = xs.index(x), ys.index(y)
        for dx, dy in ((1, 0), (0, 1)):
            if column + dx < len(xs) and row + dy < len(ys):
                other = grid.get((xs[column + dx], ys[row + dy]))
                if other == net:
                    clashes += 1
    nets = Counter(net for net, _, _ in bumps)
    report.item("bump_checkerboard", clashes == 0 and holes == 0 and set(nets) == {"VDD", "VSS"},
                f"{dict(nets)}, {holes} holes, {clashes} neighbours on one net")

    margins = [xs[0] - die[0], die[2] - xs[-1], ys[0] - die[1], die[3] - ys[-1]]
    report.item("bump_cover", all(0 <= margin <= pitch for margin in margins),
                "edge margins " + " ".join(f"{margin:.1f}" for margin in margins) + f" um (at most {pitch})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=["tile", "top"])
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", default=[], help="more LEF files, such as the tile's abstract")
    parser.add_argument("--stage", choices=["placed", "routed"], default="routed")
    parser.add_argument("--min-util", type=float, default=0.62)
    parser.add_argument("--bumps", help="bump map of the top, with columns net, x and y in um")
    parser.add_argument("--tile", default="lane_tile")
    parser.add_argument("--sram", default="fakeram_256x64")
    arguments = parser.parse_args()

    report = Report()
    try:
        lefs = kit_lefs() + [path for pattern in arguments.lef for path in sorted(glob.glob(pattern)) or [pattern]]
        layers, macros, sites = read_lef(lefs)
        design = read_def(arguments.def_file)
        routed = arguments.stage == "routed"
        if arguments.level == "tile":
            standard = check_cells(design, macros, sites, report, arguments.min_util)
            check_tile_pins(design, report, 0.1)
            check_layers(design, layers, report, "M6", routed)
            check_supply_pins(design, macros, report, arguments.tile, "M6")
        else:
            standard = check_cells(design, macros, sites, report, None)
            check_top(design, macros, standard, report, arguments.tile, arguments.sram, 10.0)
            check_layers(design, layers, report, "M7", routed)
            check_bumps(design, read_bumps(arguments.bumps), report, 50.0)
    except CannotRun as error:
        print(f"FAIL cannot run: {error}")
        print("LAYOUT TARGETS FAIL")
        return 2
    print(f"LAYOUT TARGETS {'FAIL' if report.failed else 'PASS'}")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
