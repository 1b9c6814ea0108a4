#!/usr/bin/env python3
"""Trace the scan chains of a gate netlist from scan_in[k] to scan_out[k]."""

import argparse
import json
import re
import sys
from collections import defaultdict

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7")
LATCH = re.compile(r"^DLL|^DHL")
BUFFER = re.compile(r"^(BUF|HB\dx|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")


class CannotTrace(Exception):
    pass


def read_module(path, name):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    match = re.search(r"\bmodule\s+" + re.escape(name) + r"\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        raise CannotTrace(f"{path} has no module {name}")
    body = match.group(1)

    widths = {}
    directions = {}
    for kind, low, high, names in re.findall(r"\b(input|output|inout|wire)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", body):
        for item in names.split(","):
            item = item.strip()
            if not item:
                continue
            if low:
                widths[item] = (int(low), int(high))
            if kind != "wire":
                directions[item] = kind

    instances = []
    pattern = re.compile(r"(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(\s*(\..*?)\)\s*;", re.S)
    for cell, instance, pins in pattern.findall(body):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        connections = {}
        for pin, net in re.findall(r"\.(\\\S+|[\w$\[\]]+)\s*\(\s*((?:\\\S+\s|[^()])*?)\s*\)", pins):
            connections[pin] = net.strip()
        instances.append((cell, instance, connections))

    assigns = [(left.strip(), right.strip()) for left, right in re.findall(r"\bassign\s+([^=]+)=\s*([^;]+);", body)]
    return widths, directions, instances, assigns


def bits(expression, widths):
    """The single-bit nets of a connection, most significant first."""
    expression = expression.strip()
    if expression.startswith("{"):
        return [bit for part in split_concat(expression[1:-1]) for bit in bits(part, widths)]
    if expression in widths:
        low, high = widths[expression]
        step = -1 if low >= high else 1
        return [f"{expression}[{index}]" for index in range(low, high + step, step)]
    return [expression]


def split_concat(text):
    return [part.strip() for part in text.split(",") if part.strip()]


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def trace(netlist, module, tile_chains):
    widths, directions, instances, assigns = read_module(netlist, module)
    sinks = defaultdict(list)
    drivers = {}
    own_flips = {}
    for cell, instance, connections in instances:
        if SCAN_FLOP.match(cell):
            own_flips[instance] = 1 if "QN" in connections else 0
        expanded = {}
        for pin, net in connections.items():
            nets = bits(net, widths)
            if len(nets) == 1:
                expanded[pin] = nets[0]
            else:
                for offset, bit in enumerate(nets):
                    expanded[f"{pin}[{len(nets) - 1 - offset}]"] = bit
        for pin, net in expanded.items():
            net = clean(net)
            if is_output(cell, pin, tile_chains):
                drivers[net] = (cell, instance, pin)
            else:
                sinks[net].append((cell, instance, pin, expanded))
    for left, right in assigns:
        for out, into in zip(bits(left, widths), bits(right, widths)):
            sinks[clean(into)].append(("assign", clean(out), "A", {"Y": clean(out)}))

    count = (widths.get("scan_in", (0, 0))[0] + 1) if "scan_in" in widths else 1
    chains = []
    for index in range(count):
        start = f"scan_in[{index}]" if "scan_in" in widths else "scan_in"
        finish = f"scan_out[{index}]" if "scan_out" in widths else "scan_out"
        chains.append(follow(start, finish, sinks, tile_chains, own_flips))
    return chains


def is_output(cell, pin, tile_chains):
    if cell in tile_chains:
        return pin.startswith(("scan_out", "ctle_code", "reg_rdata", "snap_", "err_"))
    return pin in ("Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L")


def follow(start, finish, sinks, tile_chains, own_flips):
    net, length, inversions, latches, tiles = start, 0, 0, 0, []
    elements = []
    seen = set()
    while net != finish:
        if net in seen:
            raise CannotTrace(f"{start} loops at {net}")
        seen.add(net)
        step = next_element(net, finish, sinks, tile_chains)
        if step is None:
            raise CannotTrace(f"{start} ends at {net} after {length} flops, short of {finish}")
        kind, name, out_net, flips = step
        # inversions from scan_in up to the element's scan input
        if kind == "flop":
            elements.append(("flop", name, (inversions + flips - own_flips.get(name, 0)) % 2))
        elif kind == "tile":
            elements.append(("tile", name, (inversions + flips) % 2))
        inversions += flips
        if kind == "flop":
            length += 1
        elif kind == "latch":
            latches += 1
        elif kind == "tile":
            segment = tile_chains[name[0]][name[2]]
            length += segment["length"]
            inversions += segment["inversions"]
            tiles.append(f"{name[1]}/scan_in[{name[2]}]")
        net = out_net
    return {"start": start, "end": finish, "length": length, "inversions": inversions % 2,
            "lockup_latches": latches, "tile_segments": tiles, "elements": elements}


def register_name(instance):
    """The RTL register bit that a flop instance was synthesized from."""
    name = clean(instance)
    if "$" not in name:
        raise CannotTrace(f"flop {name} carries no register name")
    return name[:name.index("$")]


def read_map(path):
    """Chain flops of an earlier --map output, by chain, in shift order."""
    chains = defaultdict(list)
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                raise CannotTrace(f"{path}:{number}: expected 5 fields, found {len(fields)}")
            chain, position, inversion, instance, register = fields
            chains[int(chain)].append((int(position), int(inversion), instance, register))
    return {chain: [entry[1:] for entry in sorted(flops)] for chain, flops in chains.items()}


def chain_map(chains, tile_chains, tile_maps):
    """Every chain flop as (chain, position, inversion to scan_out, instance path, register bit)."""
    rows = []
    for index, chain in enumerate(chains):
        flops = []
        for kind, name, before in chain["elements"]:
            if kind == "flop":
                flops.append((before, clean(name), register_name(name)))
                continue
            cell, instance, tile_chain = name
            if cell not in tile_maps:
                raise CannotTrace(f"no --tile-map for {cell}, needed for its flops in chain {index}")
            segment = tile_maps[cell].get(tile_chain, [])
            if len(segment) != tile_chains[cell][tile_chain]["length"]:
                raise CannotTrace(f"{cell} chain {tile_chain}: map has {len(segment)} flops, "
                                  f"traced {tile_chains[cell][tile_chain]['length']}")
            through = tile_chains[cell][tile_chain]["inversions"]
            for inversion, flop, register in segment:
                flops.append(((before + through + inversion) % 2, clean(instance) + "/" + flop,
                              clean(instance) + "." + register))
        for position, (before, instance, register) in enumerate(flops, 1):
            rows.append((index, position, (chain["inversions"] + before) % 2, instance, register))
    return rows


def next_element(net, finish, sinks, tile_chains):
    """The next chain element behind net, through buffers and inverters."""
    found = []
    frontier = [(net, 0)]
    visited = set()
    while frontier:
        current, flips = frontier.pop()
        if current in visited:
            continue
        visited.add(current)
        if current == finish and current != net:
            found.append(("port", None, current, flips))
            continue
        for cell, instance, pin, pins in sinks.get(current, []):
            if cell == "assign":
                frontier.append((pins["Y"], flips))
            elif SCAN_FLOP.match(cell) and pin == "SI":
                out = pins.get("QN") or pins.get("Q")
                found.append(("flop", instance, clean(out), flips + (1 if "QN" in pins else 0)))
            elif LATCH.match(cell) and pin == "D":
                found.append(("latch", instance, clean(pins["Q"]), flips))
            elif cell in tile_chains and pin.startswith("scan_in["):
                chain = int(pin[len("scan_in["):-1])
                found.append(("tile", (cell, instance, chain), clean(pins[f"scan_out[{chain}]"]), flips))
            elif BUFFER.match(cell) and "Y" in pins:
                frontier.append((clean(pins["Y"]), flips))
            elif INVERTER.match(cell) and "Y" in pins:
                frontier.append((clean(pins["Y"]), flips + 1))
    if len(found) > 1:
        raise CannotTrace(f"{net} feeds {len(found)} chain elements: {[entry[1] or entry[2] for entry in found][:4]}")
    return found[0] if found else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("module")
    parser.add_argument("--tile", action="append", default=[], metavar="MODULE=CHAINS.json",
                        help="chains of a hardened block, from an earlier run of this script")
    parser.add_argument("--json", help="write the chains here")
    parser.add_argument("--mem", help="write length and inversion per chain for the scan bench")
    parser.add_argument("--chains", type=int, help="number of chains expected")
    parser.add_argument("--map", help="write every chain flop with its position, inversion to scan_out and register")
    parser.add_argument("--tile-map", action="append", default=[], metavar="MODULE=MAP",
                        help="flops of a hardened block's chains, from an earlier --map of this script")
    arguments = parser.parse_args()

    tile_chains = {}
    for entry in arguments.tile:
        name, path = entry.split("=", 1)
        tile_chains[name] = json.load(open(path))["chains"]
    try:
        chains = trace(arguments.netlist, arguments.module, tile_chains)
        tile_maps = {}
        for entry in arguments.tile_map:
            name, path = entry.split("=", 1)
            tile_maps[name] = read_map(path)
        rows = chain_map(chains, tile_chains, tile_maps) if arguments.map else []
    except (CannotTrace, OSError, KeyError, ValueError) as error:
        print(f"FAIL cannot trace: {error}")
        return 2
    for chain in chains:
        del chain["elements"]

    for chain in chains:
        segments = f", through {len(chain['tile_segments'])} tile chains" if chain["tile_segments"] else ""
        print(f"{chain['start']} -> {chain['end']}: {chain['length']} flops, "
              f"{'inverting' if chain['inversions'] else 'not inverting'}, "
              f"{chain['lockup_latches']} lockup latches{segments}")
    if arguments.json:
        json.dump({"module": arguments.module, "netlist": arguments.netlist, "chains": chains},
                  open(arguments.json, "w"), indent=1)
    if arguments.mem:
        with open(arguments.mem, "w") as stream:
            for chain in chains:
                stream.write(f"{chain['length']:08x}\n{chain['inversions']:08x}\n")
    if arguments.map:
        with open(arguments.map, "w") as stream:
            stream.write("# chain\tposition\tinversion\tinstance\tregister\n")
            for row in rows:
                stream.write("\t".join(str(field) for field in row) + "\n")
        print(f"chain map: {len(rows)} flops in {arguments.map}")
    if arguments.chains and len(chains) != arguments.chains:
        print(f"FAIL {len(chains)} chains, expected {arguments.chains}")
        return 1
    empty = [chain["start"] for chain in chains if chain["length"] == 0]
    if empty:
        print(f"FAIL chains without flops: {empty}")
        return 1
    print(f"SCAN CHAINS PASS: {len(chains)} chains, {sum(chain['length'] for chain in chains)} flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
