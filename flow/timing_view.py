#!/usr/bin/env python3
"""Writes a Liberty view of the block whose port arcs are the block's own timing."""

import argparse
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

CHECKS = {"setup": "setup_rising", "hold": "hold_rising", "recovery": "recovery_rising", "removal": "removal_rising"}
# Kinds whose view value must not be below the block's; the others must not be above it
UPPER = {"setup", "hold", "recovery", "removal", "late", "insertion_late", "period"}
CLOCKS = ("clk", "adc_clk", "hclk")
TAGS = ("grid", "clock_half", "data_half", "centre", "random", "sdc")
# The tables are read linearly between their points. Where the block's timing
# has one kink in a cell, the gap peaks at the kink at no more than twice its
# value halfway, so the margin of a port group is twice the largest gap
# halfway along the clock slew plus twice the largest halfway along the data
# slew or load, or twice the largest at a cell's centre, whichever is more, and
# no less than the largest gap at the constraints' own drivers. A floor of
# 1 ps covers what the halfway points cannot resolve. The random points are
# left to the check.
KINK_FACTOR = 2.0
MARGIN_FLOOR = 0.001


def fail(message):
    sys.exit(f"timing_view: {message}")


def axis_value(word):
    """A point's coordinate; the load of the point "sdc" is the constraints' own."""
    return None if word == "sdc" else round(float(word), 6)


def read_arcs(paths):
    """Arcs of the block: {(port, clock, kind): {edge: {(tag, x, y): (value, slew)}}}."""
    arcs = defaultdict(lambda: defaultdict(dict))
    for path in paths:
        for number, line in enumerate(Path(path).read_text().splitlines(), 1):
            words = line.split()
            try:
                tag, port, clock, kind, edge = words[:5]
                if tag not in TAGS or edge not in ("rise", "fall"):
                    raise ValueError
                x = axis_value(words[5])
                if kind in CHECKS and len(words) == 8:
                    arcs[(port, clock, kind)][edge][(tag, x, axis_value(words[6]))] = (float(words[7]), None)
                elif kind in ("late", "early") and len(words) == 9:
                    arcs[(port, clock, kind)][edge][(tag, x, axis_value(words[6]))] = (float(words[7]), float(words[8]))
                elif kind == "insertion" and len(words) == 8:
                    arcs[(port, clock, "insertion_late")][edge][(tag, x, None)] = (float(words[6]), None)
                    arcs[(port, clock, "insertion_early")][edge][(tag, x, None)] = (float(words[7]), None)
                elif kind == "period" and len(words) == 7:
                    arcs[(port, clock, "period")][edge][(tag, x, None)] = (float(words[6]), None)
                else:
                    raise ValueError
            except (ValueError, IndexError):
                fail(f"{path}:{number}: line not understood: {line!r}")
    if not arcs:
        fail(f"no arcs in {', '.join(paths)}")
    return arcs


def interpolate(axis, value):
    if len(axis) == 1:
        return 0, 0, 0.0
    index = min(max(sum(1 for point in axis if point <= value) - 1, 0), len(axis) - 2)
    weight = (value - axis[index]) / (axis[index + 1] - axis[index])
    return index, index + 1, weight


def table_value(table, rows, columns, x, y):
    """Bilinear lookup, as a timer reads a Liberty table."""
    row_low, row_high, row_weight = interpolate(rows, x)
    if not columns:
        return table[row_low][0] * (1 - row_weight) + table[row_high][0] * row_weight
    column_low, column_high, column_weight = interpolate(columns, y)
    low = table[row_low][column_low] * (1 - column_weight) + table[row_low][column_high] * column_weight
    high = table[row_high][column_low] * (1 - column_weight) + table[row_high][column_high] * column_weight
    return low * (1 - row_weight) + high * row_weight


def group_of(port):
    return port.split("[")[0]


def round_safe(value, kind):
    """Rounded to 0.01 ps in the direction that never flatters the block."""
    scaled = value * 1e5
    return (math.ceil(scaled - 1e-6) if kind in UPPER else math.floor(scaled + 1e-6)) / 1e5


class Tables:
    """Grid tables of every arc, with the margin that the points between them ask for."""

    def __init__(self, arcs, clock_slews, data_slews, loads):
        self.arcs = arcs
        self.clock_slews = clock_slews
        self.data_slews = data_slews
        self.loads = loads
        self.grid = {}
        for key, edges in arcs.items():
            port, clock, kind = key
            columns = self.columns(kind)
            for edge, points in edges.items():
                table = []
                for x in clock_slews:
                    row = []
                    for y in columns or [None]:
                        point = ("grid", round(x, 6), round(y, 6) if y is not None else None)
                        if point not in points:
                            fail(f"{port} {clock} {kind} {edge}: no value at the table point {point[1:]}")
                        row.append(points[point])
                    table.append(row)
                self.grid[(key, edge)] = table
        self.margins = self.find_margins()

    def columns(self, kind):
        if kind in CHECKS:
            return self.data_slews
        if kind in ("late", "early"):
            return self.loads
        return []

    def gaps(self, key, edge):
        """How far the plain grid table flatters the block, by kind of point off the grid."""
        _, _, kind = key
        table = [[cell[0] for cell in row] for row in self.grid[(key, edge)]]
        worst = defaultdict(float)
        for (tag, x, y), values in self.arcs[key][edge].items():
            if tag in ("grid", "random"):
                continue
            view = table_value(table, self.clock_slews, self.columns(kind), x, y)
            block = values[0]
            group = tag
            worst[group] = max(worst[group], block - view if kind in UPPER else view - block)
        return worst

    def find_margins(self):
        """One margin a port group, arc kind and clock, from the measured gaps."""
        along = defaultdict(lambda: defaultdict(float))
        for key, edges in self.arcs.items():
            port, clock, kind = key
            group = along[(group_of(port), clock, kind)]
            for edge in edges:
                for tag, gap in self.gaps(key, edge).items():
                    group[tag] = max(group[tag], gap)
        margins = {}
        for key, group in along.items():
            margin = max(KINK_FACTOR * (group["clock_half"] + group["data_half"]), KINK_FACTOR * group["centre"],
                         group["sdc"], MARGIN_FLOOR)
            margins[key] = math.ceil(margin * 1e4) / 1e4
        return margins

    def values(self, key, edge, index=0):
        port, clock, kind = key
        margin = self.margins[(group_of(port), clock, kind)] if index == 0 else 0.0
        sign = 1 if kind in UPPER else -1
        result = []
        for row in self.grid[(key, edge)]:
            if index == 0:
                result.append([round_safe(cell[0] + sign * margin, kind) for cell in row])
            else:
                result.append([round(cell[1], 5) for cell in row])
        return result


def fmt_axis(value):
    """An axis value as characterize.tcl prints it."""
    return f"{value:g}"


def values_text(table, indent):
    rows = ['"' + ",".join(f"{value:.5f}" for value in row) + '"' for row in table]
    separator = ", \\\n" + indent + "       "
    return f"{indent}values({separator.join(rows)});"


def arc_text(tables, port, clock, kind, indent):
    """One timing group of a pin."""
    key = (port, clock, kind)
    edges = tables.arcs[key]
    inner = indent + "  "
    lines = [f"{indent}timing() {{", f'{inner}related_pin : "{clock}";']
    if kind in CHECKS:
        lines.append(f"{inner}timing_type : {CHECKS[kind]};")
        for edge in ("rise", "fall"):
            if edge in edges:
                lines += [f"{inner}{edge}_constraint(tdmr_check) {{",
                          values_text(tables.values(key, edge), inner + "  "), f"{inner}}}"]
    else:
        lines.append(f"{inner}timing_type : rising_edge;")
        if kind == "early":
            lines.append(f'{inner}sdf_cond : "1\'b1";')
        for edge in ("rise", "fall"):
            if edge in edges:
                lines += [f"{inner}cell_{edge}(tdmr_delay) {{", values_text(tables.values(key, edge), inner + "  "),
                          f"{inner}}}", f"{inner}{edge}_transition(tdmr_delay) {{",
                          values_text(tables.values(key, edge, 1), inner + "  "), f"{inner}}}"]
    lines.append(f"{indent}}}")
    return lines


def clock_text(tables, clock, indent):
    """Period and insertion delay groups of a clock pin."""
    inner = indent + "  "
    lines = []
    key = (clock, clock, "period")
    if key in tables.arcs:
        period = max(value for (tag, _, _), (value, _) in tables.arcs[key]["rise"].items())
        period = round_safe(period, "period")
        lines += [f"{indent}timing() {{", f'{inner}related_pin : "{clock}";', f"{inner}timing_type : minimum_period;"]
        for edge in ("rise", "fall"):
            lines += [f"{inner}{edge}_constraint(scalar) {{", f'{inner}  values("{period:.5f}");', f"{inner}}}"]
        lines.append(f"{indent}}}")
    for kind, timing_type in (("insertion_late", "max_clock_tree_path"), ("insertion_early", "min_clock_tree_path")):
        key = (clock, clock, kind)
        if key not in tables.arcs:
            continue
        lines += [f"{indent}timing() {{", f"{inner}timing_sense : positive_unate;", f"{inner}timing_type : {timing_type};"]
        for edge in ("rise", "fall"):
            table = tables.values(key, edge)
            lines += [f"{inner}cell_{edge}(tdmr_clock) {{",
                      values_text([[row[0] for row in table]], inner + "  "), f"{inner}}}"]
        lines.append(f"{indent}}}")
    return lines


def split_groups(lines, start, end):
    """Indices of the top-level groups between start and end: (first, last) line of each."""
    groups = []
    depth = 0
    first = None
    for index in range(start, end):
        line = lines[index]
        if depth == 0 and line.strip().endswith("{"):
            first = index
        depth += line.count("{") - line.count("}")
        if depth == 0 and first is not None:
            groups.append((first, index))
            first = None
    return groups


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--skeleton", required=True, help="the layout tool's view: pins, capacitance, limits, pulse width")
    parser.add_argument("--arcs", required=True, nargs="+", help="reports of flow/characterize.tcl")
    parser.add_argument("--clock-slews", required=True, type=float, nargs="+")
    parser.add_argument("--data-slews", required=True, type=float, nargs="+")
    parser.add_argument("--loads", required=True, type=float, nargs="+")
    parser.add_argument("--library", required=True)
    parser.add_argument("--configuration", required=True, help="the configuration's line for the header")
    parser.add_argument("--margins", required=True, help="table of the margins added")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    arcs = read_arcs(args.arcs)
    tables = Tables(arcs, args.clock_slews, args.data_slews, args.loads)
    by_port = defaultdict(list)
    for port, clock, kind in arcs:
        if port not in CLOCKS:
            by_port[port].append((clock, kind))

    lines = Path(args.skeleton).read_text().splitlines()
    header = next((index for index, line in enumerate(lines) if line.startswith("library (")), None)
    if header is None:
        fail(f"{args.skeleton} has no library group")
    lines[header] = f"library ({args.library}) {{"
    template = max(index for index, line in enumerate(lines) if line.strip().startswith("lu_table_template("))
    template_end = split_groups(lines, template, len(lines))[0][1]
    axis = lambda values: ",".join(fmt_axis(value) for value in values)
    templates = [
        "  lu_table_template(tdmr_check) {", "    variable_1 : related_pin_transition;",
        "    variable_2 : constrained_pin_transition;", f'    index_1("{axis(args.clock_slews)}");',
        f'    index_2("{axis(args.data_slews)}");', "  }",
        "  lu_table_template(tdmr_delay) {", "    variable_1 : input_net_transition;",
        "    variable_2 : total_output_net_capacitance;", f'    index_1("{axis(args.clock_slews)}");',
        f'    index_2("{axis(args.loads)}");', "  }",
        "  lu_table_template(tdmr_clock) {", "    variable_1 : input_net_transition;",
        f'    index_1("{axis(args.clock_slews)}");', "  }"]
    lines[template_end + 1:template_end + 1] = templates

    output = []
    index = 0
    seen = set()
    while index < len(lines):
        line = lines[index]
        match = re.match(r'^(\s*)pin\("([^"]+)"\) \{$', line)
        if not match:
            output.append(line)
            index += 1
            continue
        indent, port = match.groups()
        close = next(position for position in range(index + 1, len(lines))
                     if lines[position] == f"{indent}}}")
        inner = indent + "  "
        body = [lines[position] for position in range(index + 1, close)]
        direction = next((word.split(":")[1].strip(" ;") for word in body if word.strip().startswith("direction")), "")
        output.append(line)
        kept_groups = []
        for first, last in split_groups(lines, index + 1, close):
            block = lines[first:last + 1]
            if port in CLOCKS and any("min_pulse_width" in text for text in block):
                kept_groups.append((first, last))
        skip = set()
        for first, last in split_groups(lines, index + 1, close):
            skip.update(range(first, last + 1))
        for position in range(index + 1, close):
            text = lines[position]
            if position in skip:
                continue
            stripped = text.strip()
            if direction == "output" and re.match(r"(rise_|fall_)?capacitance(_range)?\b", stripped):
                if stripped.startswith("capacitance :"):
                    output.append(f"{inner}capacitance : 0;")
                continue
            if stripped.startswith("max_transition :"):
                limit = float(stripped.split(":")[1].strip(" ;"))
                if direction == "input":
                    reach = max(args.clock_slews) if port in CLOCKS else max(args.data_slews)
                    limit = min(limit, reach)
                output.append(f"{inner}max_transition : {limit:.5f};")
                continue
            if stripped.startswith("max_capacitance :"):
                limit = min(float(stripped.split(":")[1].strip(" ;")), max(args.loads))
                output.append(f"{inner}max_capacitance : {limit:.5f};")
                continue
            output.append(text)
        for first, last in kept_groups:
            output += lines[first:last + 1]
        if port in CLOCKS:
            output += clock_text(tables, port, inner)
        for clock, kind in sorted(by_port.get(port, [])):
            output += arc_text(tables, port, clock, kind, inner)
        output.append(lines[close])
        seen.add(port)
        index = close + 1

    missing = sorted(set(by_port) - seen)
    if missing:
        fail(f"ports with arcs but no pin in {args.skeleton}: {', '.join(missing)}")
    comment = [f"/* {args.configuration} */",
               "/* Port arcs, clock insertion and period: the block's own timing under its sign-off",
               "   constraints, extraction, derates and uncertainty (flow/characterize.tcl), written by",
               "   flow/timing_view.py. Pins, capacitance, limits and pulse width from the layout tool's view. */"]
    output[header + 1:header + 1] = comment
    Path(args.out).write_text("\n".join(output) + "\n")

    rows = [f"{group} {clock} {kind} {margin:.4f}" for (group, clock, kind), margin in sorted(tables.margins.items())]
    Path(args.margins).write_text("# port group, clock, arc, margin added to the table (ns): twice the largest gap halfway\n"
                                  "# along the clock slew plus twice the largest halfway along the other axis, or twice the\n"
                                  "# largest at a cell's centre, and no less than the largest at the constraints' drivers or 1 ps\n"
                                  + "\n".join(rows) + "\n")
    largest = max(tables.margins.values())
    print(f"timing_view: {len(arcs)} arcs on {len(seen)} pins in {args.out}, largest margin {largest:.4f} ns")


if __name__ == "__main__":
    main()
