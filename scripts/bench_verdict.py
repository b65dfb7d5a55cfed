#!/usr/bin/env python3
"""Verdicts of testbench runs from their logs"""

import argparse
import pathlib
import re
import sys

STAMP = re.compile(r"^(?:ERROR )?\[([\d.]+) ns, cycle (\d+)\]")
EXIT = re.compile(r"^exit (\d+), (\d+) s$")
ERROR = re.compile(r"^ERROR\b|^FATAL\b|^%Error|^%Fatal|BENCH FAIL|[Aa]ssertion .*fail")


def judge(path):
    try:
        lines = path.read_text(errors="replace").splitlines()
    except OSError as error:
        return "miss", None, None, f"cannot read the log: {error}"

    # Take the run's end, its last time stamp and its first error
    status = seconds = None
    simulated = None
    first_error = None
    passed = False
    for line in lines:
        end = EXIT.match(line)
        if end:
            status, seconds = int(end.group(1)), int(end.group(2))
        stamp = STAMP.match(line)
        if stamp:
            simulated = (float(stamp.group(1)), int(stamp.group(2)))
        if line.strip() == "BENCH PASS":
            passed = True
        if first_error is None and ERROR.search(line):
            first_error = line.strip()

    if status is None:
        return "miss", simulated, seconds, "the run did not end: no exit line"
    if first_error:
        return "miss", simulated, seconds, first_error
    if status != 0:
        return "miss", simulated, seconds, f"the simulator exited with {status}"
    if not passed:
        return "miss", simulated, seconds, "no BENCH PASS line"
    return "pass", simulated, seconds, ""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("logs", nargs="+", type=pathlib.Path)
    args = parser.parse_args()

    misses = 0
    print(f"{'run':16} {'verdict':8} {'simulated ns':>14} {'cycles':>9} {'wall s':>7}  first error")
    for path in args.logs:
        verdict, simulated, seconds, reason = judge(path)
        misses += verdict != "pass"
        time_ns, cycles = (f"{simulated[0]:.0f}", str(simulated[1])) if simulated else ("-", "-")
        wall = str(seconds) if seconds is not None else "-"
        print(f"{path.stem:16} {verdict:8} {time_ns:>14} {cycles:>9} {wall:>7}  {reason[:100]}")

    print(f"bench verdict: {len(args.logs) - misses} of {len(args.logs)} runs pass")
    if misses:
        sys.exit(1)


if __name__ == "__main__":
    main()
