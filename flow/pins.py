#!/usr/bin/env python3
"""Pin positions by interface, written as place_pin commands."""

import argparse
import json
import re
import sys
import tomllib
from pathlib import Path


def top_ports(netlist, top):
    """Port bits of the top module, in declaration order."""
    text = Path(netlist).read_text()
    start = re.search(rf"^\s*module\s+{top}\b", text, re.M)
    if not start:
        sys.exit(f"pins: module {top} not found in {netlist}")
    body = text[start.end():text.index("endmodule", start.end())]
    bits = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[(\d+):(\d+)\]\s*)?([^;]+);", body, re.M):
        names = [name.strip().lstrip("\\") for name in match.group(5).split(",")]
        for name in names:
            if match.group(2):
                high, low = int(match.group(3)), int(match.group(4))
                step = 1 if high >= low else -1
                bits[name] = [f"{name}[{index}]" for index in range(low, high + step, step)]
            else:
                bits[name] = [name]
    if not bits:
        sys.exit(f"pins: no ports found in module {top}")
    return bits


def snap(value, step):
    return round(round(value / step) * step, 3)


def row_of_pins(names, start, pitch, track):
    """Evenly spaced positions on the routing tracks."""
    pitch = max(track, snap(pitch, track))
    start = snap(start, track)
    return [(name, round(start + index * pitch, 3)) for index, name in enumerate(names)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="tdmr")
    parser.add_argument("--outline", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--tcl", required=True)
    args = parser.parse_args()

    settings = tomllib.loads(Path(args.settings).read_text())["pins"]
    outline = json.loads(Path(args.outline).read_text())
    ports = top_ports(args.netlist, args.top)
    halo = outline["halo_um"]
    macros = outline["macros"]

    # Ports by edge
    edges = {}
    for edge in ("south", "notch_horizontal", "notch_vertical", "west"):
        edges[edge] = []
        for name in settings[f"{edge}_order"]:
            if name not in ports:
                sys.exit(f"pins: {name} of {edge}_order is no port of {args.top}")
            edges[edge] += ports.pop(name)
    if ports:
        sys.exit("pins: no edge for " + " ".join(sorted(ports)))

    commands = []
    horizontal = settings["horizontal_layer"]
    vertical = settings["vertical_layer"]
    h_track = settings["horizontal_track"]
    v_track = settings["vertical_track"]
    # Pin shapes start at the edge and reach into the die by their length.
    width = settings["pin_width"]
    inset = settings["pin_length"] / 2

    # West edge, between the soft-symbol buffer and frame buffer 0
    low = macros["bank0"]["y"] + macros["bank0"]["height"] + halo
    high = macros["strip1"]["y"] - halo
    pitch = settings["west_pitch"]
    span = pitch * (len(edges["west"]) - 1)
    if span > high - low:
        sys.exit(f"pins: {len(edges['west'])} west pins need {span:.0f} um, {high - low:.0f} um are free")
    for name, y in row_of_pins(edges["west"], (low + high - span) / 2, pitch, h_track):
        commands.append((name, horizontal, inset, y, settings["pin_length"], width))

    # South edge, between the soft-symbol buffer and frame buffer 1
    low = macros["bank1"]["x"] + macros["bank1"]["width"] + halo
    high = macros["strip2"]["x"] - halo
    pitch = settings["south_pitch"]
    span = pitch * (len(edges["south"]) - 1)
    if span > high - low:
        sys.exit(f"pins: {len(edges['south'])} south pins need {span:.0f} um, {high - low:.0f} um are free")
    for name, x in row_of_pins(edges["south"], (low + high - span) / 2, pitch, v_track):
        commands.append((name, vertical, x, inset, width, settings["pin_length"]))

    # Notch inner edges, from the inner corner outwards
    corner_x = outline["notch_x_um"]
    corner_y = outline["notch_y_um"]
    pitch = settings["notch_pitch"]
    clearance = settings["corner_clearance"]
    for name, x in row_of_pins(edges["notch_horizontal"], corner_x + clearance, pitch, v_track):
        commands.append((name, vertical, x, corner_y - inset, width, settings["pin_length"]))
    for name, y in row_of_pins(edges["notch_vertical"], corner_y + clearance, pitch, h_track):
        commands.append((name, horizontal, corner_x - inset, y, settings["pin_length"], width))

    lines = ["# Pins by interface"]
    for name, layer, x, y, size_x, size_y in commands:
        lines.append(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x:.3f} {y:.3f}}} "
                     f"-pin_size {{{size_x:.3f} {size_y:.3f}}}")
    Path(args.tcl).write_text("\n".join(lines) + "\n")
    print(f"pins: {len(commands)} pins, " + ", ".join(f"{edge} {len(names)}" for edge, names in edges.items()))


if __name__ == "__main__":
    main()
