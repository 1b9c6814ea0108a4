#!/usr/bin/env python3
"""Run a built bench once per plusargs entry of a design.json and judge each run by its last line."""

import json
import shlex
import subprocess
import sys
import time


# the simulators close with report lines of their own ("- ..."), which are not the bench's
def judge(stdout, stderr, returncode):
    lines = [line.strip() for line in stdout.splitlines() if line.strip() and not line.startswith("- ")]
    if returncode != 0:
        return "FAIL (exit %d)" % returncode
    if not lines:
        return "FAIL (no output)"
    if any(line == "BENCH FAIL" or line.startswith("%Error") for line in lines + stderr.splitlines()):
        return "FAIL"
    if lines[-1] != "BENCH PASS":
        return "FAIL (last line: %s)" % lines[-1][:60]
    return "PASS"


def main():
    if len(sys.argv) < 4 or sys.argv[2] != "--":
        sys.exit("usage: runs.py DESIGN_JSON -- COMMAND...")
    with open(sys.argv[1]) as handle:
        design = json.load(handle)
    command = sys.argv[3:]
    period = design["clocks"][0]["period_ns"]
    timeout = 10 * max(design["bench"].get("seconds") or 40, 40)
    failed = 0
    total = 0.0
    for plusargs in design["bench"]["plusargs"]:
        arguments = command + shlex.split(plusargs) + ["+period_ns=%s" % period]
        start = time.monotonic()
        try:
            result = subprocess.run(arguments, capture_output=True, text=True, timeout=timeout)
            output = result.stdout + result.stderr
            verdict = judge(result.stdout, result.stderr, result.returncode)
        except subprocess.TimeoutExpired:
            output = ""
            verdict = "FAIL (time-out)"
        seconds = time.monotonic() - start
        total += seconds
        name = plusargs.replace("+", "").replace(" ", ",")
        print("%-24s %-40s %6.1f s" % (name, verdict, seconds))
        for line in output.splitlines():
            if line.startswith(("ERROR", "FIGURE", "CHECK")) and ("failed" in line or not line.startswith("CHECK")):
                print("    " + line)
        if verdict != "PASS":
            failed += 1
    print("%d passed, %d failed (%.1f s)" % (len(design["bench"]["plusargs"]) - failed, failed, total))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
