#!/usr/bin/env python3
"""Run the reset tests of the top bench over a list of seeds, or show that a planted fault fails them."""

import argparse
import json
import re
import subprocess
import sys
import time

from runs import judge


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("--tests", required=True)
    parser.add_argument("--seeds", required=True)
    parser.add_argument("--logs", required=True)
    parser.add_argument("--expect", help="pass only if some run fails with an ERROR line that matches")
    if "--" not in sys.argv:
        sys.exit("usage: settling_runs.py DESIGN_JSON --tests T --seeds S --logs DIR [--expect REGEX] -- COMMAND")
    split = sys.argv.index("--")
    options = parser.parse_args(sys.argv[1:split])
    command = sys.argv[split + 1:]
    if not any("{seed}" in word for word in command):
        sys.exit("settling_runs.py: the command has no {seed}")

    with open(options.design) as handle:
        design = json.load(handle)
    period = design["clocks"][0]["period_ns"]
    timeout = 10 * max(design["bench"].get("seconds") or 40, 40)
    expected = re.compile(options.expect) if options.expect else None

    passed = 0
    failed = 0
    broken = 0
    matches = []
    fault_runs = 0
    start_all = time.monotonic()
    for seed in options.seeds.split():
        for test in options.tests.split():
            arguments = [word.replace("{seed}", seed) for word in command]
            arguments += ["+test=%s" % test, "+period_ns=%s" % period]
            log = "%s/%s.seed%s.log" % (options.logs, test, seed)
            start = time.monotonic()
            try:
                result = subprocess.run(arguments, capture_output=True, text=True, timeout=timeout)
                verdict = judge(result.stdout, result.stderr, result.returncode)
                output = result.stdout + result.stderr
            except subprocess.TimeoutExpired:
                verdict = "FAIL (time-out)"
                output = ""
            with open(log, "w") as handle:
                handle.write(output)
            errors = [line for line in output.splitlines() if line.startswith("ERROR")]
            print("%-12s seed %-4s %-40s %5.1f s" % (test, seed, verdict, time.monotonic() - start))
            for line in errors[:6]:
                print("    " + line)

            # a run without the bench's own verdict is never taken as a sign of the fault
            if verdict == "PASS":
                passed += 1
            elif "BENCH FAIL" in output.splitlines():
                failed += 1
                found = [line for line in errors if expected and expected.search(line)]
                fault_runs += bool(found)
                matches += found
            else:
                broken += 1

    seconds = time.monotonic() - start_all
    if broken:
        print("%d runs ended without the bench's verdict, see %s" % (broken, options.logs))
    if expected:
        seen = bool(matches) and not broken
        print("fault seen in %d of %d runs, %d ERROR lines of the expected kind (%.1f s)"
              % (fault_runs, passed + failed + broken, len(matches), seconds))
        print("%d passed, %d failed" % (int(seen), int(not seen)))
        sys.exit(0 if seen else 1)
    print("%d passed, %d failed (%.1f s)" % (passed, failed + broken, seconds))
    sys.exit(1 if failed or broken else 0)


if __name__ == "__main__":
    main()
