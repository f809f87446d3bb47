#!/usr/bin/env python3
# ============================================================================
# fold_tie_bit.py : netlist copy with one read bit's tie folded
# ============================================================================
"""Removes the tie cell of one ID or STATUS bit and ties each of its loads
to the literal value, as synthesis folds a constant. The bit is given as
revision:K (ID bit K, 0 to 7) or status:J (STATUS bit J, 3 to 7)."""

import argparse
import pathlib
import re
import sys

from check_tie_bits import TIE_BITS, tie_instance

REGISTERS = {"revision": "ID", "status": "STATUS"}

parser = argparse.ArgumentParser()
parser.add_argument("netlist", type=pathlib.Path)
parser.add_argument("output", type=pathlib.Path)
parser.add_argument("--bit", required=True, metavar="revision:K|status:J")
arguments = parser.parse_args()

found = re.fullmatch(r"(revision|status):(\d+)", arguments.bit)
chosen = None
if found:
    register, bit = REGISTERS[found.group(1)], int(found.group(2))
    chosen = next((entry for entry in TIE_BITS if entry[:2] == (register, bit)), None)
if chosen is None:
    sys.exit(f"fold_tie_bit: no tie bit {arguments.bit}, "
             f"give revision:0 to revision:7 or status:3 to status:7")
register, bit, wrapper, index, value = chosen
name = tie_instance(wrapper, index, value)

try:
    text = arguments.netlist.read_text()
except OSError as error:
    sys.exit(f"fold_tie_bit: cannot read {arguments.netlist}: {error.strerror}")

# Tie instance
pattern = re.compile(rf"^[ \t]*(\S+)[ \t]+\\{re.escape(name)}\s+\(\s*\.(\w+)\s*\(\s*(\S+?)\s*\)\s*\)\s*;[ \t]*\n",
                     re.MULTILINE)
matches = list(pattern.finditer(text))
if len(matches) != 1:
    sys.exit(f"fold_tie_bit: {name} stands {len(matches)} times in {arguments.netlist}")
instance = matches[0]
master, pin, net = instance.groups()
if not re.match(r"TIE(HI|LO)", master):
    sys.exit(f"fold_tie_bit: {name} is a {master}, not a tie cell")
text = text[:instance.start()] + text[instance.end():]

# Loads to the literal
constant = "1'b1" if master.startswith("TIEHI") else "1'b0"
if net.startswith("\\"):
    word = re.escape(net) + r"(?=\s)"
else:
    word = rf"(?<![\w$\\]){re.escape(net)}(?![\w$\[])"
text, loads = re.subn(rf"(\.\w+\s*\(\s*){word}\s*\)", rf"\g<1>{constant})", text)

# The net must be left on its declaration alone, since a use inside an
# assign or a concatenation would keep the bit alive.
declaration = re.compile(rf"\s*wire\s+{word}\s*;\s*$")
for use in re.finditer(word, text):
    start = text.rfind("\n", 0, use.start()) + 1
    end = text.find("\n", use.end())
    if not declaration.match(text[start:end if end >= 0 else None]):
        line = text.count("\n", 0, start) + 1
        sys.exit(f"fold_tie_bit: net {net} is also used outside pin connections, line {line}")

arguments.output.parent.mkdir(parents=True, exist_ok=True)
arguments.output.write_text(text)
print(f"{register} bit {bit}: {name} ({master}) removed, "
      f"{loads} load pins of net {net} tied to {constant}")
