#!/usr/bin/env python3
"""Copy a flat gate netlist with some output ports turned into plain wires."""

import argparse
import re


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    for port in args.port:
        name = re.escape(port)
        text, count = re.subn(r"\boutput\s+(\[[^\]]+\]\s*)?" + name + r"\s*;", lambda m: f"wire {m.group(1) or ''}{port};", text)
        if count != 1:
            raise SystemExit(f"drop_ports: no output declaration of {port}")
        header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
        ports = [item.strip() for item in header.group(1).split(",")]
        kept = [item for item in ports if item != port]
        text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]
    open(args.output, "w").write(text)


if __name__ == "__main__":
    main()
