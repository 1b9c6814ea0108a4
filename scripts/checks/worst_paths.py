#!/usr/bin/env python3
"""List the worst setup and hold paths of a sign-off run's timing reports, by mode."""

import argparse
import glob
import os
import re
import sys


def read_paths(path):
    text = open(path).read()
    paths = []
    for block in re.split(r"\n(?=Startpoint: )", text):
        start = re.search(r"Startpoint: (\S+)", block)
        end = re.search(r"Endpoint: (\S+)", block)
        slack = re.search(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not start and not end:
            continue
        if not (start and end and slack):
            raise ValueError(f"{path}: a path without start, end or slack")
        paths.append((float(slack.group(1)) * 1000, start.group(1), end.group(1)))
    return paths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="a sign-off run folder")
    parser.add_argument("--count", type=int, default=5)
    arguments = parser.parse_args()

    timing = os.path.join(arguments.run, "timing")
    modes = sorted(os.listdir(timing)) if os.path.isdir(timing) else []
    if not modes:
        print(f"FAIL no timing reports under {timing}")
        return 2
    for mode in modes:
        for check in ("setup", "hold"):
            rows = []
            reports = sorted(glob.glob(os.path.join(timing, mode, "*", f"{check}.rpt")))
            if not reports:
                print(f"FAIL no {check}.rpt under {timing}/{mode}")
                return 2
            for report in reports:
                corner = os.path.basename(os.path.dirname(report))
                try:
                    rows += [(slack, start, end, corner) for slack, start, end in read_paths(report)]
                except ValueError as error:
                    print(f"FAIL {error}")
                    return 2
            rows.sort()
            print(f"{mode} {check}")
            print()
            print(".. list-table::")
            print("   :header-rows: 1")
            print()
            for cells in [("start", "end", "slack (ps)", "corner")] + [
                    (f"``{start}``", f"``{end}``", f"{slack:+.1f}", corner) for slack, start, end, corner in rows[:arguments.count]]:
                print(f"   * - {cells[0]}")
                for cell in cells[1:]:
                    print(f"     - {cell}")
            print()
    return 0


if __name__ == "__main__":
    sys.exit(main())
