"""A bad GDS for the read-back self-test: the top cell renamed, or a shape drawn in the notch.

Run as: klayout -zz -r tests/cases/bad_gds.py -rd edit=EDIT -rd good=GDS -rd bad=GDS
"""

import sys

import pya

layout = pya.Layout()
layout.read(good)
top = layout.top_cell()
if edit == "gds_renamed_top":
    top.name = "tdmr_block"
elif edit == "gds_notch_shape":
    # A Metal3 box of 1 um just inside the notch's inner corner
    metal3 = layout.layer(30, 0)
    micron = round(1 / layout.dbu)
    top.shapes(metal3).insert(pya.Box(1573 * micron, 787 * micron, 1574 * micron, 788 * micron))
else:
    print(f"bad_gds: unknown edit {edit}")
    sys.exit(1)
layout.write(bad)
