#!/usr/bin/env python3
# ============================================================================
# break_spares.py : DEF copy with a spare input floating or group removed
# ============================================================================

import argparse
import pathlib
import re
import sys


def fail(message):
    sys.exit(f"break_spares: {message}")


def section(lines, name):
    """Line span of a section's statements, with its header line."""
    for header, line in enumerate(lines):
        words = line.split()
        if len(words) == 3 and words[0] == name and words[2] == ";":
            break
    else:
        fail(f"no {name} section")
    for end in range(header + 1, len(lines)):
        if lines[end].split()[:2] == ["END", name]:
            return header, end
    fail(f"no END {name}")


def statements(lines, header, end):
    """Statements as (first line, line after the last)."""
    found = []
    index = header + 1
    while index < end:
        if not lines[index].split():
            index += 1
            continue
        if lines[index].split()[0] != "-":
            fail(f"line {index + 1}: unparsed: {lines[index].strip()[:80]!r}")
        start = index
        while ";" not in lines[index].split():
            index += 1
            if index >= end:
                fail(f"line {start + 1}: statement runs past its section")
        index += 1
        found.append((start, index))
    return found


def connections(text):
    """Connections of a net, the words before its first '+' outside them."""
    count = depth = 0
    for word in text.split()[2:]:
        if word == "(":
            depth += 1
            count += depth == 1
        elif word == ")":
            depth -= 1
        elif depth == 0 and word in ("+", ";"):
            break
    return count


def take_off(lines, header, end, pattern):
    """Removes every connection that matches, line by line, and returns the
    lines of each statement that lost one."""
    touched = []
    for start, stop in statements(lines, header, end):
        hits = 0
        for index in range(start, stop):
            line, count = pattern.subn("", lines[index])
            if count:
                lines[index] = re.sub(r"(\S) {2,}", r"\1 ", line) if line.strip() else ""
                hits += count
        if hits:
            touched.append((start, stop, hits))
    return touched


def set_count(lines, header, count):
    name = lines[header].split()[0]
    lines[header] = f"{name} {count} ;\n"


parser = argparse.ArgumentParser()
parser.add_argument("source", type=pathlib.Path, metavar="DEF")
parser.add_argument("copy", type=pathlib.Path, metavar="OUT")
choice = parser.add_mutually_exclusive_group(required=True)
choice.add_argument("--float", metavar="INSTANCE/PIN", help="take one input pin off its net")
choice.add_argument("--remove-group", metavar="NN", help="remove every cell and connection of a group")
arguments = parser.parse_args()

try:
    lines = arguments.source.read_text().splitlines(keepends=True)
except OSError as error:
    fail(f"cannot read {arguments.source}: {error.strerror}")
components = section(lines, "COMPONENTS")
component_statements = statements(lines, *components)
if len(component_statements) != int(lines[components[0]].split()[1]):
    fail(f"COMPONENTS declares {lines[components[0]].split()[1]}, {len(component_statements)} found")
names = [lines[start].split()[1] for start, _ in component_statements]

# ---------------------------------------------------------------- one pin
if arguments.float:
    instance, _, pin = arguments.float.partition("/")
    if not instance or not pin:
        fail(f"--float takes INSTANCE/PIN, not {arguments.float}")
    if instance not in names:
        fail(f"no component {instance} in {arguments.source}")
    nets = section(lines, "NETS")
    pattern = re.compile(rf"\(\s*{re.escape(instance)}\s+{re.escape(pin)}(\s+\+\s+SYNTHESIZED)?\s*\)")
    touched = take_off(lines, *nets, pattern)
    if sum(hits for _, _, hits in touched) != 1:
        fail(f"{instance}/{pin} is on {sum(hits for _, _, hits in touched)} nets, one expected")
    start = touched[0][0]
    print(f"{instance}/{pin} taken off net {lines[start].split()[1]}")

# ---------------------------------------------------------------- one group
else:
    if not re.fullmatch(r"\d\d", arguments.remove_group):
        fail(f"--remove-group takes two digits, not {arguments.remove_group}")
    prefix = f"spare_g{arguments.remove_group}_"
    doomed = [(start, stop) for start, stop in component_statements
              if lines[start].split()[1].startswith(prefix)]
    if not doomed:
        fail(f"no component named {prefix}* in {arguments.source}")
    pattern = re.compile(rf"\(\s*{re.escape(prefix)}\w+\s+\S+(\s+\+\s+SYNTHESIZED)?\s*\)")

    # Nets left without a connection go too, since DEF would keep them as
    # empty nets that no tool expects.
    nets = section(lines, "NETS")
    touched = take_off(lines, *nets, pattern)
    emptied = [(start, stop) for start, stop, _ in touched
               if not connections("".join(lines[start:stop]))]
    removed = sum(hits for _, _, hits in touched)
    net_count = int(lines[nets[0]].split()[1])
    if len(statements(lines, *nets)) != net_count:
        fail(f"NETS declares {net_count}, {len(statements(lines, *nets))} found")
    special = 0
    if any(line.split()[:1] == ["SPECIALNETS"] for line in lines):
        special = sum(hits for _, _, hits in take_off(lines, *section(lines, "SPECIALNETS"), pattern))

    for start, stop in sorted(doomed + emptied, reverse=True):
        del lines[start:stop]
    set_count(lines, section(lines, "COMPONENTS")[0], len(component_statements) - len(doomed))
    set_count(lines, section(lines, "NETS")[0], net_count - len(emptied))
    print(f"group {arguments.remove_group}: {len(doomed)} components and {removed + special} "
          f"connections removed, {len(emptied)} nets left empty and removed")

arguments.copy.parent.mkdir(parents=True, exist_ok=True)
arguments.copy.write_text("".join(lines))
