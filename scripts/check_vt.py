#!/usr/bin/env python3
# ============================================================================
# check_vt.py : share of SLVT cells in a netlist or DEF
# ============================================================================
"""Counts the kit's standard cells by threshold flavour (suffix _R, _L, _SL
of ASAP7_75t) and fails when SLVT cells exceed the specification's share.
Taps, fillers and decaps carry no logic and are left out; macros are no
standard cells."""

import argparse
import collections
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("design", type=pathlib.Path, help="Verilog netlist (.v) or DEF (.def)")
parser.add_argument("--limit", type=float, default=35.0, help="largest SLVT share in percent")
arguments = parser.parse_args()

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")


def fail(message):
    print(f"VT FAIL: {message}")
    sys.exit(1)


if not arguments.design.is_file():
    fail(f"{arguments.design} is missing")
text = arguments.design.read_text()

# ---------------------------------------------------------------- instances
masters = []
if arguments.design.suffix == ".def":
    match = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.MULTILINE | re.DOTALL)
    if not match:
        fail(f"no COMPONENTS section in {arguments.design}")
    masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", match.group(2), re.MULTILINE)
    if len(masters) != int(match.group(1)):
        fail(f"COMPONENTS declares {match.group(1)} entries, {len(masters)} read")
elif arguments.design.suffix == ".v":
    body = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.DOTALL)
    declaration = re.compile(r"^(module|endmodule|input|output|inout|wire|assign|supply[01]|tri)\b")
    instance = re.compile(r"^([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        statement = re.sub(r"^endmodule\s*", "", statement)
        if not statement or declaration.match(statement):
            continue
        found = instance.match(statement)
        if not found:
            fail(f"unparsed statement: {statement[:100]!r}")
        masters.append(found.group(1))
else:
    fail(f"{arguments.design} is neither a .v netlist nor a .def")

# ---------------------------------------------------------------- count
counts = collections.Counter()
others = collections.Counter()
for master in masters:
    if PHYSICAL.match(master):
        others["physical"] += 1
        continue
    flavour = FLAVOUR.search(master)
    if flavour:
        counts[flavour.group(1)] += 1
    else:
        others[master] += 1

total = sum(counts.values())
if total == 0:
    fail(f"no standard cells in {arguments.design}")
share = 100.0 * counts["SL"] / total
print(f"cells {total}: SLVT {counts['SL']}, LVT {counts['L']}, RVT {counts['R']}"
      + (f", SRAM-Vt {counts['SRAM']}" if counts["SRAM"] else "")
      + f"; not counted: {dict(others)}")
if share > arguments.limit:
    print(f"VT FAIL: SLVT share {share:.1f}% of cells, above {arguments.limit:g}%")
    sys.exit(1)
print(f"VT PASS: SLVT share {share:.1f}% of cells, within {arguments.limit:g}%")
