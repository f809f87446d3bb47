#!/usr/bin/env python3
# ============================================================================
# mirror_outline.py : DEF copy with its die outline mirrored left to right
# ============================================================================
"""Moves the notch of the L from the upper right to the upper left quarter,
which the outline check must refuse. Only the DIEAREA statement changes."""

import pathlib
import re
import sys

source, copy = (pathlib.Path(argument) for argument in sys.argv[1:3])
text = source.read_text()
match = re.search(r"^DIEAREA.*;", text, re.MULTILINE)
if not match:
    sys.exit(f"mirror_outline: no DIEAREA in {source}")
points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", match.group(0))]
right = max(x for x, _ in points)
mirrored = " ".join(f"( {right - x} {y} )" for x, y in points)
copy.parent.mkdir(parents=True, exist_ok=True)
copy.write_text(text[:match.start()] + f"DIEAREA {mirrored} ;" + text[match.end():])
print(f"{copy}: DIEAREA {mirrored}")
