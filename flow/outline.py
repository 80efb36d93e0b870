#!/usr/bin/env python3
"""Outline of the L from the synthesized netlist."""

import argparse
import json
import math
import re
import sys
import tomllib
from pathlib import Path

SCAN_TWINS = {
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
}


LARGE = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
SMALL = "RM_IHPSG13_1P_512x32_c2_bm_bist"


def snap_up(value, step):
    return round(math.ceil(round(value / step, 6)) * step, 3)


def snap_down(value, step):
    return round(math.floor(round(value / step, 6)) * step, 3)


def liberty_areas(path):
    areas = {}
    cell = None
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
        if match:
            cell = match.group(1)
            continue
        match = re.match(r"\s*area\s*:\s*([0-9.eE+-]+)", line)
        if match and cell and cell not in areas:
            areas[cell] = float(match.group(1))
    return areas


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def netlist_masters(path, known):
    counts = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] in known:
            counts[words[0]] = counts.get(words[0], 0) + 1
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--macro-lef", nargs="+", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    settings = tomllib.loads(Path(args.settings).read_text())
    areas = liberty_areas(args.liberty)
    sizes = lef_sizes(args.macro_lef)
    counts = netlist_masters(args.netlist, set(areas) | set(sizes))
    if not counts:
        sys.exit(f"outline: no cells found in {args.netlist}")

    # Areas
    macro_area = 0.0
    cell_area = 0.0
    scan_area = 0.0
    flops = 0
    for master, count in counts.items():
        if master in sizes:
            width, height = sizes[master]
            macro_area += count * width * height
            continue
        cell_area += count * areas[master]
        if master in SCAN_TWINS:
            flops += count
            scan_area += count * (areas[SCAN_TWINS[master]] - areas[master])
    if macro_area == 0.0:
        sys.exit("outline: the netlist holds no macro of the given LEF files")

    # Outline
    # The L is 3/4 of a W x H rectangle, W = aspect * H.
    target = (cell_area + scan_area + macro_area) / settings["utilization"]
    aspect = settings["aspect"]
    height = math.sqrt(target / (aspect * 0.75))
    step = settings["grid"]["height_step"]
    steps = max(1, round(height / step))
    height = steps * step

    # The outline is fixed at RTL freeze and never grows
    frozen = settings.get("frozen_height_um")
    if frozen is not None:
        height = frozen
    width = aspect * height
    l_area = 0.75 * width * height
    utilization = (cell_area + scan_area + macro_area) / l_area
    if frozen is not None and utilization > settings["check"]["utilization_max"]:
        sys.exit(f"outline: {utilization:.1%} of the frozen L is over the limit")

    # Macro origins
    macros = settings["macros"]
    site = settings["grid"]["site_width"]
    row = settings["grid"]["row_height"]
    halo = macros["halo"]
    large = sizes[LARGE]
    small = sizes[SMALL]
    margin_x = settings["grid"]["core_margin_x"]
    margin_y = settings["grid"]["core_margin_y"]
    edge_x = snap_up(margin_x + halo, site)
    edge_y = snap_up(margin_y + halo, row)
    strip0_y = snap_down(height - margin_y - halo - large[1], row)
    strip1_y = snap_down(strip0_y - macros["strip_channel"] - large[1], row)
    bank1_x = snap_up(edge_x + small[0] + 2 * halo, site)
    strip3_x = snap_down(width - margin_x - halo - large[0], site)
    strip2_x = snap_down(strip3_x - 2 * halo - large[0], site)
    placements = {
        "strip0": (LARGE, edge_x, strip0_y, "R0"),
        "strip1": (LARGE, edge_x, strip1_y, "MX"),
        "strip2": (LARGE, strip2_x, edge_y, "MX"),
        "strip3": (LARGE, strip3_x, edge_y, "MX"),
        "bank0": (SMALL, edge_x, edge_y, "MX"),
        "bank1": (SMALL, bank1_x, edge_y, "MX"),
    }

    # Room between the memories
    stream_gap = strip2_x - halo - (bank1_x + small[0] + halo)
    west_gap = strip1_y - halo - (edge_y + small[1] + halo)
    if stream_gap < macros["least_stream_gap"]:
        sys.exit(f"outline: only {stream_gap:.0f} um between the soft-symbol buffer and frame buffer 1")
    if west_gap < macros["least_west_gap"]:
        sys.exit(f"outline: only {west_gap:.0f} um of west edge below frame buffer 0")
    for name, (master, x, y, _) in placements.items():
        right = x + sizes[master][0] + halo
        top = y + sizes[master][1] + halo
        if x < margin_x + halo or y < margin_y + halo or right > width - margin_x or top > height - margin_y:
            sys.exit(f"outline: {name} and its halo leave the die")
        if right > width / 2 - margin_x and top > height / 2 - margin_y:
            sys.exit(f"outline: {name} and its halo reach into the notch")

    figures = {
        "cell_area_um2": round(cell_area, 1),
        "scan_area_um2": round(scan_area, 1),
        "flops": flops,
        "macro_area_um2": round(macro_area, 1),
        "width_um": round(width, 3),
        "height_um": round(height, 3),
        "notch_x_um": round(width / 2, 3),
        "notch_y_um": round(height / 2, 3),
        "l_area_um2": round(l_area, 1),
        "utilization": round(utilization, 4),
        "core_margin_x_um": margin_x,
        "core_margin_y_um": margin_y,
        "halo_um": macros["halo"],
        "strip_channel_um": macros["strip_channel"],
        "region_depth_um": macros["region_depth"],
        "stream_gap_um": round(stream_gap, 2),
        "west_gap_um": round(west_gap, 2),
        "macros": {name: {"master": master, "x": x, "y": y, "orientation": orientation,
                          "width": sizes[master][0], "height": sizes[master][1]}
                   for name, (master, x, y, orientation) in placements.items()},
    }
    Path(args.json).write_text(json.dumps(figures, indent=2) + "\n")

    lines = [
        "# Outline from the synthesized area",
        f"set die_width {figures['width_um']}",
        f"set die_height {figures['height_um']}",
        f"set notch_x {figures['notch_x_um']}",
        f"set notch_y {figures['notch_y_um']}",
        f"set core_margin_x {margin_x}",
        f"set core_margin_y {margin_y}",
        f"set macro_halo {macros['halo']}",
        f"set strip_channel {macros['strip_channel']}",
        f"set region_depth {macros['region_depth']}",
        "",
        "# Macro origins: master, x, y, orientation",
    ]
    for name, (master, x, y, orientation) in placements.items():
        lines.append(f"set macro_origin({name}) {{{master} {x:.3f} {y:.3f} {orientation}}}")
    scan = settings["scan"]
    lines += [
        "",
        "# Scan chains",
        "set chain_domains {" + " ".join(scan["chain_domains"]) + "}",
        "set synchronizer_patterns {" + " ".join(scan["synchronizer_patterns"]) + "}",
        f"set band_height {scan['band_height']}",
        "",
    ]
    Path(args.tcl).write_text("\n".join(lines))
    print(f"outline: cells {cell_area:.0f} + scan {scan_area:.0f} + macros {macro_area:.0f} um2, "
          f"W x H = {width:.2f} x {height:.2f} um, utilization {100 * utilization:.1f}% over the L")


if __name__ == "__main__":
    main()
