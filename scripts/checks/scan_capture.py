#!/usr/bin/env python3
"""Patterns for a capture through the traced scan chains, the RTL reference's deposits, and the comparison."""

import argparse
import json
import operator
import os
import random
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_chains  # noqa: E402

# pins held at their capture values by the benches, never random
CONTROL_PORTS = {"core_clk", "apb_clk", "scan_clk", "rst_n", "core_rst_n", "apb_rst_n", "test_mode", "scan_en",
                 "mbist_mode", "scan_in"}
CELL_OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
TIE = re.compile(r"^TIE(HI|LO)x\d+_ASAP7")
NON_SCAN_FLOP = re.compile(r"^(DFF|DHL|DLL|SDF)")
FLAT_BITS = 8192
PORT = re.compile(r"[A-Za-z_]\w*")


class CannotCheck(Exception):
    pass


# netlists

class Module:

    def __init__(self, path, name, modules):
        self.name = name
        self.widths, directions, instances, assigns = scan_chains.read_module(path, name)
        self.directions = {port: kind for port, kind in directions.items() if PORT.fullmatch(port)}
        self.cells = {}
        self.drivers = {}
        self.loads = defaultdict(list)
        for cell, instance, connections in instances:
            pins = {}
            for pin, net in connections.items():
                nets = scan_chains.bits(net, self.widths)
                if len(nets) == 1:
                    pins[pin] = scan_chains.clean(nets[0])
                else:
                    for offset, bit in enumerate(nets):
                        pins[f"{pin}[{len(nets) - 1 - offset}]"] = scan_chains.clean(bit)
            name_clean = scan_chains.clean(instance)
            self.cells[name_clean] = (cell, pins)
            for pin, net in pins.items():
                if is_output(cell, pin, modules):
                    self.drivers[net] = (name_clean, pin)
                else:
                    self.loads[net].append((name_clean, pin))
        for left, right in assigns:
            for out, into in zip(scan_chains.bits(left, self.widths), scan_chains.bits(right, self.widths)):
                self.drivers[scan_chains.clean(out)] = ("assign", scan_chains.clean(into))

    def ports(self, direction):
        found = []
        for port, kind in self.directions.items():
            if kind != direction:
                continue
            if port in self.widths:
                low, high = self.widths[port]
                found.extend(f"{port}[{index}]" for index in range(min(low, high), max(low, high) + 1))
            else:
                found.append(port)
        return found


def is_output(cell, pin, modules):
    if cell in modules:
        return modules[cell].get(pin.split("[")[0]) == "output"
    return pin in CELL_OUTPUTS


def port_directions(path, name):
    _, directions, _, _ = scan_chains.read_module(path, name)
    return {port: kind for port, kind in directions.items() if PORT.fullmatch(port)}


def model_outputs(path):
    text = re.sub(r"//[^\n]*", " ", open(path).read())
    match = re.search(r"\bmodule\s+(\w+)", text)
    if not match:
        raise CannotCheck(f"{path} has no module")
    directions = {}
    for kind, names in re.findall(r"\b(input|output)\b\s*(?:logic|wire|reg)?\s*(?:\[[^\]]*\])?\s*([^;]+);", text):
        for item in names.split(","):
            directions[item.strip()] = kind
    memories = re.findall(r"\blogic\s*\[[^\]]*\]\s*(\w+)\s*\[[^\]]*\]\s*;", text)
    return match.group(1), directions, memories


class Design:
    """The root netlist and the hardened blocks inside it, for cone walks across their ports."""

    def __init__(self, root_path, root_name, tiles, macro_models):
        self.macros = {}
        self.memories = {}
        for path in macro_models:
            name, directions, memories = model_outputs(path)
            self.macros[name] = directions
            self.memories[name] = memories
        modules = dict(self.macros)
        self.tiles = {}
        for name, path in tiles.items():
            modules[name] = port_directions(path, name)
        for name, path in tiles.items():
            self.tiles[name] = Module(path, name, modules)
        self.root = Module(root_path, root_name, modules)

    def module(self, scope):
        return self.root if not scope else self.tiles[self.root.cells[scope][0]]

    def flop(self, instance):
        """(scope, instance inside it, cell, pins) of a map instance path."""
        scope, _, name = instance.rpartition("/")
        module = self.module(scope)
        if name not in module.cells:
            raise CannotCheck(f"no flop {instance} in {module.name}")
        cell, pins = module.cells[name]
        return scope, name, cell, pins

    def cone(self, scope, net, limit=200000):
        """Sources of a net's logic cone: kinds, scan flops, SRAM output bits and free input ports."""
        sources = {"state": set(), "inputs": set(), "sram": set(), "tie": set(), "control": set(), "other": set()}
        stack = [(scope, net)]
        seen = set()
        while stack:
            scope, net = stack.pop()
            if (scope, net) in seen:
                continue
            seen.add((scope, net))
            if len(seen) > limit:
                raise CannotCheck(f"cone of {net} exceeds {limit} nets")
            module = self.module(scope)
            if net in ("1'b0", "1'b1", "1'h0", "1'h1"):
                sources["tie"].add(net)
                continue
            port = net.split("[")[0]
            if module.directions.get(port) == "input":
                if scope:
                    cell, pins = self.root.cells[scope]
                    stack.append(("", pins[net]))
                elif port in CONTROL_PORTS:
                    sources["control"].add(net)
                else:
                    sources["inputs"].add(net)
                continue
            driver = module.drivers.get(net)
            if driver is None:
                sources["other"].add(f"{scope}/{net} undriven")
                continue
            if driver[0] == "assign":
                stack.append((scope, driver[1]))
                continue
            instance, pin = driver
            cell, pins = module.cells[instance]
            path = f"{scope}/{instance}" if scope else instance
            if scan_chains.SCAN_FLOP.match(cell):
                sources["state"].add(path)
            elif TIE.match(cell):
                sources["tie"].add(path)
            elif NON_SCAN_FLOP.match(cell):
                sources["control" if cell.startswith("DFF") else "other"].add(path)
            elif cell in self.macros:
                sources["sram"].add((path, pin))
            elif cell in self.tiles:
                stack.append((instance, pin))
            elif cell.startswith("ICG"):
                sources["other"].add(path)
            else:
                for input_pin, input_net in pins.items():
                    if input_pin not in CELL_OUTPUTS:
                        stack.append((scope, input_net))
        return sources

    def macro_instances(self):
        return [(instance, cell) for instance, (cell, _) in sorted(self.root.cells.items()) if cell in self.macros]

    def synchronizers(self):
        """Flops outside the chains, which may only be reset synchronizer stages that rest at 1 once resets end."""
        found = []
        for scope in [""] + [name for name, (cell, _) in self.root.cells.items() if cell in self.tiles]:
            module = self.module(scope)
            for instance, (cell, pins) in sorted(module.cells.items()):
                if NON_SCAN_FLOP.match(cell) and not scan_chains.SCAN_FLOP.match(cell) \
                        and not scan_chains.LATCH.match(cell):
                    if not cell.startswith("DFFASR") or ".stage[" not in instance:
                        raise CannotCheck(f"flop {instance} ({cell}) is outside the chains and is not a reset "
                                          f"synchronizer stage")
                    found.append((scope, instance, cell, pins))
        return found

    def lockup_latches(self):
        """Lockup latches, each of whose outputs may only reach scan inputs and scan outputs."""
        latches = []
        for instance, (cell, pins) in sorted(self.root.cells.items()):
            if not scan_chains.LATCH.match(cell):
                continue
            stack = [pins["Q"]]
            seen = set()
            while stack:
                net = stack.pop()
                if net in seen:
                    continue
                seen.add(net)
                if net.startswith("scan_out"):
                    continue
                for load, pin in self.root.loads.get(net, []):
                    load_cell, load_pins = self.root.cells[load]
                    if scan_chains.BUFFER.match(load_cell) or scan_chains.INVERTER.match(load_cell):
                        stack.append(load_pins["Y"])
                    elif (scan_chains.SCAN_FLOP.match(load_cell) and pin == "SI") or \
                            (load_cell in self.tiles and pin.startswith("scan_in")):
                        continue
                    else:
                        raise CannotCheck(f"lockup latch {instance} reaches {load}/{pin}, off the scan path")
            latches.append(instance)
        return latches


def escaped(part):
    return "\\" + part + " " if not re.fullmatch(r"[A-Za-z_][\w$]*", part) else part


def netlist_path(scope, instance):
    return ".".join(["dut"] + [escaped(part) for part in ([scope] if scope else []) + [instance]])


# rtl declarations

def rtl_modules(files):
    modules = {}
    for path in files:
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        for name, body in re.findall(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            modules[name] = body
    if not modules:
        raise CannotCheck("no RTL modules read")
    return modules


INSTANCE = re.compile(r"\b(\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(\w+)\s*\(", re.S)
DIMENSIONS = r"((?:\[[^\]]*\]\s*)*)"


class Rtl:

    def __init__(self, files, top):
        self.bodies = rtl_modules(files)
        if top not in self.bodies:
            raise CannotCheck(f"no RTL module {top}")
        self.top = top
        self.children = {name: {instance: kind for kind, instance in INSTANCE.findall(body) if kind in self.bodies}
                         for name, body in self.bodies.items()}
        self.shapes = {}

    def shape(self, module, signal):
        """Counts of packed and unpacked dimensions of a signal, and its unpacked text."""
        key = (module, signal)
        if key not in self.shapes:
            body = self.bodies[module]
            types = {"logic": 0, "reg": 0, "bit": 0}
            for dimensions, name in re.findall(r"\btypedef\s+(?:enum\s+)?(?:logic|bit)\s*(?:signed\s*)?" +
                                               DIMENSIONS + r"(?:\{[^}]*\}\s*)?(\w+)\s*;", body):
                types[name] = dimensions.count("[")
            pattern = re.compile(r"\b(" + "|".join(types) + r")\b\s*(?:signed\b\s*)?" + DIMENSIONS +
                                 r"(?:[A-Za-z_]\w*\s*(?:\[[^\]]*\]\s*)*,\s*)*\b" + re.escape(signal) +
                                 r"\s*" + DIMENSIONS + r"(?=[;,)=])")
            found = {(match.group(2).count("[") + types[match.group(1)], match.group(3).count("["),
                      match.group(3).strip()) for match in pattern.finditer(body)}
            if len(found) != 1:
                raise CannotCheck(f"{len(found)} different declarations of {signal} in {module}")
            self.shapes[key] = found.pop()
        return self.shapes[key]

    def reference(self, register):
        """How the bench reaches one register bit: ('bit', expression) or ('flat', signal expression, index)."""
        parts = register.split(".")
        module = self.top
        for part in parts[:-1]:
            base = re.sub(r"(\[\d+\])+$", "", part)
            if base in self.children[module]:
                module = self.children[module][base]
        match = re.fullmatch(r"([A-Za-z_]\w*)((?:\[\d+\])*)", parts[-1])
        if not match:
            raise CannotCheck(f"cannot read register name {register}")
        signal = match.group(1)
        indices = [int(index) for index in re.findall(r"\[(\d+)\]", match.group(2))]
        packed, unpacked, unpacked_text = self.shape(module, signal)
        expression = ".".join(["dut"] + parts[:-1] + [signal])
        if not indices and packed == 0 and unpacked == 0:
            return ("bit", expression)
        if len(indices) == 1 and packed == 1 and unpacked == 0:
            return ("bit", f"{expression}[{indices[0]}]")
        if len(indices) == 2 and packed == 1 and unpacked == 1:
            return ("bit", f"{expression}[{indices[0]}][{indices[1]}]")
        if len(indices) == 1 and packed >= 2 and unpacked == 0:
            return ("flat", expression, indices[0])
        if len(indices) == 1 and packed == 1 and unpacked == 1 and ":" not in unpacked_text:
            # synthesis flattens an array [N] of vectors with element 0 at the top
            index = indices[0]
            element = f"$bits({expression}[0])"
            return ("bit", f"{expression}[$size({expression}) - 1 - {index} / {element}][{index} % {element}]")
        raise CannotCheck(f"{register}: {len(indices)} indices for {packed} packed and {unpacked} unpacked "
                          f"dimensions of {signal} in {module}")


# chain map and order file

def read_map(path):
    rows = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                raise CannotCheck(f"{path}:{number}: expected 5 fields")
            chain, position, inversion, instance, register = fields
            rows.append((int(chain), int(position), int(inversion), instance, register))
    if not rows:
        raise CannotCheck(f"{path} has no flops")
    return rows


def read_order(path):
    chains = {}
    for line in open(path):
        match = re.match(r"set scan_chain\((\d+)\) \[list (.*)\]\s*$", line)
        if not match:
            if line.strip():
                raise CannotCheck(f"{path}: cannot read {line[:60]}")
            continue
        names = re.findall(r"\{([^{}]*)\}", match.group(2))
        chains[int(match.group(1))] = [re.sub(r"\\(.)", r"\1", name) for name in names]
    return chains


def compare_order(rows, order):
    """Lines on the traced chains against the stitching's order, and whether they agree."""
    traced = defaultdict(list)
    for chain, _, _, instance, _ in rows:
        traced[chain].append(instance)
    lines = []
    agree = sorted(traced) == sorted(order)
    for chain in sorted(set(traced) | set(order)):
        netlist = traced.get(chain, [])
        stitched = order.get(chain, [])
        listed = set(stitched)
        added = [name for name in netlist if name not in listed]
        missing = [name for name in stitched if name not in set(netlist)]
        same = [name for name in netlist if name in listed] == [name for name in stitched if name not in missing]
        text = f"order chain {chain}: {len(netlist)} flops traced, {len(stitched)} in the order file, " \
               f"{'same order' if same else 'ORDER DIFFERS'}"
        if added:
            text += f", {len(added)} traced flops not in the order file ({', '.join(added[:8])})"
        if missing:
            text += f", {len(missing)} order file flops not traced"
        lines.append(text)
        agree = agree and same and not missing
    return agree, lines


# prepare

def hex_digits(bits):
    return (bits + 3) // 4


def prepare(arguments):
    rows = read_map(arguments.map)
    chains = json.load(open(arguments.chains_json))["chains"]
    tiles = dict(entry.split("=", 1) for entry in arguments.tile)
    design = Design(arguments.netlist, arguments.module, tiles, arguments.macro_model)
    rtl = Rtl(arguments.rtl, arguments.module)
    count = len(chains)
    lengths = [chain["length"] for chain in chains]
    longest = max(lengths)
    for chain in range(count):
        positions = [row[1] for row in rows if row[0] == chain]
        if positions != list(range(1, lengths[chain] + 1)):
            raise CannotCheck(f"chain {chain}: map positions do not run 1 to {lengths[chain]}")

    if arguments.order:
        agree, lines = compare_order(rows, read_order(arguments.order))
        for line in lines:
            print(line)
        print(f"ORDER {'AGREES' if agree else 'DIFFERS'}: traced chains against {arguments.order}")

    inputs = [port for port in design.root.ports("input") if port.split("[")[0] not in CONTROL_PORTS]
    macros = design.macro_instances()
    macro_bits = []
    for instance, cell in macros:
        outputs = [pin for pin, kind in design.macros[cell].items() if kind == "output"]
        if len(outputs) != 1:
            raise CannotCheck(f"macro {cell}: {len(outputs)} outputs, the bench drives exactly one")
        pins = sorted((pin for pin in design.root.cells[instance][1] if pin.split("[")[0] == outputs[0]),
                      key=lambda pin: int(pin.split("[")[1][:-1]) if "[" in pin else 0)
        macro_bits.append((instance, cell, outputs[0], len(pins)))
    synchronizers = design.synchronizers()
    latches = design.lockup_latches()
    sources = max(1, sum(width for _, _, _, width in macro_bits))

    # candidate states, every other one weighted, for the reference to pick the patterns from
    generator = random.Random(arguments.seed)
    signals = register_groups(rows)
    place = {index: place for place, index in enumerate(index for bits in signals for index, _ in bits)}
    order = operator.itemgetter(*[place[index] for index in reversed(range(len(rows)))])
    os.makedirs(arguments.output, exist_ok=True)
    output = arguments.output
    with open(os.path.join(output, "candidates.mem"), "w") as states, \
            open(os.path.join(output, "candidate_inputs.mem"), "w") as values:
        for candidate in range(arguments.candidates):
            if candidate % 2 == 0:
                state = generator.getrandbits(len(rows))
            else:
                state = weighted_state(generator, signals, order)
            states.write(f"{state:0{hex_digits(len(rows))}x}\n")
            values.write(f"{generator.getrandbits(len(inputs)):0{hex_digits(len(inputs))}x}\n")

    with open(os.path.join(output, "capture_sizes.svh"), "w") as stream:
        stream.write(f"localparam int LONGEST = {longest};\n")
        stream.write(f"localparam int BITS = {len(rows)};\n")
        stream.write(f"localparam int INPUTS = {len(inputs)};\n")
        stream.write(f"localparam int SOURCES = {sources};\n")
        stream.write(f"localparam int FLAT_BITS = {FLAT_BITS};\n")

    write_netlist_include(os.path.join(output, "capture_netlist.svh"), design, macro_bits, synchronizers)
    flat_signals = write_reference_include(os.path.join(output, "capture_reference.svh"), rows, rtl, macro_bits,
                                           synchronizers)
    with open(os.path.join(output, "capture.json"), "w") as stream:
        json.dump({"candidates": arguments.candidates, "minimum": arguments.minimum, "seed": arguments.seed,
                   "longest": longest, "bits": len(rows), "inputs": len(inputs),
                   "macros": [list(entry) for entry in macro_bits],
                   "synchronizers": [f"{scope}/{instance}" if scope else instance
                                     for scope, instance, _, _ in synchronizers],
                   "lockup_latches": latches, "clock_gates": clock_gates(design)}, stream, indent=1)
    print(f"capture candidates: {arguments.candidates} states, seed {arguments.seed}, {len(rows)} chain flops in "
          f"{count} chains of at most {longest}, {len(inputs)} random inputs, {len(macro_bits)} SRAM outputs, "
          f"{len(synchronizers)} reset synchronizer flops, {len(latches)} lockup latches, "
          f"{flat_signals} packed arrays reached through a flat copy")
    return 0


def select(arguments):
    """Patterns from the candidates that the reference kept, and the scan_in words that load them."""
    rows = read_map(arguments.map)
    chains = json.load(open(arguments.chains_json))["chains"]
    setup_path = os.path.join(arguments.output, "capture.json")
    setup = json.load(open(setup_path))
    kept = [int(line) for line in open(os.path.join(arguments.output, "selected.txt")) if line.strip()]
    if not kept or kept != sorted(set(kept)) or kept[-1] >= setup["candidates"]:
        raise CannotCheck("selected.txt does not list candidates in order")
    states = [line.strip() for line in open(os.path.join(arguments.output, "candidates.mem"))]
    values = [line.strip() for line in open(os.path.join(arguments.output, "candidate_inputs.mem"))]
    if len(states) != setup["candidates"] or len(values) != setup["candidates"]:
        raise CannotCheck("candidate files are short")

    count = len(chains)
    lengths = [chain["length"] for chain in chains]
    longest = setup["longest"]
    generator = random.Random(setup["seed"] + 1)
    by_position = {(row[0], row[1]): (index, row[2]) for index, row in enumerate(rows)}
    output = arguments.output

    # scan_in words, chain c in bit c, applied before each shift edge. The padding of a short chain is random
    # too, because it passes through the chain's flops during the last shifts, where the SRAMs still read.
    columns = [[by_position[(chain, position)] for position in range(lengths[chain], 0, -1)] for chain in range(count)]
    with open(os.path.join(output, "load.mem"), "w") as stream:
        for candidate in kept:
            state = bin(int(states[candidate], 16))[2:].zfill(len(rows))[::-1]
            sequences = []
            for chain in range(count):
                flip = chains[chain]["inversions"]
                padding = [str(generator.getrandbits(1)) for _ in range(longest - lengths[chain])]
                sequences.append(padding + [str(int(state[index]) ^ inversion ^ flip)
                                            for index, inversion in columns[chain]])
            for cycle in range(longest):
                word = int("".join(sequences[chain][cycle] for chain in reversed(range(count))), 2)
                stream.write(f"{word:0{hex_digits(count)}x}\n")
    with open(os.path.join(output, "state.mem"), "w") as stream:
        stream.write("".join(states[candidate] + "\n" for candidate in kept))
    with open(os.path.join(output, "inputs.mem"), "w") as stream:
        stream.write("".join(values[candidate] + "\n" for candidate in kept))
    with open(os.path.join(output, "patterns.txt"), "w") as stream:
        stream.write(f"{len(kept)}\n")
    setup["patterns"] = len(kept)
    with open(setup_path, "w") as stream:
        json.dump(setup, stream, indent=1)
    print(f"capture patterns: {len(kept)} of {setup['candidates']} candidates, the first {setup['minimum']} and "
          f"every later one that gives some flop a value it had not yet captured in the reference")
    return 0


def register_groups(rows):
    """Map rows of each register, with the bit index of each row."""
    groups = defaultdict(list)
    for index, row in enumerate(rows):
        match = re.fullmatch(r"(.*)\[(\d+)\]", row[4])
        if match:
            groups[match.group(1)].append((index, int(match.group(2))))
        else:
            groups[row[4]].append((index, 0))
    return list(groups.values())


def weighted_state(generator, signals, order):
    """Each register whole at zeros, ones, a small value, few ones, few zeros or random bits, so that decoders
    and comparisons against constants see their rare cases."""
    pieces = []
    for bits in signals:
        width = len(bits)
        mode = generator.randrange(6)
        if mode < 2:
            pieces.append(str(mode) * width)
        elif mode == 2:
            low = min(position for _, position in bits)
            pieces.append("".join("1" if position - low < 4 and generator.getrandbits(1) else "0"
                                  for _, position in bits))
        else:
            words = [generator.getrandbits(width) for _ in range(3)]
            value = {3: words[0] & words[1] & words[2], 4: words[0] | words[1] | words[2], 5: words[0]}[mode]
            pieces.append(format(value, f"0{width}b"))
    return int("".join(order("".join(pieces))), 2)


def clock_gates(design):
    total = sum(1 for cell, _ in design.root.cells.values() if cell.startswith("ICG"))
    for instance, (cell, _) in design.root.cells.items():
        if cell in design.tiles:
            total += sum(1 for tile_cell, _ in design.tiles[cell].cells.values() if tile_cell.startswith("ICG"))
    return total


def write_netlist_include(path, design, macro_bits, synchronizers):
    with open(path, "w") as stream:
        stream.write("task automatic fill_memories();\n")
        for instance, cell, _, _ in macro_bits:
            for memory in design.memories[cell]:
                target = f"{netlist_path('', instance)}.{memory}"
                stream.write(f"  for (int address = 0; address < $size({target}); address++)\n")
                stream.write(f"    {target}[address] = {{$urandom, $urandom, $urandom, $urandom}};\n")
        stream.write("endtask\n\n")

        stream.write("function automatic logic [SOURCES-1:0] sources();\n")
        if macro_bits:
            parts = [f"{netlist_path('', instance)}.{pin}" for instance, _, pin, _ in reversed(macro_bits)]
            stream.write(f"  return {{{', '.join(parts)}}};\n")
        else:
            stream.write("  return '0;\n")
        stream.write("endfunction\n\n")

        stream.write("function automatic int synchronizers_set();\n  int count;\n  count = 0;\n")
        for scope, instance, cell, pins in synchronizers:
            pin = "QN" if "QN" in pins else "Q"
            stream.write(f"  count += int'({netlist_path(scope, instance)}.{pin} === 1'b{0 if pin == 'QN' else 1});\n")
        stream.write("  return count;\nendfunction\n")


def write_reference_include(path, rows, rtl, macro_bits, synchronizers):
    direct = []
    flat = defaultdict(list)
    for index, row in enumerate(rows):
        found = rtl.reference(row[4])
        if found[0] == "bit":
            direct.append((index, found[1]))
        else:
            flat[found[1]].append((index, found[2]))
    with open(path, "w") as stream:
        stream.write("task automatic check_flat();\n")
        for signal in sorted(flat):
            stream.write(f"  if ($bits({signal}) > FLAT_BITS)\n")
            stream.write(f"    $fatal(1, \"SCAN CAPTURE FAIL: {signal} is wider than the flat copy\");\n")
        stream.write("endtask\n\n")

        stream.write("task automatic deposit(input logic [BITS-1:0] state);\n")
        for index, expression in direct:
            stream.write(f"  {expression} = state[{index}];\n")
        for signal in sorted(flat):
            stream.write(f"  flat = {signal};\n")
            for index, bit in flat[signal]:
                stream.write(f"  flat[{bit}] = state[{index}];\n")
            stream.write(f"  {signal} = flat;\n")
        if synchronizers:
            stream.write("\n  // reset synchronizers, released\n")
        for scope, instance, _, _ in synchronizers:
            register = scan_chains.register_name(instance)
            if scope:
                register = scope + "." + register
            found = rtl.reference(register)
            if found[0] != "bit":
                raise CannotCheck(f"synchronizer {register} is part of a packed array")
            stream.write(f"  {found[1]} = 1'b1;\n")
        stream.write("endtask\n\n")

        stream.write("task automatic force_sources();\n")
        offset = 0
        for instance, _, pin, width in macro_bits:
            stream.write(f"  force dut.{instance}.{pin} = source_values[{offset + width - 1}:{offset}];\n")
            offset += width
        stream.write("endtask\n\n")

        stream.write("task automatic report(output logic [BITS-1:0] captured);\n")
        for index, expression in direct:
            stream.write(f"  captured[{index}] = {expression};\n")
        for signal in sorted(flat):
            stream.write(f"  flat = {signal};\n")
            for index, bit in flat[signal]:
                stream.write(f"  captured[{index}] = flat[{bit}];\n")
        stream.write("endtask\n")
    return len(flat)


# compare

def read_lines(path, count, width, label):
    if not os.path.exists(path):
        raise CannotCheck(f"missing {path}")
    lines = [line.split()[0] for line in open(path) if line.strip()]
    if len(lines) != count:
        raise CannotCheck(f"{path}: {len(lines)} {label}, expected {count}")
    for number, line in enumerate(lines, 1):
        if len(line) != width or set(line) - set("01xzXZ"):
            raise CannotCheck(f"{path}:{number}: not a {width}-bit value")
    return [line.lower().replace("z", "x") for line in lines]


def one_value_cause(design, row, value):
    scope, _, _, pins = design.flop(row[3])
    sources = design.cone(scope, pins["D"])
    if sources["state"] or sources["inputs"]:
        return "not reached in these patterns"
    if sources["other"]:
        return "cone reaches " + ", ".join(sorted(sources["other"])[:3])
    if sources["sram"]:
        return "fed by SRAM outputs alone, known in too few patterns"
    if not sources["control"]:
        return f"D pin tied to {value} in the netlist, a next state that synthesis found constant"
    return f"next state fixed at {value} once resets are released and the test pins are held"


def compact(names):
    """Register bits grouped by signal, as name[low..high] ranges."""
    groups = defaultdict(list)
    for name in names:
        match = re.fullmatch(r"(.*)\[(\d+)\]", name)
        if match:
            groups[match.group(1)].append(int(match.group(2)))
        else:
            groups[name].append(None)
    text = []
    for base in sorted(groups):
        indices = sorted(index for index in groups[base] if index is not None)
        if None in groups[base]:
            text.append(base)
        ranges = []
        for index in indices:
            if ranges and index == ranges[-1][1] + 1:
                ranges[-1][1] = index
            else:
                ranges.append([index, index])
        for low, high in ranges:
            text.append(f"{base}[{low}]" if low == high else f"{base}[{low}..{high}]")
    return " ".join(text)


def vector(text, ones):
    """Bits of a binary line (row 0 at the right) that equal one of the given characters."""
    return int(text.translate(str.maketrans({"0": "1" if "0" in ones else "0", "1": "1" if "1" in ones else "0",
                                             "x": "1" if "x" in ones else "0"})), 2)


def compare(arguments):
    rows = read_map(arguments.map)
    setup = json.load(open(arguments.setup))
    chains = json.load(open(arguments.chains_json))["chains"]
    patterns, longest, count, bits = setup["patterns"], setup["longest"], len(chains), len(rows)
    tiles = dict(entry.split("=", 1) for entry in arguments.tile)
    design = Design(arguments.netlist, arguments.module, tiles, arguments.macro_model)
    sources_width = max(1, sum(entry[3] for entry in setup["macros"]))
    if bits != setup["bits"]:
        raise CannotCheck(f"{arguments.map} has {bits} flops, the patterns {setup['bits']}")

    unload = read_lines(arguments.unload, patterns * longest, count, "unload cycles")
    sources = read_lines(arguments.sources, patterns, sources_width, "source lines")
    reference_sources = read_lines(arguments.reference_sources, patterns, sources_width, "source lines")
    reference = read_lines(arguments.reference, patterns, bits, "captures")
    if sources != reference_sources:
        raise CannotCheck(f"{arguments.sources} and {arguments.reference_sources} differ: the reference ran on "
                          f"other SRAM outputs")
    held = [line.split() for line in open(arguments.sources) if line.strip()]
    unset = [number for number, fields in enumerate(held)
             if len(fields) < 2 or fields[1] != str(len(setup["synchronizers"]))]
    if unset:
        raise CannotCheck(f"reset synchronizers not all at 1 at the capture edge in {len(unset)} patterns")

    # SRAM output bit of each source column, bit 0 of the first macro at the right of each line
    source_column = {}
    offset = 0
    for instance, _, pin, width in setup["macros"]:
        for bit in range(width):
            source_column[(instance, f"{pin}[{bit}]")] = sources_width - 1 - (offset + bit)
        offset += width

    # unload cycle and column of each flop, most significant row first
    lengths = [chain["length"] for chain in chains]
    places = [(lengths[row[0]] - row[1], count - 1 - row[0]) for row in reversed(rows)]
    inversions = int("".join(str(row[2]) for row in reversed(rows)), 2)

    compared = 0
    masked = defaultdict(int)
    mismatches = []
    unknown_netlist = []
    zeros = 0
    ones = 0
    sram_cones = {}
    for pattern in range(patterns):
        cycles = unload[pattern * longest:(pattern + 1) * longest]
        seen = "".join(cycles[cycle][column] for cycle, column in places)
        seen_known = vector(seen, "01")
        seen_ones = vector(seen, "1") ^ (inversions & seen_known)
        expected_known = vector(reference[pattern], "01")
        expected_ones = vector(reference[pattern], "1")
        compared += expected_known.bit_count()
        wrong = expected_known & seen_known & (expected_ones ^ seen_ones)
        unknown = expected_known & ~seen_known
        right = expected_known & seen_known & ~wrong
        ones |= right & seen_ones
        zeros |= right & ~seen_ones
        for index in bit_indices(wrong):
            mismatches.append((pattern, index, (expected_ones >> index) & 1, (seen_ones >> index) & 1))
        for index in bit_indices(unknown):
            unknown_netlist.append((pattern, index))
        for index in bit_indices(~expected_known & ((1 << bits) - 1)):
            if index not in sram_cones:
                scope, _, _, pins = design.flop(rows[index][3])
                sram_cones[index] = design.cone(scope, pins["D"])["sram"]
            unknown_sram = [source for source in sram_cones[index]
                            if sources[pattern][source_column[source]] == "x"]
            masked["SRAM output unknown at the capture edge" if unknown_sram
                   else "reference unknown, source not found"] += 1

    print(f"unknown source: {len(setup['macros'])} SRAM outputs, read from the netlist run at the capture edge "
          f"and forced on the reference's macros, and a capture that depends on an unknown one is masked")
    print(f"unknown source: {len(setup['synchronizers'])} reset synchronizer flops outside the chains, checked at 1 "
          f"in the netlist at each capture edge and set to 1 in the reference")
    print(f"unknown source: {setup['clock_gates']} clock gate latches, which pass the functional enable while "
          f"scan_en is low, in the netlist and in the reference's clock gate cell alike")
    print(f"unknown source: {len(setup['lockup_latches'])} lockup latches, traced to scan inputs and scan outputs "
          f"alone, so no captured value depends on them")
    print("timing: none, the netlist ran on the cell models with their specify blocks off, so this checks logic only")

    for pattern, index, expected, seen in mismatches[:20]:
        row = rows[index]
        print(f"mismatch: pattern {pattern} chain {row[0]} position {row[1]} {row[4]}: expected {expected}, "
              f"unloaded {seen}")
    for pattern, index in unknown_netlist[:10]:
        row = rows[index]
        print(f"unknown: pattern {pattern} chain {row[0]} position {row[1]} {row[4]}: unloaded x, expected known")

    both = (zeros & ones).bit_count()
    single = defaultdict(list)
    for index in bit_indices(~(zeros & ones) & ((1 << bits) - 1)):
        if not (zeros | ones) >> index & 1:
            single["never compared"].append(rows[index][4])
        else:
            value = (ones >> index) & 1
            single[one_value_cause(design, rows[index], value)].append(rows[index][4])
    for cause in sorted(single):
        print(f"one value: {cause}: {len(single[cause])} flops: {compact(single[cause])}")

    masked_text = ", ".join(f"{number} {cause}" for cause, number in sorted(masked.items())) or "none"
    figures = (f"{patterns} patterns, {compared} bits compared, masked {masked_text}, "
               f"{both} of {bits} flops captured both values")
    problems = []
    if mismatches:
        problems.append(f"{len(mismatches)} bits differ")
    if unknown_netlist:
        problems.append(f"{len(unknown_netlist)} compared bits unknown in the netlist")
    if masked.get("reference unknown, source not found"):
        problems.append("reference unknowns without a known source")
    if compared == 0:
        problems.append("no bit compared")
    if problems:
        print(f"SCAN CAPTURE FAIL: {', '.join(problems)}, in {figures}")
        return 1
    print(f"SCAN CAPTURE PASS: {figures}")
    return 0


def bit_indices(value):
    while value:
        low = value & -value
        yield low.bit_length() - 1
        value ^= low


# planted fault

def plant(arguments):
    rows = read_map(arguments.map)
    design = Design(arguments.netlist, arguments.module, {}, [])
    module = design.root
    chosen = None
    for row in rows:
        _, name, cell, pins = design.flop(row[3])
        driver = module.drivers.get(pins["D"])
        if not driver or driver[0] == "assign":
            continue
        gate_cell, gate_pins = module.cells[driver[0]]
        if scan_chains.BUFFER.match(gate_cell) or scan_chains.INVERTER.match(gate_cell) or \
                scan_chains.SCAN_FLOP.match(gate_cell) or TIE.match(gate_cell):
            continue
        for pin, net in sorted(gate_pins.items()):
            if pin in CELL_OUTPUTS:
                continue
            source = module.drivers.get(net)
            if not source or source[0] == "assign":
                continue
            source_cell, _ = module.cells[source[0]]
            if source_cell.startswith(("SDF", "DFF", "DLL", "DHL", "ICG", "TIE", "BUF", "HB", "INV", "CKINV")):
                continue
            chosen = (source[0], source_cell, source[1], net, driver[0], gate_cell, name)
            break
        if chosen:
            break
    if not chosen:
        raise CannotCheck("no logic cell two levels before a scan flop's D pin")
    instance, cell, pin, net, gate, gate_cell, flop = chosen

    text = open(arguments.netlist).read()
    found = re.search(r"^\s*" + re.escape(cell) + r"\s+" + re.escape(escaped(instance).rstrip()) + r"\s*\(", text, re.M)
    if not found:
        raise CannotCheck(f"cannot find {instance} in the netlist text")
    start = found.start()
    end = text.index(";", start)
    statement = text[start:end]
    connection = re.search(r"\." + re.escape(pin) + r"\s*\(\s*([^()]*?)\s*\)", statement)
    if not connection:
        raise CannotCheck(f"cannot find pin {pin} of {instance}")
    faulty = "capture_fault_net"
    statement = statement[:connection.start(1)] + faulty + statement[connection.end(1):]
    original = connection.group(1)
    inverter = f" INVx1_ASAP7_75t_R capture_fault_inverter (.A({faulty}),\n    .Y({original}));\n"
    text = text[:start] + statement + text[end:]
    module_start = re.search(r"\bmodule\s+" + re.escape(arguments.module) + r"\b", text).start()
    module_end = text.index("endmodule", module_start)
    declaration = re.search(r";\s*\n", text[module_start:]).end() + module_start
    text = text[:declaration] + f" wire {faulty};\n" + text[declaration:module_end] + inverter + text[module_end:]
    with open(arguments.output, "w") as stream:
        stream.write(text)
    print(f"capture fault: output {pin} of {instance} ({cell}) inverted, which feeds {gate} ({gate_cell}), the "
          f"driver of the D pin of {flop}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    def design_options(command):
        command.add_argument("--map", required=True, help="chain map from scan_chains.py --map")
        command.add_argument("--chains-json", required=True, help="chains from scan_chains.py --json")
        command.add_argument("--netlist", required=True)
        command.add_argument("--module", required=True)
        command.add_argument("--tile", action="append", default=[], metavar="MODULE=NETLIST",
                             help="a hardened block inside the netlist")
        command.add_argument("--macro-model", action="append", default=[], help="simulation model of a macro")

    command = commands.add_parser("prepare", help="candidate states and the benches' include files")
    design_options(command)
    command.add_argument("--rtl", nargs="+", required=True, help="RTL files of the reference")
    command.add_argument("--candidates", type=int, default=4096, help="random states that the reference screens")
    command.add_argument("--minimum", type=int, default=64, help="candidates kept whatever they capture")
    command.add_argument("--seed", type=int, default=1)
    command.add_argument("--order", help="the stitching's chain order file, to compare with the trace")
    command.add_argument("--output", required=True)

    command = commands.add_parser("select", help="the patterns that the reference kept, as scan loads")
    command.add_argument("--map", required=True)
    command.add_argument("--chains-json", required=True)
    command.add_argument("--output", required=True, help="folder of prepare, with the reference's selected.txt")

    command = commands.add_parser("compare", help="unloaded captures against the reference")
    design_options(command)
    command.add_argument("--setup", required=True, help="capture.json from prepare")
    command.add_argument("--unload", required=True)
    command.add_argument("--sources", required=True, help="SRAM outputs of the netlist run")
    command.add_argument("--reference", required=True)
    command.add_argument("--reference-sources", required=True, help="SRAM outputs that the reference was given")

    command = commands.add_parser("fault", help="a copy of a netlist with one logic output inverted")
    command.add_argument("--map", required=True)
    command.add_argument("--netlist", required=True)
    command.add_argument("--module", required=True)
    command.add_argument("--output", required=True)

    arguments = parser.parse_args()
    try:
        return {"prepare": prepare, "select": select, "compare": compare,
                "fault": plant}[arguments.command](arguments)
    except (CannotCheck, scan_chains.CannotTrace, OSError, KeyError, ValueError) as error:
        print(f"SCAN CAPTURE FAIL: cannot check: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
