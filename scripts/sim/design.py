#!/usr/bin/env python3
"""Print one field of a design.json for the simulation make rules."""

import json
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: design.py DESIGN_JSON files|top|plusargs|period")
    with open(sys.argv[1]) as handle:
        design = json.load(handle)
    field = sys.argv[2]
    bench = design["bench"]
    if field == "files":
        print(" ".join(design["files"] + bench["files"]))
    elif field == "top":
        print(bench["top"])
    elif field == "plusargs":
        for plusargs in bench["plusargs"]:
            print(plusargs)
    elif field == "period":
        print(design["clocks"][0]["period_ns"])
    else:
        sys.exit("design.py: unknown field %s" % field)


if __name__ == "__main__":
    main()
