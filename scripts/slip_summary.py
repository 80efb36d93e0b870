#!/usr/bin/env python3
"""Adds up the carrier slip bench's logs: slips per symbol on the runs that
start locked, and pull-in, lock time and the latest slip after lock on the
runs that start one bin off (those need +verbose).

Every line of every log must be one the bench writes; anything else, a
missing log or a log without BENCH PASS fails the summary.
"""

import argparse
import math
import re
import sys
from pathlib import Path

SETUP = re.compile(r"setup: .*offset (-?\d+), seed error (-?\d+), dwell \d+$")
PULL_IN = re.compile(r"pull-in: (\d+) of (\d+) trials locked within \d+ symbols, "
                     r"after (\d+) at least, (\d+) on average, (\d+) at most$")
SLIPS = re.compile(r"slips: (\d+) in (\d+) symbols, .*$")
SLIP = re.compile(r"trial (\d+): slip from quarter -?\d+ to -?\d+, (\d+) symbols after lock$")
KNOWN = [re.compile(pattern) for pattern in (
    r"trial \d+: lock after \d+ symbols, \d+ slips$",
    r"trial \d+: no lock within \d+ symbols$",
    r"lock share: .*$",
    r"target \d+ symbols: (met|missed|not decided)$",
    r"phase check: .*$",
    r"BENCH PASS$",
)]


def fail(message):
    sys.exit(f"slip_summary: FAIL {message}")


def poisson_upper(count, confidence=0.95):
    """The mean count that gives at most `count` events with probability 1 - confidence."""
    def cumulative(mean):
        term = total = math.exp(-mean)
        for k in range(1, count + 1):
            term *= mean / k
            total += term
        return total
    low, high = 0.0, 10.0 + 10.0 * count
    for _ in range(200):
        middle = (low + high) / 2
        if cumulative(middle) > 1 - confidence:
            low = middle
        else:
            high = middle
    return high


def read(path):
    if not path.is_file():
        fail(f"missing log {path}")
    run = {"slip_lines": [], "passed": False}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.strip()
        if not line:
            continue
        if match := SETUP.match(line):
            run["seed_error"] = int(match.group(2))
        elif match := PULL_IN.match(line):
            run["pull_in"] = [int(group) for group in match.groups()]
        elif match := SLIPS.match(line):
            run["slips"], run["symbols"] = int(match.group(1)), int(match.group(2))
        elif match := SLIP.match(line):
            run["slip_lines"].append((int(match.group(1)), int(match.group(2))))
        elif any(pattern.match(line) for pattern in KNOWN):
            run["passed"] |= line == "BENCH PASS"
        else:
            fail(f"{path}:{number}: unparsed line: {line}")
    for key in ("seed_error", "pull_in", "slips", "symbols"):
        if key not in run:
            fail(f"{path}: no {key.replace('_', ' ')} line")
    if not run["passed"]:
        fail(f"{path}: no BENCH PASS")
    return run


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("logs", nargs="+", type=Path)
    runs = [read(path) for path in parser.parse_args().logs]

    locked = [run for run in runs if run["seed_error"] == 0]
    pulled = [run for run in runs if run["seed_error"] != 0]
    if locked:
        symbols = sum(run["symbols"] for run in locked)
        slips = sum(run["slips"] for run in locked)
        bound = poisson_upper(slips)
        print(f"seeded at the signal: {len(locked)} runs, {slips} slips in {symbols} symbols, "
              f"mean interval above {symbols / bound:.0f} symbols (95%)")
    if pulled:
        trials = sum(run["pull_in"][1] for run in pulled)
        locks = sum(run["pull_in"][0] for run in pulled)
        average = sum(run["pull_in"][0] * run["pull_in"][3] for run in pulled) / max(locks, 1)
        longest = max(run["pull_in"][4] for run in pulled)
        slips = sum(run["slips"] for run in pulled)
        listed = [slip for run in pulled for slip in run["slip_lines"]]
        if len(listed) != slips:
            fail(f"{slips} slips counted but {len(listed)} listed: run the pull-in cases with +verbose")
        trials_slipping = len({(index, slip[0]) for index, run in enumerate(pulled) for slip in run["slip_lines"]})
        latest = max((slip[1] for slip in listed), default=0)
        print(f"pulled in from one bin off: {locks} of {trials} trials locked, after {average:.0f} symbols "
              f"on average and {longest} at most; {slips} slips in {trials_slipping} trials, "
              f"the latest {latest} symbols after lock")


if __name__ == "__main__":
    main()
