#!/usr/bin/env python3
"""Deliberate test bug: ties the reset pins of the ECO's first phasor leaf high in its netlist."""

import sys
from pathlib import Path

path = Path(sys.argv[1])
text = path.read_text()
cut = text.replace(".RESET_B(eco_phasor_reset0)", ".RESET_B(1'b1)")
if cut == text:
    sys.exit(f"phasor_reset_cut: no reset pin on eco_phasor_reset0 in {path}")
path.write_text(cut)
