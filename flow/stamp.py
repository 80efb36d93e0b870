#!/usr/bin/env python3
"""Rewrites a stamp only when the content of its inputs changes."""

import hashlib
import sys
from pathlib import Path


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: stamp.py STAMP INPUT... [-- WORDS...]")
    stamp = Path(sys.argv[1])
    words = sys.argv[2:]
    settings = []
    if "--" in words:
        settings = words[words.index("--") + 1:]
        words = words[:words.index("--")]
    lines = []
    for name in words:
        path = Path(name)
        if not path.is_file():
            sys.exit(f"stamp: missing input {name}")
        file_digest = hashlib.sha256(path.read_bytes()).hexdigest()
        lines.append(f"{file_digest}  {name}")
    for setting in settings:
        lines.append(f"setting  {setting}")
    text = "\n".join(lines) + "\n"
    if stamp.is_file() and stamp.read_text() == text:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(text)


if __name__ == "__main__":
    main()
