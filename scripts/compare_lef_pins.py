#!/usr/bin/env python3
# ============================================================================
# compare_lef_pins.py : pins of two abstracts, compared shape by shape
# ============================================================================
"""python3 scripts/compare_lef_pins.py RELEASE.lef OTHER.lef
python3 scripts/compare_lef_pins.py --shift PIN SOURCE.lef COPY.lef

The first form passes when both abstracts list the same pins, each with the
same direction, use and shapes. The second writes a copy of an abstract in
which one pin's shapes are moved up by 0.144 um, as a bad input."""

import argparse
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--shift", metavar="PIN")
parser.add_argument("first", type=pathlib.Path)
parser.add_argument("second", type=pathlib.Path)
arguments = parser.parse_args()


def fail(message):
    print(f"PINS FAIL: {message}")
    sys.exit(1)


def read_pins(path):
    if not path.is_file():
        fail(f"{path} is missing")
    pins = {}
    name = None
    for line in path.read_text().splitlines():
        match = re.match(r"^\s*PIN\s+(\S+)\s*$", line)
        if match:
            name = match.group(1)
            pins[name] = []
            continue
        if name is None:
            continue
        if re.match(rf"^\s*END\s+{re.escape(name)}\s*$", line):
            name = None
            continue
        words = line.split()
        if words and words[0] in ("DIRECTION", "USE", "LAYER", "RECT", "POLYGON", "SHAPE"):
            pins[name].append(" ".join(words))
    if not pins:
        fail(f"{path} lists no pin")
    return pins


# ---------------------------------------------------------------- bad input
if arguments.shift:
    text = arguments.first.read_text().splitlines(keepends=True)
    inside = False
    moved = 0
    for index, line in enumerate(text):
        if re.match(rf"^\s*PIN\s+{re.escape(arguments.shift)}\s*$", line):
            inside = True
        elif inside and re.match(rf"^\s*END\s+{re.escape(arguments.shift)}\s*$", line):
            inside = False
        elif inside and line.split()[:1] == ["RECT"]:
            words = line.split()
            x1, y1, x2, y2 = (float(word) for word in words[1:5])
            indent = line[:len(line) - len(line.lstrip())]
            text[index] = f"{indent}RECT {x1:.3f} {y1 + 0.144:.3f} {x2:.3f} {y2 + 0.144:.3f} ;\n"
            moved += 1
    if not moved:
        fail(f"pin {arguments.shift} has no shape in {arguments.first}")
    arguments.second.parent.mkdir(parents=True, exist_ok=True)
    arguments.second.write_text("".join(text))
    print(f"moved {moved} shapes of {arguments.shift} into {arguments.second}")
    sys.exit(0)

# ---------------------------------------------------------------- comparison
first = read_pins(arguments.first)
second = read_pins(arguments.second)
problems = []
for name in sorted(set(first) | set(second)):
    if name not in second:
        problems.append(f"{name} missing from {arguments.second}")
    elif name not in first:
        problems.append(f"{name} missing from {arguments.first}")
    elif first[name] != second[name]:
        problems.append(f"{name} differs: {first[name]} against {second[name]}")
if problems:
    for problem in problems[:20]:
        print(f"PINS FAIL: {problem}")
    sys.exit(1)
shapes = sum(len(lines) for lines in first.values())
print(f"PINS PASS: {len(first)} pins with {shapes} lines of direction, use and shape equal in both abstracts")
