#!/usr/bin/env python3
"""Gives the rectangular LEF abstract the L as its outline and checks its pins and obstructions."""

import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

ROUTING_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_LAYER = "TopMetal2"
EDGES = ("west", "south", "notch_horizontal", "notch_vertical")
RECT = re.compile(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;")


def read_abstract(lines):
    """Pins with their use and shapes, the obstruction shapes by layer, and where OBS starts and ends."""
    pins = {}
    obstructions = {}
    obs_start = obs_end = None
    pin = None
    layer = None
    for number, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN" and obs_start is None:
            pin = words[1]
            pins[pin] = {"use": None, "direction": None, "shapes": []}
        elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif pin and words[0] == "USE":
            pins[pin]["use"] = words[1]
        elif pin and words[0] == "DIRECTION":
            pins[pin]["direction"] = words[1]
        elif words[0] == "OBS" and pin is None:
            obs_start = number
        elif obs_start is not None and obs_end is None and words == ["END"]:
            obs_end = number
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            match = RECT.match(line)
            if not match:
                sys.exit(f"abstract: line {number + 1} not read: {line.strip()}")
            box = tuple(float(value) for value in match.groups())
            if pin:
                pins[pin]["shapes"].append((layer, box))
            elif obs_start is not None and obs_end is None:
                obstructions.setdefault(layer, []).append(box)
        elif words[0] == "POLYGON":
            sys.exit(f"abstract: line {number + 1} has a polygon, which this script does not clip")
    if obs_start is None or obs_end is None:
        sys.exit("abstract: no OBS section in the abstract")
    return pins, obstructions, obs_start, obs_end


def overlaps(box, other):
    return box[0] < other[2] and box[2] > other[0] and box[1] < other[3] and box[3] > other[1]


def clip(box, piece):
    clipped = (max(box[0], piece[0]), max(box[1], piece[1]), min(box[2], piece[2]), min(box[3], piece[3]))
    return clipped if clipped[0] < clipped[2] and clipped[1] < clipped[3] else None


def on_edge(edge, box, width, height, notch_x, notch_y):
    tolerance = 0.001
    if edge == "west":
        return abs(box[0]) < tolerance
    if edge == "south":
        return abs(box[1]) < tolerance
    if edge == "notch_horizontal":
        return abs(box[3] - notch_y) < tolerance and box[0] >= notch_x and box[2] <= width
    return abs(box[2] - notch_x) < tolerance and box[1] >= notch_y and box[3] <= height


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="abstract over the whole bounding box")
    parser.add_argument("--outline", required=True, help="outline.json of the floorplan")
    parser.add_argument("--settings", required=True, help="floorplan.toml with the pin edges")
    parser.add_argument("--out", required=True)
    parser.add_argument("--configuration", required=True, help="the configuration's line for the header")
    args = parser.parse_args()

    outline = json.loads(Path(args.outline).read_text())
    width = outline["width_um"]
    height = outline["height_um"]
    notch_x = outline["notch_x_um"]
    notch_y = outline["notch_y_um"]
    notch = (notch_x, notch_y, width, height)
    # The L as two rectangles, the full-width foot and the west leg above it
    pieces = [(0.0, 0.0, width, notch_y), (0.0, notch_y, notch_x, height)]
    polygon = [(0.0, 0.0), (width, 0.0), (width, notch_y), (notch_x, notch_y), (notch_x, height), (0.0, height)]

    lines = Path(args.lef).read_text().splitlines()
    pins, obstructions, obs_start, obs_end = read_abstract(lines)
    problems = []

    # Signal pins on their edges
    settings = tomllib.loads(Path(args.settings).read_text())["pins"]
    edge_of = {name: edge for edge in EDGES for name in settings[f"{edge}_order"]}
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        base = name.split("[")[0]
        if base not in edge_of:
            problems.append(f"pin {name} has no edge in {args.settings}")
            continue
        if not pin["shapes"]:
            problems.append(f"pin {name} has no shape")
        for layer, box in pin["shapes"]:
            if not on_edge(edge_of[base], box, width, height, notch_x, notch_y):
                problems.append(f"pin {name} on {layer} at {box} is off the {edge_of[base].replace('_', ' ')} edge")

    # Supply pins: the TopMetal2 stripes
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        if name not in pins or pins[name]["use"] != use:
            problems.append(f"no {use.lower()} pin {name}")
            continue
        layers = {layer for layer, _ in pins[name]["shapes"]}
        if layers != {SUPPLY_LAYER}:
            problems.append(f"{name} has shapes on {sorted(layers)}, not only on {SUPPLY_LAYER}")

    # Obstructions over the L
    # The raw abstract covers the bounding box on every occupied layer, and
    # only its rectangles are clipped, so Metal1 to Metal5 must start full.
    full = (0.0, 0.0, width, height)
    for layer in ROUTING_LAYERS:
        boxes = obstructions.get(layer, [])
        if not any(all(abs(a - b) < 0.001 for a, b in zip(box, full)) for box in boxes):
            problems.append(f"the raw abstract does not obstruct {layer} over the whole block")

    for name, pin in pins.items():
        for layer, box in pin["shapes"]:
            if overlaps(box, notch):
                problems.append(f"pin {name} reaches into the notch on {layer}")

    if problems:
        for problem in problems:
            print(f"abstract: {problem}")
        sys.exit(f"abstract: {len(problems)} problems in {args.lef}")

    # OBS rewritten
    # TopMetal2 carries nothing but the supply stripes, which are the pins, so
    # it gets no obstruction and the chip grid can land on them.
    out = lines[:obs_start + 1]
    out.append("    LAYER OVERLAP ;")
    out.append("      POLYGON " + " ".join(f"{x:.3f} {y:.3f}" for x, y in polygon) + " ;")
    for layer, boxes in obstructions.items():
        if layer == SUPPLY_LAYER:
            continue
        clipped = [piece for box in boxes for piece in (clip(box, part) for part in pieces) if piece]
        if not clipped:
            continue
        out.append(f"    LAYER {layer} ;")
        out.extend(f"      RECT {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;" for x0, y0, x1, y1 in clipped)
    out.extend(lines[obs_end:])
    Path(args.out).write_text(f"# {args.configuration}\n" + "\n".join(out) + "\n")
    signal = sum(1 for pin in pins.values() if pin["use"] not in ("POWER", "GROUND"))
    print(f"abstract: {args.out}, {signal} signal pins on their edges, obstructions over the L")


if __name__ == "__main__":
    main()
