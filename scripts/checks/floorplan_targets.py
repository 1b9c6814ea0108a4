#!/usr/bin/env python3
"""Hold a placed block and its flow settings to the floorplan and scan targets."""

import argparse
import re
import sys

UTILIZATION = 0.62
UTILIZATION_TOLERANCE = 0.01
ASPECT = 1.6
ASPECT_TOLERANCE = 0.03
SIGNAL_LAYERS = ("M1", "M6")
SUPPLY_PIN_LAYER = "M6"
CHAINS = 4
SOUTH_PORTS = ("adc_data", "adc_valid", "ctle_code")
CLOCK = "core_clk"
COLUMNS = 4
CLOCK_TOLERANCE = 0.02
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


def read_settings(path):
    settings = {}
    with open(path) as text:
        for line in text:
            match = re.match(r"\s*set\s+settings\((\w+)\)\s+(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def read_def(path):
    design = {"pins": {}, "components": [], "rows": []}
    section = None
    pin = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["units"] = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                design["die"] = numbers
            elif words[0] == "ROW":
                design["rows"].append((int(words[3]), int(words[4])))
            elif words[0] in ("PINS", "COMPONENTS") and len(words) > 1:
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] in ("PINS", "COMPONENTS"):
                section = None
            elif section == "PINS":
                if words[0] == "-":
                    pin = {"layers": set(), "places": [], "use": "SIGNAL"}
                    design["pins"][words[1].replace("\\", "")] = pin
                    if "USE" in words:
                        pin["use"] = words[words.index("USE") + 1]
                for layer in re.findall(r"LAYER (\w+)", line):
                    pin["layers"].add(layer)
                for x, y in re.findall(r"(?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", line):
                    pin["places"].append((int(x), int(y)))
            elif section == "COMPONENTS" and words[0] == "-":
                design["components"].append(words[2])
    return design


def bit(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--outline", required=True, help="outline report of the floorplan stage")
    parser.add_argument("--chains", required=True, help="chain count report of the placed design")
    args = parser.parse_args()

    failures = []

    def check(condition, message):
        print(("ok    " if condition else "FAIL  ") + message)
        if not condition:
            failures.append(message)

    settings = read_settings(args.settings)
    for key in ("utilization", "aspect", "signal_layers", "scan_chains"):
        if key not in settings:
            sys.exit(f"floorplan_targets: no setting {key} in {args.settings}")
    outline = dict(line.split() for line in open(args.outline) if line.strip())
    design = read_def(args.def_file)
    for key in ("units", "die"):
        if key not in design:
            sys.exit(f"floorplan_targets: no {key} in {args.def_file}")
    if not design["rows"] or not design["pins"] or not design["components"]:
        sys.exit(f"floorplan_targets: {args.def_file} has no rows, pins or components")

    # outline and starting utilization
    check(abs(float(settings["utilization"]) - UTILIZATION) <= UTILIZATION_TOLERANCE,
          f"utilization setting {settings['utilization']} near {UTILIZATION}")
    start = float(outline["utilization"])
    check(abs(start - UTILIZATION) <= UTILIZATION_TOLERANCE, f"starting utilization {start:.3f} near {UTILIZATION}")
    x0, y0, x1, y1 = design["die"][0], design["die"][1], design["die"][-2], design["die"][-1]
    core_x0 = min(x for x, _ in design["rows"])
    core_y0 = min(y for _, y in design["rows"])
    core_width = float(outline["core_width_um"])
    core_height = float(outline["core_height_um"])
    aspect = core_height / core_width
    check(abs(aspect - ASPECT) <= ASPECT_TOLERANCE, f"outline {core_width:.2f} x {core_height:.2f} um, 1:{aspect:.3f}")
    check(abs((x1 - x0) - 2 * (core_x0 - x0) - core_width * design["units"]) <= 1,
          "placed core width equals the outline")

    # routing layers and supply pins
    low, high = settings["signal_layers"].split("-")
    top = LAYER_ORDER.index(SIGNAL_LAYERS[1])
    check(LAYER_ORDER.index(low) >= LAYER_ORDER.index(SIGNAL_LAYERS[0]) and LAYER_ORDER.index(high) == top,
          f"signal layers {settings['signal_layers']} within {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[1]}, up to {SIGNAL_LAYERS[1]}")
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            check(pin["layers"] == {SUPPLY_PIN_LAYER}, f"supply pin {name} on {SUPPLY_PIN_LAYER}")
        elif any(LAYER_ORDER.index(layer) > top for layer in pin["layers"]):
            check(False, f"pin {name} on {sorted(pin['layers'])}, above {SIGNAL_LAYERS[1]}")

    # pin sides, clock at the north centre, ADC bits in UI order under their columns
    wrong = []
    adc = []
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if len(pin["places"]) != 1:
            wrong.append(f"{name} unplaced")
            continue
        x, y = pin["places"][0]
        south = bit(name)[0] in SOUTH_PORTS
        edge_y = y0 if south else y1
        if abs(y - edge_y) > 200:
            wrong.append(f"{name} off the {'south' if south else 'north'} edge")
        if bit(name)[0] == "adc_data":
            adc.append((bit(name)[1], x))
    check(not wrong, "pin sides" + (": " + ", ".join(wrong[:8]) if wrong else ""))
    clock_x = design["pins"][CLOCK]["places"][0][0]
    centre = (x0 + x1) / 2
    check(abs(clock_x - centre) <= CLOCK_TOLERANCE * (x1 - x0), f"{CLOCK} at {clock_x / design['units']:.2f} um, centre {centre / design['units']:.2f}")
    adc.sort()
    check(len(adc) == 192 and all(a[1] < b[1] for a, b in zip(adc, adc[1:])), "adc_data in UI order west to east")
    column_width = core_width * design["units"] / COLUMNS
    outside = [index for index, x in adc if not (core_x0 + (index // 48) * column_width - 1000 <= x <= core_x0 + (index // 48 + 1) * column_width + 1000)]
    check(not outside, f"adc_data bits under their columns" + (f": {len(outside)} outside" if outside else ""))

    # scan chains
    check(int(settings["scan_chains"]) == CHAINS, f"scan chain setting {settings['scan_chains']}")
    counts = [int(match.group(1)) for match in re.finditer(r"^chain \d+ flops (\d+)", open(args.chains).read(), re.M)]
    flops = sum(1 for master in design["components"] if master.startswith("SDFH"))
    plain = sum(1 for master in design["components"] if re.match(r"DFF", master))
    check(len(counts) == CHAINS, f"{len(counts)} chains traced")
    check(sum(counts) == flops and flops > 0, f"chains hold {sum(counts)} of {flops} scan flops")
    check(plain == 0, f"{plain} flops without scan")

    if failures:
        print(f"{len(failures)} targets missed")
        sys.exit(1)
    print("all floorplan and scan targets met")


if __name__ == "__main__":
    main()
