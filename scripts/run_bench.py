#!/usr/bin/env python3
"""Runs one simulation and judges it by its exit, its BENCH lines and an optional figure."""

import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path


def fail(message):
    sys.exit(f"run_bench: {message}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log", required=True)
    parser.add_argument("--name", required=True, help="what the run checks, for the messages")
    parser.add_argument("--require", nargs="*", default=[], help="inputs that must exist")
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--figure", help="a regular expression whose first group is a whole number")
    parser.add_argument("--at-most", type=int, help="the largest value of the figure that passes")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    arguments = parser.parse_args()

    command = arguments.command[1:] if arguments.command[:1] == ["--"] else arguments.command
    if not command:
        fail("no command given")
    if shutil.which(command[0]) is None:
        fail(f"missing tool: {command[0]}")
    for path in arguments.require:
        if not Path(path).is_file():
            fail(f"{arguments.name}: missing {path}")

    log = Path(arguments.log)
    log.parent.mkdir(parents=True, exist_ok=True)
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT,
                                    stdin=subprocess.DEVNULL, timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        fail(f"{arguments.name}: no end after {arguments.timeout} s (log {log})")
    lines = log.read_text(errors="replace").splitlines()

    problems = []
    if arguments.figure:
        pattern = re.compile(arguments.figure)
        values = [int(match.group(1)) for match in map(pattern.search, lines) if match]
        if len(values) != 1:
            problems.append(f"{len(values)} lines match {arguments.figure!r}, not one")
        else:
            print(f"{arguments.name}: {values[0]}")
            if arguments.at_most is not None and values[0] > arguments.at_most:
                problems.append(f"{values[0]} is over {arguments.at_most}")

    passes = [line for line in lines if re.match(r"^\s*BENCH PASS\s*$", line)]
    if result.returncode != 0:
        problems.append(f"the simulator exited with {result.returncode}")
    if any("BENCH FAIL" in line for line in lines):
        problems.append("the bench failed")
    elif not passes:
        problems.append("no BENCH PASS line")

    if problems:
        for line in lines[-12:]:
            print(f"  {line}")
        fail(f"{arguments.name}: {'; '.join(problems)} (log {log})")
    print(f"{arguments.name}: pass")


if __name__ == "__main__":
    main()
