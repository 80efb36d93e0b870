#!/usr/bin/env python3
"""Copy of a stitched netlist with one scan fault, for the scan check's own test."""

import argparse
import re
import sys
from pathlib import Path

import check_scan


def statement_span(text, instance):
    name = instance if re.fullmatch(r"[A-Za-z_]\w*", instance) else "\\" + instance
    match = re.search(r"^\s*\w+\s+" + re.escape(name) + r"\s*\(", text, re.MULTILINE)
    if not match:
        raise SystemExit(f"scan_fault: no instance {instance} in the netlist text")
    end = text.index(");", match.end())
    return match.start(), end + 2


def pin_text(statement, pin):
    match = re.search(r"\." + pin + r"\(([^()]*)\)", statement)
    if not match:
        raise SystemExit(f"scan_fault: no pin {pin} in {statement.split('(')[0].strip()}")
    return match


def replace_pin(text, instance, pin, value):
    start, end = statement_span(text, instance)
    statement = text[start:end]
    match = pin_text(statement, pin)
    statement = statement[:match.start(1)] + value + statement[match.end(1):]
    return text[:start] + statement + text[end:]


def read_pin(text, instance, pin):
    start, end = statement_span(text, instance)
    return pin_text(text[start:end], pin).group(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    fault = parser.add_mutually_exclusive_group(required=True)
    fault.add_argument("--swap-links", nargs=3, type=int, metavar=("CHAIN", "FIRST", "SECOND"),
                       help="exchange the scan inputs of two flops of a chain")
    fault.add_argument("--lose-enable", nargs=2, type=int, metavar=("CHAIN", "POSITION"),
                       help="tie the test enable of one flop low")
    arguments = parser.parse_args()

    if not Path(arguments.netlist).is_file():
        sys.exit(f"scan_fault: missing {arguments.netlist}")
    cells = check_scan.read_liberty(arguments.liberty)
    netlist = check_scan.read_netlist(arguments.netlist, "tdmr")
    chains = check_scan.trace_chains(check_scan.Graph(netlist, cells), 8)
    text = Path(arguments.netlist).read_text()

    if arguments.swap_links:
        chain, first, second = arguments.swap_links
        flops = chains[chain]["flops"]
        first_flop, second_flop = flops[first], flops[second]
        first_input = read_pin(text, first_flop, "SCD")
        second_input = read_pin(text, second_flop, "SCD")
        text = replace_pin(text, first_flop, "SCD", second_input)
        text = replace_pin(text, second_flop, "SCD", first_input)
        print(f"scan_fault: scan inputs of {first_flop} and {second_flop} (chain {chain}) exchanged")
    else:
        chain, position = arguments.lose_enable
        flop = chains[chain]["flops"][position]
        text = replace_pin(text, flop, "SCE", "1'b0")
        print(f"scan_fault: test enable of {flop} (chain {chain}) tied low")
    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.out).write_text(text)


if __name__ == "__main__":
    main()
