#!/usr/bin/env python3
"""Setup, hold and clock-to-output at the stream and AHB ports: the Liberty view against the block's own timing."""

import argparse
import bisect
import json
import re
import sys
from pathlib import Path

GROUPS = [
    ("out_ready", ["out_ready"]),
    ("out_valid", ["out_valid"]),
    ("out_data", ["out_data"]),
    ("hresetn", ["hresetn"]),
    ("hsel, hready, hwrite", ["hsel", "hready", "hwrite"]),
    ("htrans", ["htrans"]),
    ("hsize", ["hsize"]),
    ("haddr", ["haddr"]),
    ("hwdata", ["hwdata"]),
    ("hreadyout, hresp", ["hreadyout", "hresp"]),
    ("hrdata", ["hrdata"]),
    ("irq", ["irq"]),
]
LATE_CHECKS = ("setup_rising", "recovery_rising")
EARLY_CHECKS = ("hold_rising", "removal_rising")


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
    """Index and weight between two table points; clamped at the ends."""
    if len(axis) == 1:
        return 0, 0, 0.0
    index = min(max(bisect.bisect_right(axis, value) - 1, 0), len(axis) - 2)
    weight = (value - axis[index]) / (axis[index + 1] - axis[index])
    return index, index + 1, min(max(weight, 0.0), 1.0)


def lookup(table, templates, inputs):
    """A table's value at the given template variables."""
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


def liberty_figure(pin, templates, kind, clock, inputs):
    """The worst of rise and fall for one kind of arc: a check, or the late or early clock-to-output."""
    found = []
    for timing in (group for group in pin[3] if group[0] == "timing"):
        attributes = timing[2]
        if attributes.get("related_pin") != clock:
            continue
        timing_type = attributes.get("timing_type")
        early = "sdf_cond" in attributes
        tables = {group[0]: group for group in timing[3]}
        if kind == "setup" and timing_type in LATE_CHECKS or kind == "hold" and timing_type in EARLY_CHECKS:
            found += [lookup(tables[name], templates, inputs) for name in ("rise_constraint", "fall_constraint")
                      if name in tables]
        elif timing_type == "rising_edge" and (kind == "late" and not early or kind == "early" and early):
            found += [lookup(tables[name], templates, inputs) for name in ("cell_rise", "cell_fall") if name in tables]
    if not found:
        return None
    return min(found) if kind == "early" else max(found)


# Block timing
def read_paths(path):
    """{(port, side): check} from the report of port_timing.tcl."""
    paths = {}
    lines = Path(path).read_text().split("\n")
    index = 0
    while index < len(lines):
        match = re.match(r"port (\S+) (input|output) (max|min)$", lines[index])
        index += 1
        if not match:
            continue
        body = []
        while index < len(lines) and not lines[index].startswith("port "):
            body.append(lines[index])
            index += 1
        text = "\n".join(body).strip()
        checks = json.loads(text)["checks"] if text else []
        paths[(match.group(1), match.group(3))] = (match.group(2), checks[0] if checks else None)
    return paths


def block_figure(direction, side, check):
    """The same figure as the Liberty arc, from a path of the block, in ns."""
    source = check["source_path"]
    target = check.get("target_clock_path") or []
    if direction == "input":
        through = check["data_arrival_time"] - source[0]["arrival"]
        latency = target[-1]["arrival"] if target else 0.0
        if side == "max":
            figure = through + check["margin"] - latency
        else:
            figure = latency + check["margin"] - through
        clock_slew = target[0]["slew"] if target else 0.0
        return figure * 1e9, {"related_pin_transition": clock_slew * 1e9,
                              "constrained_pin_transition": source[0]["slew"] * 1e9}
    clock_slew = source[0]["slew"]
    load = source[-1].get("capacitance", 0.0)
    return check["data_arrival_time"] * 1e9, {"input_net_transition": clock_slew * 1e9,
                                              "total_output_net_capacitance": load * 1e12}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--paths", required=True, help="report of port_timing.tcl")
    parser.add_argument("--liberty", required=True, help="the block's Liberty view at the same corner")
    parser.add_argument("--loads", required=True, help="output load in pF as PORT=LOAD, the SDC's set_load",
                        nargs="+")
    parser.add_argument("--source", required=True, help="what the figures come from, for the table's heading")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    templates, pins = liberty_pins(args.liberty)
    paths = read_paths(args.paths)
    loads = {}
    for word in args.loads:
        name, value = word.split("=")
        loads[name] = float(value)

    rows = []
    problems = []
    untimed = set()
    for label, bases in GROUPS:
        ports = sorted({port for port, _ in paths if port.split("[")[0] in bases})
        if not ports:
            problems.append(f"no paths for {label}")
            continue
        figures = {}
        for port in ports:
            direction = paths[(port, "max")][0]
            sides = {"max": ("setup", "late"), "min": ("hold", "early")}
            for side, (check_kind, arc_kind) in sides.items():
                kind = check_kind if direction == "input" else arc_kind
                check = paths[(port, side)][1]
                if check is None:
                    # A port that the block leaves unread must have no arc in the view either.
                    arcs = [group for group in pins.get(port, ("", "", {}, []))[3] if group[0] == "timing"]
                    if arcs:
                        problems.append(f"{port}: no {side} path in the block, but arcs in the Liberty view")
                    else:
                        untimed.add(port)
                    continue
                clock = check["target_clock"] if direction == "input" else check["source_clock"]
                block, inputs = block_figure(direction, side, check)
                if port not in pins:
                    problems.append(f"{port} is not in {args.liberty}")
                    continue
                if direction == "output":
                    # The table is read as a chip's timing would read it, at the pin's own capacitance
                    # and the load of the SDC.
                    own = float(pins[port][2]["capacitance"])
                    inputs["total_output_net_capacitance"] = own + loads.get(port.split("[")[0], loads.get("*"))
                model = liberty_figure(pins[port], templates, kind, clock, inputs)
                if model is None:
                    problems.append(f"{port}: no {kind} arc to {clock} in the Liberty view")
                    continue
                figures.setdefault(kind, []).append((port, model, block))
        for kind, found in figures.items():
            worst = min if kind == "early" else max
            model = worst(value for _, value, _ in found)
            block = worst(value for _, _, value in found)
            spread = max(abs(value - other) for _, value, other in found)
            rows.append((label, kind, len(found), model, block, spread))

    if problems:
        for problem in problems:
            print(f"port_timing: {problem}")
        sys.exit(f"port_timing: {len(problems)} figures missing")

    names = {"setup": "setup", "hold": "hold", "late": "clock to output, late", "early": "clock to output, early"}
    lines = [f".. Generated by scripts/port_timing.py from {args.liberty} and {args.paths}",
             f".. ({args.source})",
             "",
             ".. list-table::",
             "   :header-rows: 1",
             "",
             "   * - ports",
             "     - figure",
             "     - bits",
             "     - Liberty (ns)",
             "     - block STA (ns)",
             "     - largest difference on one bit (ns)"]
    for label, kind, count, model, block, spread in rows:
        lines += [f"   * - ``{label}``" if "," not in label else f"   * - {', '.join(f'``{name}``' for name in label.split(', '))}",
                  f"     - {names[kind]}",
                  f"     - {count}",
                  f"     - {model:.3f}",
                  f"     - {block:.3f}",
                  f"     - {spread:.3f}"]
    if untimed:
        lines += ["", f"No path and no arc: {', '.join(f'``{port}``' for port in sorted(untimed))}."]
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"port_timing: {len(rows)} rows in {args.out}, largest difference {max(row[5] for row in rows):.3f} ns")


if __name__ == "__main__":
    main()
