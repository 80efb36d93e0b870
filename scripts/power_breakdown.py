#!/usr/bin/env python3
"""Workload power of a sign-off run by unit and by class, and the duty of its clock gates.

Reads the sign-off's power/instances.tsv and activity/activity.tcl, and the
register clock-pin power that scripts/power_clock_pins.tcl wrote for the same
run. Writes reStructuredText tables to standard output.
"""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

CORE_HZ = 1e9 / 9.708
REGISTER = re.compile(r"^sg13g2_s?df")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp")
SRAM = re.compile(r"^RM_IHPSG13")
ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def unit_of(name):
    parts = name.split(".")
    if len(parts) < 2:
        return "top"
    depth = 3 if parts[0] in ("u_acquisition", "u_back_end", "u_host") and len(parts) > 3 else 2
    depth = min(depth, len(parts) - 1)
    return ".".join(p for p in parts[:depth] if not p.startswith("gen_"))


def family_of(name):
    base = name.split("$")[0]
    return re.sub(r"(\[\d+\])+$", "", base)


def read_table(path, columns):
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[: len(columns)] != columns:
            sys.exit(f"power_breakdown: {path} starts with {header}, not {columns}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                sys.exit(f"power_breakdown: {path}:{number} cannot be read")
            rows.append(dict(zip(header, fields)))
    if not rows:
        sys.exit(f"power_breakdown: {path} is empty")
    return rows


def read_activity(path):
    activity = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.startswith('set "::so::activity'):
            continue
        match = ACTIVITY.match(line)
        if not match:
            sys.exit(f"power_breakdown: {path}:{number} cannot be read")
        name = match.group(1).replace("\\", "")
        activity[name] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        sys.exit(f"power_breakdown: no activity in {path}")
    return activity


def table(title, header, rows):
    widths = [max(len(str(r[i])) for r in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    lines = [title, "", ".. table::", "", "   " + rule,
             "   " + "  ".join(str(h).ljust(w) for h, w in zip(header, widths)), "   " + rule]
    for row in rows:
        lines.append("   " + "  ".join(str(c).ljust(w) for c, w in zip(row, widths)))
    lines += ["   " + rule, ""]
    return "\n".join(lines)


def mw(watts):
    return f"{watts * 1e3:.2f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signoff_dir", type=Path)
    parser.add_argument("clock_pins", type=Path)
    parser.add_argument("--families", type=int, default=30, help="register families listed")
    args = parser.parse_args()

    instances = read_table(args.signoff_dir / "power/instances.tsv",
                           ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"])
    clock_pins = {r["instance"]: float(r["clock_pin_w"])
                  for r in read_table(args.clock_pins, ["instance", "cell", "clock_pin_w"])}
    activity = read_activity(args.signoff_dir / "activity/activity.tcl")

    classes = defaultdict(float)
    units = defaultdict(lambda: defaultdict(float))
    families = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    gates = []
    missing = 0
    for row in instances:
        name, cell, total = row["instance"], row["cell"], float(row["total_w"])
        if SRAM.match(cell):
            classes["SRAMs"] += total
            units[unit_of(name)]["SRAMs"] += total
        elif REGISTER.match(cell):
            if name not in clock_pins:
                missing += 1
                continue
            clock = clock_pins[name]
            classes["register clock pins"] += clock
            classes["register data"] += total - clock
            unit = units[unit_of(name)]
            unit["register clock pins"] += clock
            unit["register data"] += total - clock
            unit["registers"] += 1
            family = families[family_of(name)]
            family[0] += 1
            family[1] += total
            toggles = activity.get(name + ".Q", (None,))[0]
            if toggles is None:
                sys.exit(f"power_breakdown: no activity for {name}.Q")
            family[2] += toggles / 2 / CORE_HZ
        elif CLOCK_GATE.match(cell) or name.startswith(("clkbuf_", "clkload")):
            classes["clock network"] += total
            if CLOCK_GATE.match(cell):
                duty = activity.get(name + ".GATE", (None, None))[1]
                gates.append((name, duty, total))
        else:
            classes["combinational logic"] += total
    if missing:
        sys.exit(f"power_breakdown: {missing} registers have no clock-pin power in {args.clock_pins}")

    overall = sum(classes.values())
    order = ["register clock pins", "register data", "clock network", "combinational logic", "SRAMs"]
    print(table("Power by class", ["class", "mW", "share"],
                [[c, mw(classes[c]), f"{classes[c] / overall:.0%}"] for c in order]
                + [["total", mw(overall), "100%"]]))
    rows = []
    for name in sorted(units, key=lambda u: -sum(v for k, v in units[u].items() if k != "registers")):
        unit = units[name]
        if not unit["registers"] and not unit["SRAMs"]:
            continue
        rows.append([name, int(unit["registers"]), mw(unit["register clock pins"]),
                     mw(unit["register data"]), mw(unit["SRAMs"])])
    print(table("Registers and SRAMs by unit", ["unit", "registers", "clock pins mW", "data mW", "SRAMs mW"], rows))
    rows = []
    for name, (bits, power, changes, _) in sorted(families.items(), key=lambda f: -f[1][1])[: args.families]:
        rows.append([name, bits, mw(power), f"{changes / bits:.3f}"])
    print(table("Largest register families", ["register", "bits", "mW", "changes a cycle a bit"], rows))
    if gates:
        rows = [[g[0], "n/a" if g[1] is None else f"{g[1]:.3f}", f"{g[2] * 1e6:.1f}"] for g in sorted(gates)]
        print(table("Clock gates", ["gate", "enable duty", "uW"], rows))


if __name__ == "__main__":
    main()
