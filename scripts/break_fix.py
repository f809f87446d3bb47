#!/usr/bin/env python3
# ============================================================================
# break_fix.py : DEF copy with one cell pin on another net
# ============================================================================
"""Writes a copy of a DEF in which one instance pin leaves its net for
another, for the fix checks' bad inputs. Only the connection changes; the
wires stay as they were."""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("instance")
parser.add_argument("pin")
parser.add_argument("net", help="the net that the pin joins")
arguments = parser.parse_args()

text = open(arguments.source).read()
start = text.index("\nNETS ")
end = text.index("\nEND NETS", start)
nets = text[start:end]
connection = re.compile(r"\(\s*" + re.escape(arguments.instance) + r"\s+" + re.escape(arguments.pin) + r"\s*\)\s*")
found = list(connection.finditer(nets))
if len(found) != 1:
    sys.exit(f"FAIL break fix: {arguments.instance}/{arguments.pin} is on {len(found)} nets")
nets = nets[:found[0].start()] + nets[found[0].end():]
head = re.compile(r"(\n\s*- " + re.escape(arguments.net) + r" )")
if len(head.findall(nets)) != 1:
    sys.exit(f"FAIL break fix: no single net {arguments.net}")
nets = head.sub(lambda match: match.group(1) + f"( {arguments.instance} {arguments.pin} ) ", nets, count=1)
open(arguments.target, "w").write(text[:start] + nets + text[end:])
print(f"{arguments.instance}/{arguments.pin} moved to {arguments.net} in {arguments.target}")
