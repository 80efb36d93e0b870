#!/usr/bin/env python3
"""Writes the design file of the ECO: design.json with the RTL taken from the patched copy."""

import argparse
import json
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--rtl", required=True, help="folder of the patched RTL copy")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    files = []
    for name in design["files"]:
        if not name.startswith("rtl/"):
            raise SystemExit(f"eco_design: {name} is not under rtl/")
        patched = Path(args.rtl) / name[len("rtl/"):]
        if not patched.is_file():
            raise SystemExit(f"eco_design: no patched copy of {name} at {patched}")
        files.append(str(patched))
    design["files"] = files
    Path(args.out).write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
