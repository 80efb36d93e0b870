#!/usr/bin/env python3
"""Prints the sources of an RTL file list, one a line, relative to the project."""

import sys
from pathlib import Path


def main():
    listing = Path(sys.argv[1])
    if not listing.is_file():
        sys.exit(f"file_list: missing {listing}")
    for line in listing.read_text().splitlines():
        line = line.strip()
        if not line or line.startswith(("#", "//")):
            continue
        path = Path(line) if Path(line).is_file() else listing.parent / line
        if not path.is_file():
            sys.exit(f"file_list: {listing} names {line}, which does not exist")
        print(path)


if __name__ == "__main__":
    main()
