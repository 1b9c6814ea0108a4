#!/usr/bin/env python3
"""Pick one flop in each scan chain and write a module that forces its output stuck."""

import argparse
import json
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_chains  # noqa: E402

PLAIN = re.compile(r"[A-Za-z_][\w$]*")
BIT_SELECT = re.compile(r"([A-Za-z_][\w$]*)\[(\d+)\]")


class Netlist:

    def __init__(self, path, module, tile_chains):
        self.widths, _, instances, assigns = scan_chains.read_module(path, module)
        self.tile_chains = tile_chains
        self.sinks = defaultdict(list)
        for cell, instance, connections in instances:
            expanded = {}
            for pin, net in connections.items():
                nets = scan_chains.bits(net, self.widths)
                if len(nets) == 1:
                    expanded[pin] = nets[0]
                else:
                    for offset, bit in enumerate(nets):
                        expanded[f"{pin}[{len(nets) - 1 - offset}]"] = bit
            for pin, net in expanded.items():
                if not scan_chains.is_output(cell, pin, tile_chains):
                    self.sinks[scan_chains.clean(net)].append((cell, instance, pin, expanded))
        for left, right in assigns:
            for out, into in zip(scan_chains.bits(left, self.widths), scan_chains.bits(right, self.widths)):
                self.sinks[scan_chains.clean(into)].append(("assign", scan_chains.clean(out), "A",
                                                            {"Y": scan_chains.clean(out)}))

    def reference(self, net):
        """The net as a Verilog name, escaped unless it is a plain name or a bit of a declared bus."""
        if PLAIN.fullmatch(net):
            return net
        match = BIT_SELECT.fullmatch(net)
        if match and match.group(1) in self.widths:
            return net
        return "\\" + net + " "

    def flops(self, index, tile_flops):
        """Every flop of chain index in shift order, as (scope, instance, output net)."""
        start = f"scan_in[{index}]" if "scan_in" in self.widths else "scan_in"
        finish = f"scan_out[{index}]" if "scan_out" in self.widths else "scan_out"
        found = []
        net = start
        seen = set()
        while net != finish:
            if net in seen:
                raise scan_chains.CannotTrace(f"{start} loops at {net}")
            seen.add(net)
            step = scan_chains.next_element(net, finish, self.sinks, self.tile_chains)
            if step is None:
                raise scan_chains.CannotTrace(f"{start} ends at {net}, short of {finish}")
            kind, name, out_net, _ = step
            if kind == "flop":
                found.append(([], name, self.reference(out_net)))
            elif kind == "tile":
                cell, instance, chain = name
                for scope, flop, flop_net in tile_flops[cell][chain]:
                    found.append(([instance] + scope, flop, flop_net))
            net = out_net
        return found


def scope_name(name):
    return name + " " if name.startswith("\\") else name


def chosen_position(chain, chains, length):
    # spread over the chain, first flop in chain 0 and last flop in the last chain
    if chains == 1:
        return 1
    return 1 + round(chain * (length - 1) / (chains - 1))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("module")
    parser.add_argument("--chains-json", required=True, help="chains of this netlist from scan_chains.py")
    parser.add_argument("--tile", action="append", default=[], metavar="MODULE=NETLIST,CHAINS.json",
                        help="a hardened block inside the netlist, with its netlist and traced chains")
    parser.add_argument("--bench", default="scan_shift_tb.dut", help="path of the design in the bench")
    parser.add_argument("--output", required=True, help="module with the forces, for the scan bench")
    arguments = parser.parse_args()

    try:
        traced = json.load(open(arguments.chains_json))["chains"]
        tile_chains = {}
        tile_flops = {}
        for entry in arguments.tile:
            name, paths = entry.split("=", 1)
            netlist, chains_json = paths.split(",", 1)
            tile_chains[name] = json.load(open(chains_json))["chains"]
            tile = Netlist(netlist, name, {})
            tile_flops[name] = [tile.flops(index, {}) for index in range(len(tile_chains[name]))]
        design = Netlist(arguments.netlist, arguments.module, tile_chains)
        chains = [design.flops(index, tile_flops) for index in range(len(traced))]
    except (scan_chains.CannotTrace, OSError, KeyError, ValueError) as error:
        print(f"FAIL cannot list the chain flops: {error}")
        return 2

    # the walk must agree with the traced lengths that the bench compares against
    for index, (flops, chain) in enumerate(zip(chains, traced)):
        if len(flops) != chain["length"]:
            print(f"FAIL chain {index}: {len(flops)} flops walked, {chain['length']} traced")
            return 1

    picks = []
    for index, flops in enumerate(chains):
        position = chosen_position(index, len(chains), len(flops))
        scope, instance, net = flops[position - 1]
        path = ".".join([arguments.bench] + [scope_name(part) for part in scope] + [net])
        label = "/".join([part.lstrip("\\") for part in scope] + [instance.lstrip("\\")])
        picks.append((index, position, index % 2, path, label))
        print(f"chain {index}: position {position} of {len(flops)}, {label} stuck at {index % 2}")

    with open(arguments.output, "w") as stream:
        stream.write("module scan_stuck_flops;\n\n")
        stream.write("  function automatic int position(int chain);\n    case (chain)\n")
        for index, position, _, _, _ in picks:
            stream.write(f"      {index}: return {position};\n")
        stream.write("      default: return 0;\n    endcase\n  endfunction\n\n")
        stream.write("  function automatic string name(int chain);\n    case (chain)\n")
        for index, _, _, _, label in picks:
            stream.write(f"      {index}: return \"{label.replace(chr(92), chr(92) * 2)}\";\n")
        stream.write("      default: return \"\";\n    endcase\n  endfunction\n\n")
        stream.write("  task automatic apply();\n")
        for _, _, value, path, _ in picks:
            stream.write(f"    force {path} = 1'b{value};\n")
        stream.write("  endtask\n\n")
        stream.write("  task automatic remove();\n")
        for _, _, _, path, _ in picks:
            stream.write(f"    release {path};\n")
        stream.write("  endtask\n\nendmodule\n")
    print(f"SCAN STUCK FLOPS: {len(picks)} chains, one flop each, in {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
