#!/usr/bin/env python3
# ============================================================================
# drop_reset.py : RTL copy with one reset assignment removed
# ============================================================================
"""Copies the RTL folder and deletes one line, given by its text, from one
file of the copy. The line must stand exactly once, so that an edit of the
RTL that moves it stops the copy instead of planting nothing."""

import argparse
import pathlib
import shutil
import sys

parser = argparse.ArgumentParser()
parser.add_argument("rtl", type=pathlib.Path)
parser.add_argument("copy", type=pathlib.Path)
parser.add_argument("file")
parser.add_argument("line")
arguments = parser.parse_args()

if arguments.copy.exists():
    shutil.rmtree(arguments.copy)
shutil.copytree(arguments.rtl, arguments.copy)

target = arguments.copy / arguments.file
lines = target.read_text().splitlines(keepends=True)
matches = [number for number, text in enumerate(lines) if text.strip() == arguments.line.strip()]
if len(matches) != 1:
    sys.exit(f"drop_reset: '{arguments.line.strip()}' stands {len(matches)} times in {arguments.file}")
del lines[matches[0]]
target.write_text("".join(lines))
print(f"{arguments.file}:{matches[0] + 1}: removed '{arguments.line.strip()}'")
