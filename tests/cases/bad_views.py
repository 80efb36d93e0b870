#!/usr/bin/env python3
"""Bad hand-off views for the read-back self-test, each made from a good one by one edit."""

import re
import sys
from pathlib import Path


def drop_pin(text, pin="hrdata[5]"):
    return re.sub(rf"^  PIN {re.escape(pin)}\n.*?^  END {re.escape(pin)}\n", "", text, count=1, flags=re.S | re.M)


def turn_output(text, pin="out_valid"):
    start = text.index(f'pin("{pin}")')
    at = text.index("direction : output;", start)
    return text[:at] + "direction : input;" + text[at + len("direction : output;"):]


def move_pin_inwards(text, pin="hrdata[0]"):
    # The pin's shape starts 5 um inside the west edge
    block = re.search(rf"^  PIN {re.escape(pin)}\n.*?^  END {re.escape(pin)}\n", text, flags=re.S | re.M)
    def shift(match):
        x0, y0, x1, y1 = (float(value) for value in match.groups())
        return f"RECT {x0 + 5:.3f} {y0:.3f} {x1 + 5:.3f} {y1:.3f} ;"

    moved = re.sub(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", shift, block.group(0), count=1)
    return text[:block.start()] + moved + text[block.end():]


def move_early_late(text, pin="out_valid", shift=0.3):
    # The early clock-to-output arc of the pin comes 0.3 ns later
    start = text.index(f'pin("{pin}")')
    at = text.index('sdf_cond : "1\'b1";', start)
    end = text.index("      }\n", at)
    def later(match):
        return f"{float(match.group(0)) + shift:.5f}"
    group = re.sub(r"(?<=cell_(?:rise|fall)\(tdmr_delay\) \{\n)(\s*values\()(.*?)(\);)",
                   lambda match: match.group(1) + re.sub(r"-?\d+\.\d+", later, match.group(2)) + match.group(3),
                   text[at:end], flags=re.S)
    return text[:at] + group + text[end:]


def add_unparsed_line(text):
    return text + "grid out_valid clk late rise 0.1\n"


def rename_reference(text):
    return re.sub(r"(-reference_pin \[get_pins \{)([^}]+)(/CLK\})", r"\1\2_missing\3", text, count=1)


EDITS = {
    "lef_missing_pin": drop_pin,
    "liberty_wrong_direction": turn_output,
    "abstract_pin_off_edge": move_pin_inwards,
    "sdc_unknown_pin": rename_reference,
    "view_early_arc_late": move_early_late,
    "arcs_unparsed_line": add_unparsed_line,
}

if len(sys.argv) != 4 or sys.argv[1] not in EDITS:
    sys.exit(f"usage: bad_views.py {{{','.join(EDITS)}}} GOOD BAD")
good = Path(sys.argv[2]).read_text()
bad = EDITS[sys.argv[1]](good)
if bad == good:
    sys.exit(f"bad_views: {sys.argv[1]} changed nothing in {sys.argv[2]}")
Path(sys.argv[3]).write_text(bad)
