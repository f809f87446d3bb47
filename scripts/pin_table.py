# ============================================================================
# pin_table.py : pin tables of the integration notes from the abstract
# ============================================================================
# python3 scripts/pin_table.py build/views/rroi.lef

import re
import sys
from collections import defaultdict

# ---------------------------------------------------------------- abstract
# Each pin's first shape, the size, and the inner corner of the L, where the
# obstructions of the left leg and of the lower leg end.


def read_abstract(path):
    pins = {}
    size = None
    corner = [0.0, 0.0]
    name = layer = None
    in_obstruction = False
    with open(path) as source:
        for line in source:
            match = re.match(r"\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", line)
            if match:
                size = (float(match.group(1)), float(match.group(2)))
                continue
            if re.match(r"^  OBS\s*$", line):
                in_obstruction = True
                continue
            match = re.match(r"^  PIN (\S+)", line)
            if match:
                name = match.group(1)
                pins[name] = []
                continue
            match = re.match(r"\s*LAYER (\S+)", line)
            if match:
                layer = match.group(1)
                continue
            match = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
            if not match:
                continue
            box = tuple(float(value) for value in match.groups())
            if in_obstruction:
                if abs(box[3] - size[1]) < 0.0005:
                    corner[0] = max(corner[0], box[2])
                if abs(box[2] - size[0]) < 0.0005:
                    corner[1] = max(corner[1], box[3])
            elif name is not None:
                pins[name].append((layer, box))
    return pins, size, corner


# ---------------------------------------------------------------- edges
# Edges in the order of a walk round the L, and the coordinate along each
EDGES = ["west", "south", "east", "notch, vertical edge", "notch, horizontal edge", "north"]


def edge_of(box, size, corner):
    x0, y0, x1, y1 = box
    if x0 == 0:
        return "west", (y0 + y1) / 2
    if y0 == 0:
        return "south", (x0 + x1) / 2
    if abs(x1 - size[0]) < 0.0005:
        return "east", (y0 + y1) / 2
    if abs(y1 - size[1]) < 0.0005:
        return "north", (x0 + x1) / 2
    if x0 <= corner[0] <= x1:
        return "notch, vertical edge", (y0 + y1) / 2
    if y0 <= corner[1] <= y1:
        return "notch, horizontal edge", (x0 + x1) / 2
    return None, 0.0


def split_name(name):
    match = re.match(r"^(\w+)\[(\d+)\]$", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, None


# Consecutive pins of one bus in one direction of bit order form a run.
def runs_of(placed):
    runs = []
    for position, name, layer in placed:
        base, bit = split_name(name)
        if runs:
            run = runs[-1]
            step = None if run["last"] is None or bit is None else bit - run["last"]
            if run["base"] == base and run["layer"] == layer and step in (1, -1) \
                    and (run["step"] in (None, step)):
                run["last"] = bit
                run["step"] = step
                run["end"] = position
                run["count"] += 1
                continue
        runs.append({"base": base, "first": bit, "last": bit, "step": None, "layer": layer,
                     "start": position, "end": position, "count": 1})
    return runs


def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(header[i]).ljust(widths[i]) for i in range(len(header))).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(row[i]).ljust(widths[i]) for i in range(len(header))).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: pin_table.py ABSTRACT.lef")
    pins, size, corner = read_abstract(sys.argv[1])
    if size is None or not pins:
        sys.exit("no macro in " + sys.argv[1])

    # signal pins by edge
    by_edge = defaultdict(list)
    supplies = {}
    for name, shapes in pins.items():
        if name in ("VDD", "VSS"):
            supplies[name] = shapes
            continue
        layer, box = shapes[0]
        edge, position = edge_of(box, size, corner)
        if edge is None:
            sys.exit("pin %s lies on no edge of the L" % name)
        by_edge[edge].append((position, name, layer))

    print("Block %.3f x %.3f um, inner corner of the notch at (%.3f, %.3f)."
          % (size[0], size[1], corner[0], corner[1]))
    print()
    rows = []
    for edge in EDGES:
        for run in runs_of(sorted(by_edge.get(edge, []))):
            if run["first"] is None:
                signal = run["base"]
            else:
                signal = "%s[%d:%d]" % (run["base"], run["first"], run["last"])
            pitch = "" if run["count"] == 1 else "%.3f" % ((run["end"] - run["start"]) / (run["count"] - 1))
            axis = "y" if edge in ("west", "east", "notch, vertical edge") else "x"
            rows.append([edge, signal, run["layer"], axis, "%.3f" % run["start"], "%.3f" % run["end"], pitch])
    print(table(["Edge", "Pins, first to last", "Layer", "Along", "First (um)", "Last (um)", "Pitch (um)"], rows))
    print()

    # supply straps by net and span
    rows = []
    for name in sorted(supplies):
        spans = defaultdict(list)
        # Round the key, since a width taken as a difference of two
        # coordinates can differ in its last bit from strap to strap.
        for layer, box in supplies[name]:
            key = (layer, round(box[1], 3), round(box[3], 3), round(box[2] - box[0], 3))
            spans[key].append((box[0] + box[2]) / 2)
        for (layer, bottom, top, width), centres in sorted(spans.items(), key=lambda item: min(item[1])):
            centres.sort()
            pitch = "" if len(centres) == 1 else "%.1f" % ((centres[-1] - centres[0]) / (len(centres) - 1))
            rows.append([name, layer, "%.3f" % width, "%.3f to %.3f" % (bottom, top), len(centres),
                         "%.3f" % centres[0], "%.3f" % centres[-1], pitch])
    print(table(["Net", "Layer", "Width (um)", "y (um)", "Straps", "First x (um)", "Last x (um)", "Pitch (um)"], rows))


if __name__ == "__main__":
    main()
