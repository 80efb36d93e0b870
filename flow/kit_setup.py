#!/usr/bin/env python3
"""Run-time copy of the PDK views that the flow reads."""

import argparse
import os
import shutil
import sys
from pathlib import Path

MACROS = ["RM_IHPSG13_1P_1024x64_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist"]
CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m55C"]
BEHAVIOURAL_MODELS = ["RM_IHPSG13_1P_core_behavioral_bm_bist.v"]


def copy(source, target):
    if not source.is_file():
        sys.exit(f"kit_setup: missing {source}")
    target.parent.mkdir(parents=True, exist_ok=True)
    shutil.copyfile(source, target)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kit", type=Path, help="folder to create, e.g. build/kit")
    args = parser.parse_args()

    pdk = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2"
    flow_home = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    sram = pdk / "libs.ref" / "sg13g2_sram"
    platform = flow_home / "platforms" / "ihp-sg13g2"

    if args.kit.exists():
        shutil.rmtree(args.kit)

    # Memory views
    for macro in MACROS:
        copy(sram / "lef" / f"{macro}.lef", args.kit / "sram" / "lef" / f"{macro}.lef")
        copy(sram / "gds" / f"{macro}.gds", args.kit / "sram" / "gds" / f"{macro}.gds")
        copy(sram / "verilog" / f"{macro}.v", args.kit / "sram" / "verilog" / f"{macro}.v")
        for corner in CORNERS:
            name = f"{macro}_{corner}.lib"
            copy(sram / "lib" / name, args.kit / "sram" / "lib" / name)
    for model in BEHAVIOURAL_MODELS:
        copy(sram / "verilog" / model, args.kit / "sram" / "verilog" / model)

    # Platform without its memories
    # The stock platform ships macros of its own, the withdrawn 2048x64
    # among them, so every RM_* view is left behind.
    shutil.copytree(platform, args.kit / "platform",
                    ignore=shutil.ignore_patterns("RM_IHPSG13_*"))

    # Check the copy
    stray = [str(path) for path in args.kit.rglob("*") if "2048x64" in path.name]
    if stray:
        sys.exit("kit_setup: withdrawn macro in the kit: " + " ".join(stray))
    for path in (args.kit / "sram").rglob("*"):
        if path.is_file() and b"2048x64" in path.read_bytes():
            sys.exit(f"kit_setup: {path} names the withdrawn macro")

    count = sum(1 for path in args.kit.rglob("*") if path.is_file())
    print(f"kit_setup: {count} files in {args.kit}")


if __name__ == "__main__":
    main()
