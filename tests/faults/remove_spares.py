#!/usr/bin/env python3
"""Writes a copy of a placed DEF without its spare cells and their tie nets."""

import re
import sys
from pathlib import Path

source, target = Path(sys.argv[1]), Path(sys.argv[2])
text = source.read_text()
head, separator, nets = text.partition("\nNETS ")
if not separator:
    sys.exit(f"remove_spares: no NETS section in {source}")
head, cells = re.subn(r"\n\s*- spare_\S+ [^;]*;", "", head)
nets, tie_nets = re.subn(r"\n\s*- spare_\S+_low\d+ [^;]*;", "", nets)
if cells == 0 or tie_nets == 0:
    sys.exit(f"remove_spares: {cells} spare cells and {tie_nets} tie nets in {source}")
head = re.sub(r"COMPONENTS (\d+) ;", lambda m: f"COMPONENTS {int(m.group(1)) - cells} ;", head)
nets = re.sub(r"^(\d+) ;", lambda m: f"{int(m.group(1)) - tie_nets} ;", nets)
target.write_text(head + separator + nets)
print(f"remove_spares: {cells} spare cells and {tie_nets} tie nets left out of {target}")
