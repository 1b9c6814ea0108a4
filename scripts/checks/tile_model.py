#!/usr/bin/env python3
"""Compare the slack of boundary paths timed flat with the same paths timed against the tile's Liberty view."""

import argparse
import math
import sys

CHECKS = ("setup", "hold")
DIRECTIONS = ("into", "out")


class Unreadable(Exception):
    pass


def read_session(path, side, keys):
    """Rows of one timer session as {(check, direction): [fields]}, with the end line of each section."""
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    sections = {}
    done = {}
    current = None
    finished = False
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        kind = fields[0]
        if kind in ("mode", "corner", "side", "parasitics") and len(fields) == 2:
            if kind == "side" and fields[1] != side:
                raise Unreadable(f"{path} is the {fields[1]} session, not the {side} one")
            continue
        if kind == "error":
            raise Unreadable(f"{path}: the {side} session stopped: {' '.join(fields[1:])}")
        if kind == "section" and len(fields) == 3 and (fields[1], fields[2]) not in sections:
            current = (fields[1], fields[2])
            sections[current] = []
        elif kind == "path" and current is not None and tuple(fields[1:3]) == current and len(fields) >= 7:
            sections[current].append(fields)
        elif kind == "done" and current is not None and tuple(fields[1:3]) == current:
            done[current] = fields[3] if len(fields) > 3 else None
            current = None
        elif kind == "finished" and len(fields) == 1:
            finished = True
        else:
            raise Unreadable(f"{path}, line {number}: cannot parse {line!r}")
    if not finished:
        raise Unreadable(f"{path} ends before the {side} session finished")
    for key in keys:
        if key not in sections or key not in done:
            raise Unreadable(f"{path} lacks the section {' '.join(key)}")
    return sections, done


def number(text):
    try:
        value = float(text)
    except ValueError:
        return None
    return value if math.isfinite(value) else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="output folder of one mode and corner, with flat_setup.txt, flat_hold.txt and model.txt")
    parser.add_argument("--setup-bound", type=float, required=True, help="largest optimism of the model in setup, ps")
    parser.add_argument("--hold-bound", type=float, required=True, help="largest optimism of the model in hold, ps")
    args = parser.parse_args()

    summary_lines = []

    def result(text, good):
        summary_lines.append(f"{'PASS' if good else 'FAIL'} {text}")

    label = args.folder.rstrip("/").rsplit("/", 1)[-1].replace("_", " ")
    try:
        flat, flat_done = {}, {}
        for check in CHECKS:
            rows, done = read_session(f"{args.folder}/flat_{check}.txt", "flat",
                                      [(check, direction) for direction in DIRECTIONS])
            flat.update(rows)
            flat_done.update(done)
        model, _ = read_session(f"{args.folder}/model.txt", "model",
                                [(check, direction) for check in CHECKS for direction in DIRECTIONS])
    except Unreadable as error:
        result(f"{label}: cannot compare, {error}", False)
        return finish(args.folder, summary_lines, [])

    bounds = {"setup": args.setup_bound, "hold": args.hold_bound}
    table = []
    for check in CHECKS:
        pairs = 0
        worst = None
        for direction in DIRECTIONS:
            key = (check, direction)
            rows = flat[key]
            if flat_done[key] != str(len(rows)):
                result(f"{label} {check} {direction}: the flat section holds {len(rows)} paths, "
                       f"its end line says {flat_done[key]}", False)
            if not rows:
                result(f"{label} {check} {direction}: no flat path crosses the tile boundary", False)
            timed = {tuple(fields[3:6]): fields for fields in model[key]}
            for fields in rows:
                top_start, pins, top_end = fields[3:6]
                flat_slack = number(fields[6])
                if flat_slack is None or len(fields) < 9 or not pins:
                    result(f"{label} {check} {direction}: flat path {top_start or '(tile)'} -> "
                           f"{pins or '(no tile pin found)'} -> {top_end or '(tile)'} is not paired", False)
                    continue
                paired = timed.get((top_start, pins, top_end))
                model_slack = number(paired[6]) if paired and len(paired) >= 9 else None
                expected_end = top_end or pins.split(" ")[-1]
                if model_slack is None or paired[8] != expected_end or (top_start and paired[7] != top_start):
                    result(f"{label} {check} {direction}: no model path from {top_start or 'the tile'} "
                           f"through {pins} to {expected_end}", False)
                    continue
                difference = model_slack - flat_slack
                pairs += 1
                table.append((check, direction, fields[7], pins, fields[8], flat_slack, model_slack, difference))
                if worst is None or difference > worst[0]:
                    worst = (difference, direction, pins)
        if worst is None:
            result(f"{label} {check}: no pair compared", False)
            continue
        result(f"{label} {check}: largest difference {worst[0]:+.2f} ps (model minus flat), {worst[1]} "
               f"{worst[2]}, {pairs} pairs, bound {bounds[check]:.0f} ps", worst[0] <= bounds[check])
    return finish(args.folder, summary_lines, table)


def finish(folder, summary_lines, table):
    with open(f"{folder}/summary.txt", "w") as stream:
        stream.write("\n".join(summary_lines) + "\n")
    headers = ("check", "direction", "start", "tile pin", "end", "flat (ps)", "model (ps)", "difference (ps)")
    cells = [headers] + [(check, direction, start, pin, end, f"{flat:.1f}", f"{model:.1f}", f"{difference:+.1f}")
                         for check, direction, start, pin, end, flat, model, difference in table]
    widths = [max(len(row[column]) for row in cells) for column in range(len(headers))]
    with open(f"{folder}/table.rpt", "w") as stream:
        for index, row in enumerate(cells):
            stream.write("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() + "\n")
            if index == 0:
                stream.write("  ".join("-" * width for width in widths) + "\n")
        stream.write("\n" + "\n".join(summary_lines) + "\n")
    for line in summary_lines:
        print(line)
    return 0 if summary_lines and all(line.startswith("PASS") for line in summary_lines) else 1


if __name__ == "__main__":
    sys.exit(main())
