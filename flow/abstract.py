#!/usr/bin/env python3
"""Cuts the notch out of a rectangular LEF abstract and gives it the L as its outline."""

import argparse
import json
import re


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="abstract over the whole bounding box")
    parser.add_argument("--outline", required=True, help="outline.json of the floorplan")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    outline = json.loads(open(args.outline).read())
    width = outline["width_um"]
    height = outline["height_um"]
    notch_x = outline["notch_x_um"]
    notch_y = outline["notch_y_um"]
    # The L as two rectangles: the full-width foot and the west leg above it
    pieces = [(0.0, 0.0, width, notch_y), (0.0, notch_y, notch_x, height)]
    polygon = [(0.0, 0.0), (width, 0.0), (width, notch_y), (notch_x, notch_y), (notch_x, height), (0.0, height)]

    lines = open(args.lef).read().splitlines()
    out = []
    in_obs = False
    for line in lines:
        stripped = line.strip()
        if stripped == "OBS":
            in_obs = True
            out.append(line)
            points = " ".join(f"{x:.3f} {y:.3f}" for x, y in polygon)
            out.append(f"    LAYER OVERLAP ;")
            out.append(f"      POLYGON {points} ;")
            continue
        if in_obs and stripped == "END":
            in_obs = False
        if in_obs:
            match = re.match(r"(\s*)RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", line)
            if match:
                indent = match.group(1)
                x0, y0, x1, y1 = (float(value) for value in match.groups()[1:])
                for px0, py0, px1, py1 in pieces:
                    cx0, cy0, cx1, cy1 = max(x0, px0), max(y0, py0), min(x1, px1), min(y1, py1)
                    if cx0 < cx1 and cy0 < cy1:
                        out.append(f"{indent}RECT {cx0:.3f} {cy0:.3f} {cx1:.3f} {cy1:.3f} ;")
                continue
        out.append(line)
    open(args.out, "w").write("\n".join(out) + "\n")


if __name__ == "__main__":
    main()
