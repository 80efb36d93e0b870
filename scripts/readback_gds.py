"""The block's GDS read back: top cell, bounding box and L outline against the DEF and the floorplan.

Run as: klayout -zz -r scripts/readback_gds.py -rd gds=GDS -rd design=DEF -rd outline=outline.json
"""

import json
import re
import sys
import traceback

import pya

TOP = "tdmr"
# prBoundary of the kit, where the DEF's DIEAREA is streamed
BOUNDARY = (189, 4)


def die_area(path):
    """DIEAREA points of a DEF in database units, and the units."""
    units = None
    with open(path) as lines:
        for line in lines:
            match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", line)
            if match:
                units = int(match.group(1))
            if line.lstrip().startswith("DIEAREA"):
                points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                if units is None or len(points) < 2:
                    raise ValueError(f"{path}: DIEAREA or UNITS not read")
                return points, units
            if line.lstrip().startswith("COMPONENTS"):
                break
    raise ValueError(f"{path}: no DIEAREA before COMPONENTS")


def check():
    problems = []
    layout = pya.Layout()
    layout.read(gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [TOP]:
        return [f"top cells are {tops}, not only {TOP}"]
    top = layout.top_cell()
    dbu = layout.dbu

    points, units = die_area(design)
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        points = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
    scale = 1.0 / (units * dbu)
    die = pya.Polygon([pya.Point(round(x * scale), round(y * scale)) for x, y in points])

    # Bounding box
    if top.bbox() != die.bbox():
        problems.append(f"bounding box {top.bbox()} differs from the DEF's {die.bbox()}")

    # Outline on the boundary layer
    layer = layout.find_layer(*BOUNDARY)
    shapes = [] if layer is None else [shape.polygon for shape in top.shapes(layer).each() if shape.polygon]
    if len(shapes) != 1:
        problems.append(f"{len(shapes)} outline shapes on {BOUNDARY[0]}/{BOUNDARY[1]}, not one")
    elif pya.Region(shapes[0]) ^ pya.Region(die):
        problems.append(f"outline {shapes[0]} differs from the DEF's DIEAREA {die}")

    with open(outline) as source:
        plan = json.load(source)
    micron = 1.0 / dbu
    width, height = round(plan["width_um"] * micron), round(plan["height_um"] * micron)
    notch_x, notch_y = round(plan["notch_x_um"] * micron), round(plan["notch_y_um"] * micron)
    l_shape = pya.Polygon([pya.Point(0, 0), pya.Point(width, 0), pya.Point(width, notch_y),
                           pya.Point(notch_x, notch_y), pya.Point(notch_x, height), pya.Point(0, height)])
    if pya.Region(die) ^ pya.Region(l_shape):
        problems.append(f"the DEF's DIEAREA {die} is not the floorplan's L {l_shape}")

    # Nothing drawn in the notch, boundary excepted
    notch = pya.Box(notch_x, notch_y, width, height)
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) == BOUNDARY:
            continue
        found = top.begin_shapes_rec_overlapping(index, notch)
        if not found.at_end():
            problems.append(f"layer {info.layer}/{info.datatype} has shapes in the notch, such as "
                            f"{found.shape().bbox().transformed(found.trans())}")
    return problems


try:
    problems = check()
except Exception:
    traceback.print_exc()
    print("readback_gds: FAIL the GDS or DEF could not be read")
    sys.exit(1)
for problem in problems:
    print(f"readback_gds: FAIL {problem}")
if problems:
    sys.exit(1)
print(f"readback_gds: {gds} has the top cell {TOP}, the DEF's bounding box and the floorplan's L, and an empty notch")
