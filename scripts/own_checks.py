#!/usr/bin/env python3
"""The project's own checks after the sign-off command, as one make call."""

import shutil
import subprocess
import sys


def main():
    if shutil.which("make") is None:
        sys.exit("own_checks: missing tool: make")
    result = subprocess.run(["make", "--keep-going", "--no-print-directory", "own-checks", *sys.argv[1:]])
    if result.returncode != 0:
        sys.exit(f"own_checks: make own-checks exited with {result.returncode}")


if __name__ == "__main__":
    main()
