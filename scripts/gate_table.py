#!/usr/bin/env python3
"""Table of the block's clock gates: registers and bits behind each, enable, duty on the workload.

Reads the RTL for each tdmr_clock_gate's enable, a gate netlist for the flops
behind each gate (through the clock tree's buffers), and a sign-off run's
workload activity for the share of time each gate's enable is high. Writes a
reStructuredText table to standard output.
"""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

GATE_INSTANCE = re.compile(r"tdmr_clock_gate\s+(u_\w+)\s*\((.*?)\);", re.S)
ENABLE_PIN = re.compile(r"\.enable\s*\(\s*(.*?)\s*\)\s*,", re.S)
ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
CELL = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def rtl_enables(files):
    enables = {}
    for path in files:
        text = Path(path).read_text()
        module = re.search(r"\bmodule\s+(\w+)", text).group(1)
        for gate, body in GATE_INSTANCE.findall(text):
            match = ENABLE_PIN.search(body)
            if not match:
                sys.exit(f"gate_table: no enable on {gate} in {path}")
            signal = match.group(1)
            assign = re.search(r"assign\s+" + re.escape(signal) + r"\s*=\s*(.*?);", text, re.S)
            expression = " ".join(assign.group(1).split()) if assign else signal
            enables[(module, gate)] = expression
    return enables


def instance_modules(files, top):
    children = {}
    for path in files:
        text = Path(path).read_text()
        module = re.search(r"\bmodule\s+(\w+)", text).group(1)
        body = text[text.index(";") + 1:] if ";" in text else text
        children[module] = re.findall(r"\b(tdmr_\w+)\s*(?:#\s*\([^;]*?\)\s*)?(u_\w+)\s*\(", body, re.S)
    paths = {}

    def walk(module, prefix):
        if prefix.count(".") > 8:
            sys.exit(f"gate_table: instance path {prefix} too deep")
        for child, name in children.get(module, []):
            if child == "tdmr_clock_gate" or child == module:
                continue
            path = f"{prefix}.{name}" if prefix else name
            paths[path] = child
            walk(child, path)
    walk(top, "")
    return paths


def read_netlist(path):
    text = Path(path).read_text()
    cells = {}
    for cell, name, body in CELL.findall(text):
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        cells[name.lstrip("\\").strip()] = (cell, pins)
    if not cells:
        sys.exit(f"gate_table: no cells in {path}")
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", required=True, help="RTL file list")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--activity", required=True, help="activity.tcl of a sign-off run")
    parser.add_argument("--top", default="tdmr")
    args = parser.parse_args()

    files = [line.strip() for line in Path(args.rtl).read_text().splitlines()
             if line.strip() and not line.startswith(("#", "//"))]
    enables = rtl_enables(files)
    modules = instance_modules(files, args.top)
    cells = read_netlist(args.netlist)
    activity = {}
    for line in Path(args.activity).read_text().splitlines():
        match = ACTIVITY.match(line)
        if match:
            activity[match.group(1).replace("\\", "")] = float(match.group(3))
    if not activity:
        sys.exit(f"gate_table: no activity in {args.activity}")

    loads = defaultdict(list)
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            if pin in ("A", "CLK"):
                loads[net].append((name, pin))

    rows = []
    total_bits = 0
    for name, (cell, pins) in sorted(cells.items()):
        if not cell.startswith("sg13g2_slgcp"):
            continue
        flops = []
        pending = [pins["GCLK"]]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for load, pin in loads[net]:
                load_cell, load_pins = cells[load]
                if pin == "CLK" and "Q" in load_pins:
                    flops.append(load)
                elif pin == "A" and re.match(r"sg13g2_buf_\d+$", load_cell):
                    pending.append(load_pins["X"])
        families = sorted({re.sub(r"(\[\d+\])+$", "", flop.split("$")[0]).split(".")[-1] for flop in flops})
        parts = [part for part in name.split(".")[:-2] if not part.startswith("gen_")]
        gate = name.split(".")[-2] if "." in name else name
        module = modules.get(".".join(parts)) if parts else None
        shown = [part for part in name.split(".")[:-2]
                 if not part.startswith("gen_") or re.search(r"\[\d+\]$", part)]
        owner = ".".join(shown) if shown else "(synthesis)"
        enable = enables.get((module, gate), "inferred by synthesis" if "." not in name else None)
        if enable is None:
            sys.exit(f"gate_table: no RTL gate {gate} in {module} for {name}")
        duty = activity.get(f"{name}.GATE")
        if duty is None:
            sys.exit(f"gate_table: no activity for {name}.GATE")
        total_bits += len(flops)
        rows.append([owner, gate, ", ".join(families), str(len(flops)), f"``{enable}``", f"{duty:.3f}"])

    header = ["unit", "gate", "registers", "bits", "enable", "duty"]
    print(".. list-table::\n   :header-rows: 1\n   :widths: 14 12 30 6 32 6\n")
    for row in [header] + rows:
        print("   * - " + row[0])
        for cell in row[1:]:
            print("     - " + cell)
    print(f"\n{len(rows)} gates over {total_bits} register bits.")


if __name__ == "__main__":
    main()
