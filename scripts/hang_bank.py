#!/usr/bin/env python3
# ============================================================================
# hang_bank.py : DEF copy with one bank branch on an ungated tap
# ============================================================================
"""Moves whatever the bank gate's GCLK pin drives onto the net that feeds
the gate's CLK pin, so that the bank's chain hangs on the free-running
tree and the gate drives nothing. Only the connections of the two nets
change, and their routing is left as it was.

usage: hang_bank.py SOURCE.def COPY.def BANK
"""

import pathlib
import sys

from check_bank_branches import DefError, plain, read_def


def fail(message):
    sys.exit(f"hang_bank: {message}")


if len(sys.argv) != 4 or not sys.argv[3].isdigit():
    fail("usage: hang_bank.py SOURCE.def COPY.def BANK")
source, copy = pathlib.Path(sys.argv[1]), pathlib.Path(sys.argv[2])
bank = int(sys.argv[3])

try:
    design = read_def(source)
except DefError as error:
    fail(str(error))

# ---------------------------------------------------------------- gate nets
gate = f"u_datapath.g_bank\\[{bank}\\].u_bank.u_gate.u_icg"
if gate not in design.masters:
    fail(f"no gate {plain(gate)} in {source}")
gated = design.terminals.get((gate, "GCLK"))
tap = design.terminals.get((gate, "CLK"))
if gated is None or tap is None:
    fail(f"gate {plain(gate)} has no GCLK or CLK net")
moved = [terminal for terminal in design.nets[gated] if terminal != (gate, "GCLK")]
if not moved:
    fail(f"gate {plain(gate)} drives nothing already")

# ---------------------------------------------------------------- copy
# A net statement starts with '- NAME' and runs to ';'. The moved pins are
# struck from the gated net's connections and written after the tap net's
# name.
connections = {f"( {instance} {pin} )" for instance, pin in moved}
added = " ".join(sorted(connections))
removed = 0
inserted = 0
current = None
in_nets = False
lines = []
with open(source) as handle:
    for line in handle:
        words = line.split()
        if words[:1] == ["NETS"]:
            in_nets = True
        elif words[:2] == ["END", "NETS"]:
            in_nets = False
        elif in_nets and words[:1] == ["-"] and len(words) > 1:
            current = words[1]
            if current == tap:
                head, name, rest = line.partition(f"- {tap}")
                line = f"{head}{name} {added}{rest}"
                inserted += 1
        if in_nets and current == gated:
            for connection in connections:
                if connection in line:
                    line = line.replace(f" {connection}", "", 1)
                    removed += 1
        lines.append(line)
        if in_nets and ";" in words:
            current = None

if removed != len(connections) or inserted != 1:
    fail(f"edited {removed} of {len(connections)} connections of {plain(gated)} "
         f"and {inserted} headers of {plain(tap)}")
copy.parent.mkdir(parents=True, exist_ok=True)
copy.write_text("".join(lines))
pins = ", ".join(sorted(f"{plain(instance)}/{pin}" for instance, pin in moved))
print(f"{copy}: bank {bank}, {pins} moved from gated net {plain(gated)} to tap net {plain(tap)}")
