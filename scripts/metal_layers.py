#!/usr/bin/env python3
# ============================================================================
# metal_layers.py : nets and layers a routed fix changed
# ============================================================================
"""Compares the routing of two DEF files of one layout, net by net and
layer by layer, and lists every net whose wires or vias changed, the layers
that carry a change, and the layers that carry none. Special nets are
compared whole. Any statement that it cannot read stops it."""

import argparse
import collections
import re
import sys

VIA_NAME = re.compile(r"^(?:VIA|via)(\d)_?(\d)")
LAYERS = [f"M{index}" for index in range(1, 10)] + [f"V{index}" for index in range(1, 10)] + ["Pad"]


def fail(message):
    print(f"FAIL metal layers: {message}")
    sys.exit(1)


def via_layers(name):
    match = VIA_NAME.match(name)
    if not match:
        fail(f"via {name} has no layer pair in its name")
    low, high = match.groups()
    cut = "V9" if low == "9" else f"V{low}"
    return [f"M{low}", cut, "Pad" if high == "P" else f"M{high}"]


def statements(text):
    """Splits one net's routing into ROUTED/NEW statements."""
    return [part.strip() for part in re.split(r"\+ ROUTED|\bNEW\b", text)[1:]]


def primitives(statement):
    """Wires, patches and vias of one routing statement, by layer."""
    tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
    if not tokens:
        fail("empty routing statement")
    layer = tokens[0]
    found = []
    x = y = None
    position = 1
    while position < len(tokens):
        token = tokens[position]
        if token == "(":
            end = tokens.index(")", position)
            values = tokens[position + 1:end]
            if len(values) < 2:
                fail(f"point without two values in: {statement}")
            new_x = x if values[0] == "*" else values[0]
            new_y = y if values[1] == "*" else values[1]
            if x is not None and (new_x, new_y) != (x, y):
                found.append((layer, "wire", tuple(sorted([(x, y), (new_x, new_y)]))))
            x, y = new_x, new_y
            position = end + 1
        elif token == "RECT":
            end = tokens.index(")", position)
            found.append((layer, "rect", (x, y, tuple(tokens[position + 2:end]))))
            position = end + 1
        elif token in ("MASK", "TAPER", "TAPERRULE", "STYLE"):
            position += 2 if token != "TAPER" else 1
        elif token in (";",):
            position += 1
        elif re.match(r"^[A-Za-z]", token):
            for via_layer in via_layers(token):
                found.append((via_layer, "via", (x, y, token)))
            position += 1
        else:
            fail(f"unread token {token} in: {statement}")
    return found


def read_def(path):
    nets = {}
    special = []
    section = None
    current = None
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    with handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("SPECIALNETS"):
                section = "special"
                continue
            if stripped.startswith("END SPECIALNETS"):
                section = None
                continue
            if re.match(r"^NETS\s+\d+", stripped):
                section = "nets"
                continue
            if stripped.startswith("END NETS"):
                section = None
                current = None
                continue
            if section == "special":
                special.append(stripped)
            elif section == "nets":
                if stripped.startswith("- "):
                    current = stripped.split()[1]
                    nets[current] = [stripped]
                elif current is not None:
                    nets[current].append(stripped)
    if not nets:
        fail(f"{path} has no NETS section")
    if not special:
        fail(f"{path} has no SPECIALNETS section")
    return nets, special


def routing(lines):
    text = " ".join(lines)
    head, _, rest = text.partition("+ ROUTED")
    pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
    route = "+ ROUTED" + rest if rest else ""
    route = re.split(r"\+ (?:USE|SOURCE|WEIGHT|PROPERTY|NONDEFAULTRULE)\b", route)[0] if route else ""
    found = collections.Counter()
    for statement in statements(route):
        found.update(primitives(statement.rstrip(";").strip()))
    return sorted(pins), found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start", help="DEF before the fix")
    parser.add_argument("final", help="DEF after the fix")
    parser.add_argument("--report", help="file for the full report")
    arguments = parser.parse_args()

    start_nets, start_special = read_def(arguments.start)
    final_nets, final_special = read_def(arguments.final)

    changed_layers = collections.Counter()
    rerouted = []
    for name in sorted(set(start_nets) | set(final_nets)):
        before_pins, before = routing(start_nets.get(name, []))
        after_pins, after = routing(final_nets.get(name, []))
        if before == after:
            continue
        layers = collections.Counter()
        for primitive in (before - after) + (after - before):
            layers[primitive[0]] += 1
        changed_layers.update(layers)
        state = "new" if name not in start_nets else "pins changed" if before_pins != after_pins else "pins kept"
        rerouted.append((name, state, sorted(layers)))

    special_same = start_special == final_special
    if not special_same:
        for layer in ("M8", "M9", "V8", "V9", "Pad"):
            changed_layers[layer] += 0
    unchanged = [layer for layer in LAYERS if changed_layers[layer] == 0 and (special_same or layer not in ("M8", "M9", "V8", "V9"))]

    lines = [f"nets routed again: {len(rerouted)}"]
    for name, state, layers in rerouted:
        lines.append(f"  {name:40s} {state:13s} {' '.join(layers)}")
    lines.append(f"special nets: {'unchanged' if special_same else 'CHANGED'}")
    lines.append(f"layers changed: {' '.join(layer for layer in LAYERS if changed_layers[layer])}")
    lines.append(f"layers unchanged: {' '.join(unchanged)}")
    text = "\n".join(lines)
    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write(text + "\n")
    print(text)


if __name__ == "__main__":
    main()
