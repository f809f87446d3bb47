#!/usr/bin/env python3
# ============================================================================
# saif_scope.py : keep one top instance of a SAIF file
# ============================================================================
"""The simulator writes one top instance for each top module and package,
and the timer's SAIF reader stops at the second one. This copy keeps the
header and the named top instance only."""

import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument("saif")
parser.add_argument("top")
parser.add_argument("output")
arguments = parser.parse_args()

opening = f" (INSTANCE {arguments.top}\n"
kept = 0
state = "header"
with open(arguments.saif) as source, open(arguments.output, "w") as output:
    for line in source:
        if line.startswith(" (INSTANCE "):
            state = "kept" if line == opening else "skipped"
        elif line == ")\n" and state != "header":
            state = "closed"
        if state in ("header", "kept", "closed"):
            output.write(line)
        if state == "kept":
            kept += 1
        if state == "closed":
            break

if state != "closed" or kept == 0:
    sys.exit(f"FAIL saif: no complete top instance {arguments.top} in {arguments.saif}")
print(f"saif: {kept} lines of {arguments.top} kept")
