#!/usr/bin/env python3
"""Every arc of a Liberty view against the block's own timing at the same points; fails on any arc that flatters the block."""

import argparse
import bisect
import re
import sys
from collections import defaultdict
from pathlib import Path

CHECKS = {"setup": "setup_rising", "hold": "hold_rising", "recovery": "recovery_rising", "removal": "removal_rising"}
UPPER = {"setup", "hold", "recovery", "removal", "late", "insertion_late", "period"}
CLOCKS = ("clk", "adc_clk", "hclk")
TAGS = {"grid", "clock_half", "data_half", "centre", "random", "sdc"}
# Values are written to 0.01 ps
TOLERANCE = 1e-5
NAMES = {"setup": "setup", "hold": "hold", "recovery": "recovery", "removal": "removal",
         "late": "clock to output, late", "early": "clock to output, early",
         "insertion_late": "insertion delay, latest", "insertion_early": "insertion delay, earliest",
         "period": "minimum period"}


def fail(message):
    sys.exit(f"view_check: {message}")


# Liberty
def parse_liberty(text):
    """Nested groups as (kind, name, attributes, children)."""
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)
    root = ("root", "", {}, [])
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            continue
        if tokens[position + 1] == ":":
            end = tokens.index(";", position)
            stack[-1][2][token] = " ".join(tokens[position + 2:end]).strip('"')
            position = end + 1
            continue
        if tokens[position + 1] == "(":
            close = tokens.index(")", position)
            arguments = [word.strip('"') for word in tokens[position + 2:close] if word != ","]
            if close + 1 < len(tokens) and tokens[close + 1] == "{":
                group = (token, ",".join(arguments), {}, [])
                stack[-1][3].append(group)
                stack.append(group)
                position = close + 2
            else:
                stack[-1][2][token] = arguments
                position = close + 2 if close + 1 < len(tokens) and tokens[close + 1] == ";" else close + 1
            continue
        raise ValueError(f"Liberty token not understood: {token!r} near {tokens[position:position + 5]}")
    return root


def numbers(words):
    return [float(value) for word in words for value in word.split(",") if value.strip()]


def interpolate(axis, value):
    if len(axis) == 1:
        return 0, 0, 0.0
    index = min(max(bisect.bisect_right(axis, value) - 1, 0), len(axis) - 2)
    weight = (value - axis[index]) / (axis[index + 1] - axis[index])
    return index, index + 1, weight


def lookup(table, templates, inputs):
    """A table's value at the given template variables, extrapolated beyond its ends as a timer does."""
    _, template, attributes, _ = table
    if template == "scalar":
        return numbers(attributes["values"])[0]
    variables = [templates[template][key] for key in ("variable_1", "variable_2") if key in templates[template]]
    axes = [numbers(attributes.get(f"index_{number}", templates[template].get(f"index_{number}", [])))
            for number in range(1, len(variables) + 1)]
    values = numbers(attributes["values"])
    if len(variables) == 1:
        low, high, weight = interpolate(axes[0], inputs[variables[0]])
        return values[low] * (1 - weight) + values[high] * weight
    rows, columns = axes
    row_low, row_high, row_weight = interpolate(rows, inputs[variables[0]])
    column_low, column_high, column_weight = interpolate(columns, inputs[variables[1]])

    def at(row, column):
        return values[row * len(columns) + column]

    low = at(row_low, column_low) * (1 - column_weight) + at(row_low, column_high) * column_weight
    high = at(row_high, column_low) * (1 - column_weight) + at(row_high, column_high) * column_weight
    return low * (1 - row_weight) + high * row_weight


def liberty_pins(path):
    library = parse_liberty(Path(path).read_text())[3][0]
    templates = {name: attributes for kind, name, attributes, _ in library[3] if kind == "lu_table_template"}
    cell = next(group for group in library[3] if group[0] == "cell")
    pins = {}
    for group in cell[3]:
        members = group[3] if group[0] == "bus" else [group]
        for pin in members:
            if pin[0] == "pin":
                pins[pin[1]] = pin
    return templates, pins


def view_arcs(pin):
    """The view's arcs of one pin: {(clock, kind): [timing groups]}."""
    arcs = defaultdict(list)
    for timing in (group for group in pin[3] if group[0] == "timing"):
        attributes = timing[2]
        timing_type = attributes.get("timing_type")
        clock = attributes.get("related_pin", pin[1])
        kinds = [kind for kind, name in CHECKS.items() if name == timing_type]
        if timing_type == "rising_edge":
            kinds = ["late", "early"]
        elif timing_type == "max_clock_tree_path":
            kinds = ["insertion_late"]
        elif timing_type == "min_clock_tree_path":
            kinds = ["insertion_early"]
        elif timing_type == "minimum_period":
            kinds = ["period"]
        elif timing_type == "min_pulse_width":
            continue
        elif not kinds:
            kinds = [f"unknown:{timing_type}"]
        for kind in kinds:
            arcs[(clock, kind)].append(timing)
    return arcs


def view_value(groups, templates, kind, edge, inputs):
    """The view's figure as a timer reads it: the latest of all arcs for late figures, the earliest for early ones."""
    found = []
    for timing in groups:
        tables = {group[0]: group for group in timing[3]}
        names = [f"{edge}_constraint"] if kind in CHECKS or kind == "period" else [f"cell_{edge}"]
        found += [lookup(tables[name], templates, inputs) for name in names if name in tables]
    if not found:
        return None
    return max(found) if kind in UPPER else min(found)


# Block timing
def read_arcs(paths):
    """{(port, clock, kind, edge): [(point, inputs, value)]} from the reports of flow/characterize.tcl."""
    arcs = defaultdict(list)
    for path in paths:
        for number, line in enumerate(Path(path).read_text().splitlines(), 1):
            words = line.split()
            try:
                tag, port, clock, kind, edge = words[:5]
                if tag not in TAGS or edge not in ("rise", "fall"):
                    raise ValueError
                clock_slew = float(words[5])
                if kind in CHECKS and len(words) == 8:
                    inputs = {"related_pin_transition": clock_slew, "constrained_pin_transition": float(words[6])}
                    value = float(words[7])
                elif kind in ("late", "early") and len(words) == 9:
                    inputs = {"input_net_transition": clock_slew, "total_output_net_capacitance": float(words[6])}
                    value = float(words[7])
                elif kind == "insertion" and len(words) == 8:
                    inputs = {"input_net_transition": clock_slew}
                    arcs[(port, clock, "insertion_late", edge)].append((tag, inputs, float(words[6])))
                    kind, value = "insertion_early", float(words[7])
                elif kind == "period" and len(words) == 7:
                    inputs = {}
                    value = float(words[6])
                else:
                    raise ValueError
            except (ValueError, IndexError):
                fail(f"{path}:{number}: line not understood: {line!r}")
            arcs[(port, clock, kind, edge)].append((tag, inputs, value))
    if not arcs:
        fail(f"no arcs in {', '.join(paths)}")
    tags = {tag for points in arcs.values() for tag, _, _ in points}
    if tags != TAGS:
        fail(f"points of every kind are needed ({', '.join(sorted(TAGS))}), found {', '.join(sorted(tags))}")
    return arcs


def group_label(port):
    return port.split("[")[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--arcs", required=True, nargs="+", help="reports of flow/characterize.tcl")
    parser.add_argument("--margins", help="table of margins that flow/timing_view.py added")
    parser.add_argument("--source", required=True, help="what the figures come from, for the table's heading")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    templates, pins = liberty_pins(args.liberty)
    block = read_arcs(args.arcs)
    problems = []
    rows = defaultdict(lambda: {"arcs": set(), "least": None, "most": None, "where": ""})
    compared = 0

    for (port, clock, kind, edge), points in sorted(block.items()):
        if port not in pins:
            problems.append(f"{port} is not in the view")
            continue
        groups = view_arcs(pins[port]).get((clock, kind))
        if not groups:
            problems.append(f"{port}: no {NAMES[kind]} arc to {clock} in the view")
            continue
        row = rows[(group_label(port), clock, kind)]
        row["arcs"].add((port, edge))
        # A timer adds the output pin's own capacitance to the load it drives
        own = float(pins[port][2].get("capacitance", 0)) if kind in ("late", "early") else 0.0
        for tag, inputs, value in points:
            if own:
                inputs = dict(inputs, total_output_net_capacitance=inputs["total_output_net_capacitance"] + own)
            view = view_value(groups, templates, kind, edge, inputs)
            if view is None:
                problems.append(f"{port}: the {NAMES[kind]} arc to {clock} has no {edge} table")
                break
            compared += 1
            pessimism = view - value if kind in UPPER else value - view
            if pessimism < -TOLERANCE:
                problems.append(f"{port} {edge} {NAMES[kind]} to {clock} flatters the block by {-pessimism:.4f} ns "
                                f"at the {tag} point {inputs}: view {view:.4f}, block {value:.4f}")
            if row["least"] is None or pessimism < row["least"]:
                row["least"] = pessimism
            if row["most"] is None or pessimism > row["most"]:
                row["most"] = pessimism
                row["where"] = f"{port} {edge}, {tag}"

    # Arcs of the view that the block does not have
    have = {(port, clock, kind) for port, clock, kind, _ in block}
    for port, pin in pins.items():
        for (clock, kind) in view_arcs(pin):
            if kind.startswith("unknown:"):
                problems.append(f"{port}: arc of type {kind[8:]} not understood")
            elif (port, clock, kind) not in have:
                problems.append(f"{port}: {NAMES[kind]} arc to {clock} in the view, but no such path in the block")

    margins = {}
    if args.margins:
        for line in Path(args.margins).read_text().splitlines():
            if line and not line.startswith("#"):
                group, clock, kind, margin = line.split()
                margins[(group, clock, kind)] = float(margin)
    lines = [f".. Generated by scripts/view_check.py from {args.liberty}",
             f".. ({args.source})",
             "",
             ".. list-table::",
             "   :header-rows: 1",
             "",
             "   * - ports",
             "     - clock",
             "     - figure",
             "     - arcs",
             "     - table margin (ns)",
             "     - least pessimism (ns)",
             "     - largest pessimism (ns)",
             "     - largest at"]
    for (group, clock, kind), row in sorted(rows.items()):
        lines += [f"   * - ``{group}``", f"     - ``{clock}``", f"     - {NAMES[kind]}", f"     - {len(row['arcs'])}",
                  f"     - {margins.get((group, clock, kind), 0.0):.4f}",
                  f"     - {row['least']:.4f}", f"     - {row['most']:.4f}", f"     - {row['where']}"]
    untimed = sorted(port for port, pin in pins.items() if not view_arcs(pin) and not any(
        key[0] == port for key in block))
    if untimed:
        lines += ["", f"No path and no arc: {', '.join(f'``{port}``' for port in untimed)}."]
    Path(args.out).write_text("\n".join(lines) + "\n")
    if problems:
        for problem in problems[:40]:
            print(f"view_check: {problem}")
        if len(problems) > 40:
            print(f"view_check: and {len(problems) - 40} more")
        sys.exit(f"view_check: {len(problems)} figures of {args.liberty} flatter the block or are missing")

    largest = max(row["most"] for row in rows.values())
    print(f"view_check: {compared} figures of {len(rows)} port groups in {args.liberty}, none flatters the block; "
          f"largest pessimism {largest:.4f} ns")


if __name__ == "__main__":
    main()
