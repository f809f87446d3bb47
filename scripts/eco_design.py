#!/usr/bin/env python3
# ============================================================================
# eco_design.py : design description of the patched copy
# ============================================================================
"""Rewrites the design description in the patched copy so that its RTL and
bench files are the copy's. Every other entry (data, clocks, resets, bench
runs, specification) stays as release 1.0 has it, or as the patches set it,
unless --runs gives the bench runs."""

import argparse
import json
import pathlib
import sys

parser = argparse.ArgumentParser()
parser.add_argument("copy", type=pathlib.Path)
parser.add_argument("--runs", nargs="+", help="bench runs that replace the list, such as +test=errors")
arguments = parser.parse_args()
copy = arguments.copy
description = copy / "design.json"
design = json.loads(description.read_text())


def moved(path):
    target = copy / path
    if not target.is_file():
        sys.exit(f"FAIL eco design: {target} is missing from the patched copy")
    return str(target)


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]

# A file that the patches add joins the list.
for path in sorted(copy.glob("rtl/*.v")):
    if str(path) not in design["files"]:
        design["files"].append(str(path))

if arguments.runs:
    design["bench"]["plusargs"] = arguments.runs

description.write_text(json.dumps(design, indent=2) + "\n")
print(f"eco design: {len(design['files'])} RTL and {len(design['bench']['files'])} bench files in {copy}")
