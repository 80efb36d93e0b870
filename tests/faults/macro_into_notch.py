#!/usr/bin/env python3
"""Moves strip 3 of frame buffer 1 from the south edge into the notch of a placed DEF."""

import re
import sys
from pathlib import Path

path = Path(sys.argv[1])
text = path.read_text()
pattern = r"(- u_back_end\.u_deinterleaver\.u_strip3\.u_sram\.u_macro \S+ \+ FIXED \( )\d+ \d+( \))"
moved, count = re.subn(pattern, r"\g<1>2346240 1000000\g<2>", text)
if count != 1:
    sys.exit(f"macro_into_notch: strip 3 found {count} times in {path}")
path.write_text(moved)
print(f"macro_into_notch: strip 3 moved to (2346.24, 1000.00) um in {path}")
