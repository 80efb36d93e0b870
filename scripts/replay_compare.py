#!/usr/bin/env python3
"""Two logs of one bench test, compared transfer for transfer and output word for word."""

import argparse
import re
import sys
from pathlib import Path

TRACE = re.compile(r"^TRACE (AHB edge \d+ (read|write) 0x[0-9a-f]{3} 0x[0-9a-f]{8} (OKAY|ERROR)|OUT cycle \d+ 0x[0-9a-f]{8})$")


def traces(path):
    lines = []
    for number, line in enumerate(Path(path).read_text(errors="replace").splitlines(), 1):
        if line.startswith("TRACE"):
            if not TRACE.match(line.strip()):
                sys.exit(f"replay_compare: {path}:{number}: trace line not understood: {line!r}")
            lines.append(line.strip())
    if not lines:
        sys.exit(f"replay_compare: {path} has no trace lines (was the run given +trace?)")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first")
    parser.add_argument("second")
    args = parser.parse_args()
    first = traces(args.first)
    second = traces(args.second)
    for index, (one, other) in enumerate(zip(first, second), 1):
        if one != other:
            sys.exit(f"replay_compare: trace line {index} differs: {one!r} against {other!r}")
    if len(first) != len(second):
        sys.exit(f"replay_compare: {len(first)} trace lines against {len(second)}")
    reads = sum(1 for line in first if " read " in line)
    words = sum(1 for line in first if line.startswith("TRACE OUT"))
    print(f"replay_compare: both runs agree on {len(first)} trace lines ({reads} reads, {words} output words)")


if __name__ == "__main__":
    main()
