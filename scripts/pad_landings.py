#!/usr/bin/env python3
# ============================================================================
# pad_landings.py : supply landings of the Pad straps on the M9 pins
# ============================================================================
"""Prints the [power] sources of the sign-off configuration for a routed DEF.

The NPU's Pad-layer straps run east to west over the block, 10 um wide, VDD
centred at y = 12.5 + 50j um and VSS at y = 37.5 + 50j um. Each lands through
a V9 array on every M9 strap of its own net that it crosses. A landing is fed
at five points along the strap's centre line, 2 um apart, which spans the V9
array and no more of the strap.

usage: pad_landings.py ROUTED.def
"""

import re
import sys

STRAP_WIDTH = 10.0
STRAP_PITCH = 50.0
STRAP_FIRST = {"VDD": 12.5, "VSS": 37.5}
POINT_STEP  = 2.0
POINTS      = 5


def fail(message):
    sys.exit(f"pad_landings: {message}")


if len(sys.argv) != 2:
    fail("usage: pad_landings.py ROUTED.def")

text = open(sys.argv[1]).read()

units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.MULTILINE)
die = re.search(r"^DIEAREA(.*?);", text, re.MULTILINE)
nets = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.MULTILINE | re.DOTALL)
if not (units and die and nets):
    fail("the DEF has no UNITS, DIEAREA or SPECIALNETS")
scale = float(units.group(1))
top = max(int(y) for y in re.findall(r"\(\s*-?\d+\s+(-?\d+)\s*\)", die.group(1))) / scale

# ---------------------------------------------------------------- M9 straps
straps = {"VDD": [], "VSS": []}
for block in re.split(r"^\s*- ", nets.group(0), flags=re.MULTILINE)[1:]:
    net = block.split()[0]
    if net not in straps:
        continue
    for x0, y0, x1, y1 in re.findall(
            r"M9 \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+|\*) (\d+|\*) \)", block):
        if x1 not in ("*", x0):
            fail(f"M9 strap of {net} at x = {int(x0) / scale} is not vertical")
        low, high = sorted((int(y0), int(y1 if y1 != "*" else y0)))
        straps[net].append((int(x0) / scale, low / scale, high / scale))

# ---------------------------------------------------------------- landings
for net in ("VDD", "VSS"):
    if not straps[net]:
        fail(f"no M9 straps of {net}")
    points = []
    centre = STRAP_FIRST[net]
    while centre - STRAP_WIDTH / 2 < top:
        for x, low, high in sorted(straps[net]):
            for step in range(POINTS):
                y = centre + (step - (POINTS - 1) / 2) * POINT_STEP
                if low <= y <= high:
                    points.append(f'["M9", {x:.2f}, {y:.2f}]')
        centre += STRAP_PITCH
    if not points:
        fail(f"no Pad strap of {net} crosses its M9 straps")
    print(f"sources.{net} = [{', '.join(points)}]")
