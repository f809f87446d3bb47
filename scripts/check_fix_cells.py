#!/usr/bin/env python3
# ============================================================================
# check_fix_cells.py : spare and tie cells of a metal-only fix
# ============================================================================
"""Compares the pins of the spare cells (--cells spares) or of the tie cells
and the read terms they drive (--cells ties) between the layout before a
metal-only fix and the layout after it. Each pin that the fix's edit list
moves must be on the net that the list gives, and every other pin of those
cells must be on the net it had before, with the same connections."""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--cells", choices=("spares", "ties"), required=True)
parser.add_argument("start", help="DEF before the fix")
parser.add_argument("final", help="DEF after the fix")
parser.add_argument("edit", help="the fix's edit list")
arguments = parser.parse_args()

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def read_def(path):
    """Cell masters, and for each net its pins, from a DEF."""
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"FAIL fix cells: cannot read {path}: {error.strerror}")
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not components or not nets:
        sys.exit(f"FAIL fix cells: {path} lacks its COMPONENTS or NETS section")
    masters = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)", components.group(1), re.M):
        masters[match.group(1).replace("\\", "")] = match.group(2)
    pins = {}
    for statement in re.finditer(r"^\s*- (\S+)(.*?)(?=^\s*- |\Z)", nets.group(1), re.M | re.S):
        head = statement.group(2).split("+")[0]
        name = statement.group(1).replace("\\", "")
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
            if instance != "PIN":
                pins[(instance.replace("\\", ""), pin)] = name
    if not masters or not pins:
        sys.exit(f"FAIL fix cells: no cells or no net pins read from {path}")
    return masters, pins


def read_edit(path):
    moves = {}
    created = set()
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"FAIL fix cells: cannot read {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "net" and len(words) == 2:
            created.add(words[1])
        elif words[0] == "move" and len(words) == 5:
            moves[(words[1], words[2])] = (words[3], words[4])
        elif words[0] == "register" and len(words) == 3:
            continue
        else:
            sys.exit(f"FAIL fix cells: unread line {number} of {path}: {line}")
    if not moves:
        sys.exit(f"FAIL fix cells: {path} moves no pin")
    return moves, created


start_masters, start_pins = read_def(arguments.start)
final_masters, final_pins = read_def(arguments.final)
moves, created = read_edit(arguments.edit)

# ---------------------------------------------------------------- cells judged
if arguments.cells == "spares":
    cells = {name for name in start_masters if re.match(r"^spare_g\d+_", name)}
else:
    ties = {name for name, master in start_masters.items() if master.startswith(("TIELO", "TIEHI"))}
    tie_nets = {net for (instance, pin), net in start_pins.items() if instance in ties}
    readers = {instance for (instance, pin), net in start_pins.items() if net in tie_nets}
    cells = ties | {instance for instance in readers if not instance.startswith("spare_g")}
if not cells:
    sys.exit(f"FAIL fix cells: no {arguments.cells} in {arguments.start}")

for name in sorted(cells):
    if final_masters.get(name) != start_masters[name]:
        fail(f"{name} is {final_masters.get(name, 'missing')} after the fix, {start_masters[name]} before")

# ---------------------------------------------------------------- moved pins
used = set()
for (instance, pin), (source, target) in sorted(moves.items()):
    if instance not in cells:
        continue
    used.add(instance)
    before = start_pins.get((instance, pin), "-")
    after = final_pins.get((instance, pin), "-")
    if before != source:
        fail(f"{instance}/{pin} was on {before} before the fix, the edit expects {source}")
    if after != target:
        fail(f"{instance}/{pin} is on {after}, not on {target}")

# ---------------------------------------------------------------- other pins
# Every pin of these cells that the edit does not move keeps its net, and
# the net keeps its other connections unless the edit names them.
kept = 0
for (instance, pin), net in sorted(start_pins.items()):
    if instance not in cells or (instance, pin) in moves:
        continue
    after = final_pins.get((instance, pin), "-")
    if after != net:
        fail(f"{instance}/{pin} moved from {net} to {after}, which the edit does not name")
    kept += 1
for (instance, pin), net in sorted(final_pins.items()):
    if instance in cells and (instance, pin) not in start_pins and (instance, pin) not in moves:
        fail(f"{instance}/{pin} is on {net} after the fix, unconnected before, which the edit does not name")

moved = sum(1 for key in moves if key[0] in cells)
print(f"{arguments.cells}: {len(cells)} cells, {len(used)} used by the fix with {moved} pins moved, "
      f"{kept} other pins on their nets as before")
if failures:
    print(f"{len(failures)} failures")
    sys.exit(1)
print("FIX CELLS PASS")
