#!/usr/bin/env python3
# ============================================================================
# name_registers.py : fix netlist copy with spares named as RTL registers
# ============================================================================
"""Writes a copy of a metal fix's netlist in which each spare flip-flop that
the fix's edit list maps to an RTL register ("register RTL INSTANCE") takes
the name that the reference netlist gives that register, so that a proof
can pair registers by name."""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist", help="the fix's netlist")
parser.add_argument("reference", help="the synthesized netlist of the fix's RTL")
parser.add_argument("edit", help="the fix's edit list")
parser.add_argument("target")
arguments = parser.parse_args()

mapping = []
for line in open(arguments.edit).read().splitlines():
    words = line.split()
    if words[:1] == ["register"]:
        if len(words) != 3:
            sys.exit(f"FAIL name registers: unread line: {line}")
        mapping.append((words[1], words[2]))
if not mapping:
    sys.exit(f"FAIL name registers: no register line in {arguments.edit}")

reference = open(arguments.reference).read()
text = open(arguments.netlist).read()
for register, instance in mapping:
    names = sorted(set(re.findall(r"\\(" + re.escape(register) + r"\$\S+)\s", reference)))
    if len(names) != 1:
        sys.exit(f"FAIL name registers: {len(names)} cells of {register} in {arguments.reference}")
    pattern = re.compile(r"(^\s*\w+\s+)" + re.escape(instance) + r"(\s*\()", re.M)
    text, count = pattern.subn(lambda match: match.group(1) + "\\" + names[0] + " " + match.group(2), text)
    if count != 1:
        sys.exit(f"FAIL name registers: {count} cells named {instance} in {arguments.netlist}")
    print(f"{instance} named {names[0]}")
open(arguments.target, "w").write(text)
