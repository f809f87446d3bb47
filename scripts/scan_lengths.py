#!/usr/bin/env python3
# ============================================================================
# scan_lengths.py : chain lengths for the scan shift testbench
# ============================================================================
"""The chain order has one line per flip-flop: the chain number, a tab and
the instance name. The lengths are written one per line in hexadecimal."""

import argparse
import collections
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("order", type=pathlib.Path)
parser.add_argument("netlist", type=pathlib.Path)
parser.add_argument("output", type=pathlib.Path)
parser.add_argument("--chains", type=int, default=32)
arguments = parser.parse_args()


def fail(message):
    print(f"SCAN FAIL: {message}")
    sys.exit(1)


for path in (arguments.order, arguments.netlist):
    if not path.is_file():
        fail(f"{path} is missing")

# ---------------------------------------------------------------- chain order
lengths = collections.Counter()
members = set()
for number, line in enumerate(arguments.order.read_text().splitlines(), 1):
    fields = line.split("\t")
    if len(fields) != 2 or not fields[0].isdigit() or not fields[1]:
        fail(f"{arguments.order}:{number} is not 'chain<TAB>flip-flop': {line!r}")
    if fields[1] in members:
        fail(f"{fields[1]} stands twice in {arguments.order}")
    members.add(fields[1])
    lengths[int(fields[0])] += 1

if sorted(lengths) != list(range(arguments.chains)):
    fail(f"{arguments.order} lists chains {sorted(lengths)}, not 0 to {arguments.chains - 1}")

# ---------------------------------------------------------------- scan ports
text = arguments.netlist.read_text()
for port in ("scan_in", "scan_out"):
    match = re.search(rf"^\s*(?:input|output)\s+\[(\d+):0\]\s+{port}\s*;", text, re.MULTILINE)
    if not match:
        fail(f"no {port} port in {arguments.netlist}")
    if int(match.group(1)) + 1 != arguments.chains:
        fail(f"{port} of {arguments.netlist} is {int(match.group(1)) + 1} bits wide, not {arguments.chains}")

# Every flip-flop of the order must be an instance of this netlist, or the
# order belongs to another layout run.
instances = set(re.findall(r"^\s*SDF\w+\s+\\?(\S+)\s", text, re.MULTILINE))
missing = [name for name in members if name.replace("\\", "") not in instances]
if missing:
    fail(f"{len(missing)} flip-flops of {arguments.order} are not scan flip-flops of "
         f"{arguments.netlist}, such as {missing[:3]}")

# ---------------------------------------------------------------- lengths
arguments.output.parent.mkdir(parents=True, exist_ok=True)
arguments.output.write_text("".join(f"{lengths[chain]:x}\n" for chain in range(arguments.chains)))
print(f"scan chains: {arguments.chains}, {sum(lengths.values())} flip-flops, "
      f"lengths {min(lengths.values())} to {max(lengths.values())}")
