# ============================================================================
# read_gds.py : GDS view read back against its abstract
# ============================================================================
# klayout -zz -r scripts/read_gds.py -rd gds=GDS -rd lef=LEF -rd ram=CELL

import re
import sys

import pya

failures = []


def fail(text):
    failures.append(text)
    print("FAIL gds: " + text)


# ---------------------------------------------------------------- abstract
# The block's name and size as the LEF view states them
size = None
with open(lef) as source:
    for line in source:
        match = re.match(r"\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", line)
        if match:
            size = (float(match.group(1)), float(match.group(2)))
            break
if size is None:
    fail("no SIZE in " + lef)
    size = (0.0, 0.0)

# The inner corner of the L, where the obstructions of the left leg and of
# the lower leg end
corner = [0.0, 0.0]
with open(lef) as source:
    for line in source:
        match = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
        if match:
            x0, y0, x1, y1 = (float(value) for value in match.groups())
            if abs(y1 - size[1]) < 0.0005:
                corner[0] = max(corner[0], x1)
            if abs(x1 - size[0]) < 0.0005:
                corner[1] = max(corner[1], y1)

# ---------------------------------------------------------------- layout
layout = pya.Layout()
try:
    layout.read(gds)
except RuntimeError as error:
    fail("%s cannot be read: %s" % (gds, error))
    sys.exit(1)

tops = layout.top_cells()
if len(tops) != 1 or tops[0].name != "rroi":
    fail("top cells %s, expected rroi alone" % " ".join(cell.name for cell in tops))
    sys.exit(1)
top = tops[0]
box = top.dbbox()
print("top cell rroi, %.3f x %.3f um from (%.3f, %.3f), %d cells, %d layers"
      % (box.width(), box.height(), box.left, box.bottom, top.child_cells(),
         layout.layers()))
if abs(box.left) > 0.001 or abs(box.bottom) > 0.001 \
        or abs(box.width() - size[0]) > 0.001 or abs(box.height() - size[1]) > 0.001:
    fail("the layout's extent %.3f x %.3f um differs from the abstract's %.3f x %.3f um"
         % (box.width(), box.height(), size[0], size[1]))

# Nothing of the block lies in the notch.
if not (0 < corner[0] < size[0] and 0 < corner[1] < size[1]):
    fail("the abstract states no L")
else:
    notch = pya.DBox(corner[0] + 0.01, corner[1] + 0.01, size[0], size[1])
    notch_region = pya.Region(notch.to_itype(layout.dbu))
    inside = {}
    for layer in layout.layer_indexes():
        shapes = top.begin_shapes_rec_touching(layer, notch)
        while not shapes.at_end():
            shape = shapes.shape()
            if shape.is_box() or shape.is_polygon() or shape.is_path():
                polygon = shape.polygon.transformed(shapes.trans())
                if not (pya.Region(polygon) & notch_region).is_empty():
                    name = str(layout.get_info(layer))
                    inside[name] = inside.get(name, 0) + 1
            shapes.next()
    print("notch from (%.3f, %.3f): %d shapes" % (corner[0], corner[1], sum(inside.values())))
    for name, count in sorted(inside.items()):
        fail("%d shapes on layer %s lie in the notch" % (count, name))

# The kit has no layout for the SRAM macro, so its cell is an empty
# reference that the integrator's merge must leave as it is.
ram_cell = layout.cell(ram)
if ram_cell is None:
    fail("no cell " + ram)
else:
    placed = sum(1 for instance in top.each_inst() if instance.cell.name == ram)
    shapes = sum(ram_cell.shapes(layer).size() for layer in layout.layer_indexes())
    print("%s: %d placements, %d shapes, %s" % (ram, placed, shapes,
                                                 "an empty reference" if shapes == 0 else "a layout"))
    if placed == 0:
        fail(ram + " is not placed")

empty = sorted(cell.name for cell in layout.each_cell() if cell.bbox().empty() and cell.name != ram)
if empty:
    fail("cells without a layout: " + " ".join(empty[:10]))

if failures:
    print("GDS FAIL: %d faults" % len(failures))
    sys.exit(1)
print("GDS PASS")
