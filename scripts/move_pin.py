#!/usr/bin/env python3
# ============================================================================
# move_pin.py : netlist copy with one cell pin on another net
# ============================================================================
"""Writes a copy of a flat Verilog netlist in which one pin of one instance
is connected to another net, for bad-input demonstrations."""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("instance")
parser.add_argument("pin")
parser.add_argument("net")
arguments = parser.parse_args()

text = open(arguments.source).read()
name = re.escape(arguments.instance)
instance = re.compile(r"(^\s*\w+\s+\\?" + name + r"\s*\()(.*?)(\);)", re.M | re.S)
matches = list(instance.finditer(text))
if len(matches) != 1:
    sys.exit(f"FAIL move pin: {len(matches)} instances named {arguments.instance} in {arguments.source}")
match = matches[0]
body, count = re.subn(r"\." + re.escape(arguments.pin) + r"\(([^()]*)\)", f".{arguments.pin}({arguments.net})", match.group(2))
if count != 1:
    sys.exit(f"FAIL move pin: {arguments.instance} has {count} pins {arguments.pin}")
old = re.search(r"\." + re.escape(arguments.pin) + r"\(([^()]*)\)", match.group(2)).group(1).strip()
text = text[:match.start(2)] + body + text[match.end(2):]
open(arguments.target, "w").write(text)
print(f"moved {arguments.instance}/{arguments.pin} from {old} to {arguments.net}")
