#!/usr/bin/env python3
"""Edits that bring the changed registers' fan-in cones of a new netlist into a routed design."""

import argparse
import re
import sys
from collections import deque

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC)")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bhd][0-9a-fA-FxXzZ]+|\S")


class Netlist:
    def __init__(self, path, directions):
        self.instances = {}
        self.inputs = set()
        self.outputs = set()
        self.drivers = {}
        self.loads = {}
        self.directions = directions
        self.read(path)

    def read(self, path):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            words = statement.split(None, 1)
            if words[0] in ("input", "output", "inout", "wire"):
                self.declare(words[0], words[1])
            else:
                self.instance(statement)

    def declare(self, kind, rest):
        match = re.match(r"\[(\d+):(\d+)\]\s*(.*)", rest, re.S)
        names = match.group(3) if match else rest
        for name in [n.strip() for n in names.split(",") if n.strip()]:
            name = unescape(name)
            if match:
                high, low = int(match.group(1)), int(match.group(2))
                bits = ["%s[%d]" % (name, i) for i in range(min(high, low), max(high, low) + 1)]
            else:
                bits = [name]
            if kind == "input":
                self.inputs.update(bits)
            elif kind == "output":
                self.outputs.update(bits)
            elif kind == "inout":
                raise SystemExit("eco_patch: inout port %s is not handled" % name)

    def instance(self, statement):
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise SystemExit("eco_patch: unparsed statement: %s" % statement[:120])
        master, name, connections = match.group(1), unescape(match.group(2)), match.group(3)
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", connections):
            net = net.strip()
            if not net:
                continue
            if "'" in net or "{" in net:
                raise SystemExit("eco_patch: constant or concatenation at %s.%s" % (name, pin))
            pins[pin] = unescape(net)
        if master not in self.directions and pins:
            raise SystemExit("eco_patch: no LEF macro %s for %s" % (master, name))
        self.instances[name] = (master, pins)
        for pin, net in pins.items():
            if self.directions[master].get(pin) == "OUTPUT":
                if net in self.drivers:
                    raise SystemExit("eco_patch: net %s has two drivers" % net)
                self.drivers[net] = (name, pin)
            else:
                self.loads.setdefault(net, []).append((name, pin))

    def sequential(self, name):
        return bool(SEQUENTIAL.match(self.instances[name][0]))

    def cone(self, register, stop=lambda net: False):
        """Combinational cells behind the register's D pin, and the nets where the cone starts."""
        cells = []
        starts = set()
        seen = set()
        queue = deque([self.instances[register][1]["D"]])
        while queue:
            net = queue.popleft()
            if net in seen:
                continue
            seen.add(net)
            if stop(net):
                starts.add(net)
                continue
            driver = self.drivers.get(net)
            if driver is None:
                if net not in self.inputs:
                    raise SystemExit("eco_patch: net %s has no driver" % net)
                starts.add(net)
                continue
            name, _ = driver
            if self.sequential(name):
                starts.add(net)
                continue
            if name not in cells:
                cells.append(name)
            master, pins = self.instances[name]
            for pin, input_net in pins.items():
                if self.directions[master].get(pin) != "OUTPUT":
                    queue.append(input_net)
        return cells, starts


def read_functions(paths):
    """Output pin functions of combinational cells, as Python expressions over pin names."""
    import gzip
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    text = match.group(1).strip()
                    if re.search(r"\bI?QN?\b", text):
                        continue
                    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
                    functions.setdefault(cell, {})[pin] = compile(text, cell + "." + pin, "eval")
    return functions


class Signatures:
    """Values of every net for random values at the ports and register outputs, shared by both netlists."""

    def __init__(self, width, seed):
        import random
        self.width = width
        self.mask = (1 << width) - 1
        self.random = random.Random(seed)
        self.sources = {}

    def source(self, key):
        if key not in self.sources:
            self.sources[key] = self.random.getrandbits(self.width)
        return self.sources[key]

    def evaluate(self, netlist, functions):
        values = {}
        sys.setrecursionlimit(100000)

        def value(net):
            if net in values:
                return values[net]
            driver = netlist.drivers.get(net)
            if driver is None:
                result = self.source(("port", net))
            else:
                name, pin = driver
                master, pins = netlist.instances[name]
                function = functions.get(master, {}).get(pin)
                if netlist.sequential(name) or function is None:
                    result = self.source(("register", base_name(name), pin))
                else:
                    inputs = {p: value(n) for p, n in pins.items() if netlist.directions[master].get(p) != "OUTPUT"}
                    constants = {"0": 0, "1": self.mask}
                    result = eval(function, {"__builtins__": {}}, dict(inputs, **constants)) & self.mask
            values[net] = result
            return result

        for net in list(netlist.drivers) + list(netlist.inputs):
            value(net)
        return values


def depths(netlist):
    """Logic levels from the ports and registers, counting buffers and inverters too."""
    levels = {}
    sys.setrecursionlimit(100000)

    def level(net):
        if net in levels:
            return levels[net]
        driver = netlist.drivers.get(net)
        if driver is None or netlist.sequential(driver[0]):
            result = 0
        else:
            master, pins = netlist.instances[driver[0]]
            result = 1 + max([level(n) for p, n in pins.items() if netlist.directions[master].get(p) != "OUTPUT"] or [0])
        levels[net] = result
        return result

    for net in netlist.drivers:
        level(net)
    return levels


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def base_name(name):
    return name.split("$", 1)[0]


def read_directions(paths):
    directions = {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions[macro] = {}
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return directions


def tcl(word):
    if re.search(r"[{}\\\s]", word):
        raise SystemExit("eco_patch: name %s cannot be written as a Tcl word" % word)
    return "{%s}" % word


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="netlist of the routed design")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--register", action="append", required=True, help="regular expression over register names of the new netlist")
    parser.add_argument("--lib", action="append", default=[], help="Liberty files with the cells' functions")
    parser.add_argument("--patterns", type=int, default=4096, help="random patterns for matching nets")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--scan-swap", nargs=2, metavar=("PLAIN", "SCAN"), default=("DFFHQNx1_ASAP7_75t_R", "SDFHx1_ASAP7_75t_R"),
                        help="plain flop of the new netlist and the scan flop that takes its place")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    directions = read_directions(args.lef)
    old = Netlist(args.old, directions)
    new = Netlist(args.new, directions)
    old_registers = {}
    for name in old.instances:
        if old.instances[name][1] and old.sequential(name):
            old_registers.setdefault(base_name(name), []).append(name)
    new_registers = [n for n in new.instances if new.sequential(n) and "D" in new.instances[n][1]]

    changed = sorted(n for n in new_registers if any(re.fullmatch(p, base_name(n)) for p in args.register))
    for pattern in args.register:
        if not any(re.fullmatch(pattern, base_name(n)) for n in changed):
            raise SystemExit("eco_patch: no register of the new netlist matches %s" % pattern)

    def old_register(name):
        found = old_registers.get(base_name(name), [])
        if len(found) > 1:
            raise SystemExit("eco_patch: register %s is %d cells in the routed design" % (name, len(found)))
        return found[0] if found else None

    added_registers = [n for n in changed if old_register(n) is None]
    kept_registers = [n for n in changed if old_register(n) is not None]
    for name in kept_registers:
        if not old.instances[old_register(name)][0].startswith("SDFH") and not old.sequential(old_register(name)):
            raise SystemExit("eco_patch: %s is no register in the routed design" % name)

    # nets that the routed design already has, found by their values on random patterns; a wrong
    # match is left to the equivalence check of the result, which compares every register
    matches = {}
    if args.lib:
        functions = read_functions(args.lib)
        signatures = Signatures(args.patterns, 1)
        old_values = signatures.evaluate(old, functions)
        new_values = signatures.evaluate(new, functions)
        old_levels = depths(old)
        by_value = {}
        for net, value in old_values.items():
            by_value.setdefault(value, []).append(net)
        for net, value in new_values.items():
            ones = bin(value).count("1")
            if ones < 16 or ones > args.patterns - 16:
                continue
            for inverted, key in ((False, value), (True, ~value & signatures.mask)):
                found = by_value.get(key)
                if found:
                    matches[net] = (min(found, key=lambda n: (old_levels.get(n, 0), n)), inverted)
                    break

    unchanged = []
    for name in list(kept_registers):
        if not args.lib:
            continue
        old_d = old.instances[old_register(name)][1].get("D")
        if old_values.get(old_d) == new_values.get(new.instances[name][1]["D"]):
            unchanged.append(name)
            kept_registers.remove(name)
            changed.remove(name)

    # cones of the new netlist, one copy of each cell
    cells = []
    starts = set()
    for name in changed:
        cone_cells, cone_starts = new.cone(name, lambda net: net in matches)
        cells += [c for c in cone_cells if c not in cells]
        starts |= cone_starts

    # nets where the cones start, as pins of the routed design
    def start_of(net):
        if net in matches:
            return ("old",) + matches[net]
        if net in new.inputs:
            return ("port", net)
        register, pin = new.drivers[net]
        if register in added_registers:
            return ("new", net)
        routed = old_register(register)
        if routed is None:
            raise SystemExit("eco_patch: register %s, read by the cones, is missing from the routed design" % register)
        if pin not in old.instances[routed][1]:
            raise SystemExit("eco_patch: %s has no pin %s in the routed design" % (routed, pin))
        return ("pin", routed, pin)

    # old cones, which lose their loads once the registers are rewired
    swept = []
    for name in kept_registers:
        for cell in old.cone(old_register(name))[0]:
            if cell not in swept:
                swept.append(cell)

    lines = []
    new_nets = set()

    inverters = {}

    def net_word(net):
        origin = start_of(net) if net in starts else ("new", net)
        if origin[0] == "old":
            if not origin[2]:
                return "net %s" % tcl(origin[1])
            if origin[1] not in inverters:
                inverter = "%sinverter_%d" % (args.prefix, len(inverters))
                inverters[origin[1]] = inverter
                new_nets.add("inverted_%d" % (len(inverters) - 1))
                connections.append("eco_connect %s A net %s" % (tcl(inverter), tcl(origin[1])))
                connections.append("eco_connect %s Y net %s" % (tcl(inverter), tcl(inverter.replace("inverter_", "inverted_"))))
            return "net %s" % tcl(inverters[origin[1]].replace("inverter_", "inverted_"))
        if origin[0] == "new":
            new_nets.add(net)
            return "net %s" % tcl(args.prefix + net)
        if origin[0] == "port":
            return "port %s" % tcl(net)
        return "pin %s %s" % (tcl(origin[1]), tcl(origin[2]))

    plain, scan = args.scan_swap
    for name in added_registers:
        if new.instances[name][0] != plain:
            raise SystemExit("eco_patch: new register %s is a %s, not a %s" % (name, new.instances[name][0], plain))
        lines.append("eco_cell %s %s" % (tcl(name), tcl(scan)))
    for name in cells:
        lines.append("eco_cell %s %s" % (tcl(args.prefix + name), tcl(new.instances[name][0])))

    connections = []
    for name in cells:
        master, pins = new.instances[name]
        for pin, net in sorted(pins.items()):
            connections.append("eco_connect %s %s %s" % (tcl(args.prefix + name), tcl(pin), net_word(net)))
    for name in added_registers:
        master, pins = new.instances[name]
        for pin, net in sorted(pins.items()):
            if pin == "CLK":
                continue
            if pin == "D" or directions[master].get(pin) == "OUTPUT":
                connections.append("eco_connect %s %s %s" % (tcl(name), tcl(pin), net_word(net)))
            else:
                raise SystemExit("eco_patch: pin %s of new register %s is not handled" % (pin, name))
    for name in kept_registers:
        net = new.instances[name][1]["D"]
        connections.append("eco_connect %s D %s" % (tcl(old_register(name)), net_word(net)))

    # a new register takes the clock of a routed register that shares its clock net in the new netlist
    clocks = []
    for name in added_registers:
        clock = new.instances[name][1]["CLK"]
        peers = sorted(old_register(n) for n, (master, pins) in new.instances.items()
                       if pins.get("CLK") == clock and n not in added_registers and old_register(n)
                       and base_name(n).split(".")[0] == base_name(name).split(".")[0])
        if not peers:
            raise SystemExit("eco_patch: no routed register shares the clock of %s" % name)
        clocks.append("eco_clock %s {%s}" % (tcl(name), " ".join(tcl(p) for p in peers)))
    if added_registers:
        clocks.append("eco_scan {%s}" % " ".join(tcl(n) for n in added_registers))

    lines += ["eco_cell %s INVx1_ASAP7_75t_R" % tcl(inverter) for inverter in inverters.values()]
    with open(args.tcl, "w") as out:
        out.write("# generated by scripts/flow/eco_patch.py from %s and %s\n" % (args.old, args.new))
        for net in sorted(new_nets):
            out.write("eco_net %s\n" % tcl(args.prefix + net))
        out.write("\n".join(lines + connections + clocks) + "\n")
        out.write("eco_sweep {%s}\n" % " ".join(tcl(c) for c in swept))

    with open(args.report, "w") as out:
        out.write("changed registers %d\n" % len(changed))
        out.write("registers unchanged in function %d\n" % len(unchanged))
        out.write("nets of the routed design reused %d\n" % len([n for n in starts if n in matches]))
        out.write("inverters added %d\n" % len(inverters))
        out.write("registers added %d\n" % len(added_registers))
        out.write("cone cells added %d\n" % len(cells))
        out.write("old cone cells %d\n" % len(swept))
        out.write("new nets %d\n" % len(new_nets))
        for name in unchanged:
            out.write("register unchanged %s\n" % name)
        for name in changed:
            out.write("register %s %s\n" % ("added" if name in added_registers else "rewired", name))
        masters = {}
        for name in cells:
            masters[new.instances[name][0]] = masters.get(new.instances[name][0], 0) + 1
        for master in sorted(masters):
            out.write("cell %s %d\n" % (master, masters[master]))
    print("eco_patch: %d registers (%d added), %d cone cells, %d old cone cells to sweep"
          % (len(changed), len(added_registers), len(cells), len(swept)))


if __name__ == "__main__":
    main()
