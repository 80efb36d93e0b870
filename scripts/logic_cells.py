#!/usr/bin/env python3
"""Logic cells of a synthesized netlist: its cells less macros, buffers and tie cells."""

import argparse
import re
import sys

TOTAL = re.compile(r"^\s*(\d+)\s+([\d.]+)\s+cells$")
CELL = re.compile(r"^\s*(\d+)\s+([\d.]+)\s+(\S+)$")
IGNORED = re.compile(r"^(=== tdmr ===|\s*\d+\s+- port(s| bits)|\s*Chip area for module .*|\s*of which used for sequential elements: .*)$")
NOT_LOGIC = re.compile(r"^(RM_IHPSG13_|sg13g2_buf_|sg13g2_tie(hi|lo)$)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="the synthesis's cell usage report (cells.txt)")
    parser.add_argument("--max", type=int, required=True)
    args = parser.parse_args()

    total = None
    counted = 0
    excluded = 0
    with open(args.report) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip() or IGNORED.match(line):
                continue
            match = TOTAL.match(line)
            if match:
                total = int(match.group(1))
                continue
            match = CELL.match(line)
            if not match:
                sys.exit(f"logic_cells: {args.report}:{number}: unparsed line: {line.strip()}")
            count = int(match.group(1))
            counted += count
            if NOT_LOGIC.match(match.group(3)):
                excluded += count

    if total is None:
        sys.exit(f"logic_cells: {args.report}: no total of cells")
    if counted != total:
        sys.exit(f"logic_cells: {args.report}: cell kinds add up to {counted}, the total is {total}")
    logic = total - excluded
    verdict = "PASS" if logic <= args.max else "FAIL"
    print(f"{verdict} logic cells {logic} (at most {args.max}; {total} cells less {excluded} macros, buffers and tie cells)")
    if verdict == "FAIL":
        sys.exit(1)


if __name__ == "__main__":
    main()
