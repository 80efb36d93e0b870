#!/usr/bin/env python3
"""Copy of a flat netlist in which the named output ports become inner wires."""

import re
import sys
from pathlib import Path


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: netlist_without_ports.py IN.v OUT.v PORT...")
    text = Path(sys.argv[1]).read_text()
    for port in sys.argv[3:]:
        declaration = re.compile(rf"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?){re.escape(port)}\s*;", re.M)
        text, count = declaration.subn(rf"\1wire\2{port};", text)
        if count != 1:
            sys.exit(f"netlist_without_ports: output {port} not found in {sys.argv[1]}")
        header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
        names = [name.strip() for name in header.group(1).split(",")]
        kept = ", ".join(name for name in names if name != port)
        text = text[:header.start(1)] + kept + text[header.end(1):]
    Path(sys.argv[2]).write_text(text)


if __name__ == "__main__":
    main()
