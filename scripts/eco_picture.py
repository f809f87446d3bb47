# ============================================================================
# eco_picture.py : the ECO's gates and wires in the routed layout
# ============================================================================
# klayout -zz -r scripts/eco_picture.py -rd def=ROUTED.def -rd lefs="A.lef B.lef"
#     -rd out=PICTURE.png -rd area="x1 y1 x2 y2" (um)
#
# Cells are drawn as outlines, the new gates filled, the fill put back
# around them hatched, and the wires of the new nets on top.

import os
import re
import sys
import tempfile

import pya

arguments = {name: globals().get(name) for name in ("def", "lefs", "out", "area")}
missing = [name for name, value in arguments.items() if not value]
if missing:
    print(f"FAIL eco picture: missing -rd {', '.join(missing)}")
    sys.exit(1)

# ---------------------------------------------------------------- cell sizes
sizes = {}
for path in arguments["lefs"].split():
    macro = None
    for line in open(path):
        match = re.match(r"^\s*MACRO\s+(\S+)", line)
        if match:
            macro = match.group(1)
            continue
        match = re.match(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)", line)
        if match and macro:
            sizes[macro] = (float(match.group(1)), float(match.group(2)))

# ---------------------------------------------------------------- DEF
text = open(arguments["def"]).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M).group(1)

layout = pya.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("picture")
layers = {name: layout.layer(index, 0) for index, name in
          enumerate(["cell", "macro", "eco", "fill", "wire"], start=1)}

counts = {"eco": 0, "fill": 0}
for entry in components.split(";"):
    match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
    if not match:
        continue
    name, master, x, y, orient = match.groups()
    if master not in sizes:
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = pya.Box(int(x), int(y), int(x) + int(width * units), int(y) + int(height * units))
    if name.startswith("eco_"):
        kind = "eco"
    elif name.startswith("ECOFILL_"):
        kind = "fill"
    elif master.startswith(("DECAP", "FILLER", "TAPCELL")):
        continue
    elif master.startswith("fakeram"):
        kind = "macro"
    else:
        kind = "cell"
    if kind in counts:
        counts[kind] += 1
    top.shapes(layers[kind]).insert(box)

# Wires of the nets that the edit made, by their routed segments.
wires = 0
for entry in nets.split(";"):
    match = re.match(r"\s*-\s+(\S+)", entry)
    if not match or not match.group(1).startswith("eco_"):
        continue
    for segment in re.finditer(r"(?:ROUTED|NEW)\s+(\S+)\s+((?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+[-\d*]+)?\s*\)\s*)+)", entry):
        points = []
        for point in re.finditer(r"\(\s*([-\d*]+)\s+([-\d*]+)", segment.group(2)):
            x = points[-1][0] if point.group(1) == "*" else int(point.group(1))
            y = points[-1][1] if point.group(2) == "*" else int(point.group(2))
            points.append((x, y))
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            half = int(0.03 * units)
            top.shapes(layers["wire"]).insert(pya.Box(min(x1, x2) - half, min(y1, y2) - half,
                                                      max(x1, x2) + half, max(y1, y2) + half))
            wires += 1

if counts["eco"] == 0:
    print(f"FAIL eco picture: no ECO gate in {arguments['def']}")
    sys.exit(1)

# ---------------------------------------------------------------- picture
# The drawing goes through a scratch GDS.
scratch = os.path.join(tempfile.mkdtemp(), "picture.gds")
layout.write(scratch)
view = pya.LayoutView()
index = view.load_layout(scratch, True)
view.max_hier()
style = {"cell": (0x9a9a9a, 0xd8d8d8, 0), "macro": (0x3060c0, 0xc0d0f0, 0), "eco": (0xe02020, 0xff4040, 0),
         "fill": (0xe08000, 0xffd080, 0), "wire": (0x0090d0, 0x00a0e0, 0)}
view.clear_layers()
for name, (frame, fill, dither) in style.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{list(layers).index(name) + 1}/0@{index + 1}"
    properties.frame_color = frame
    properties.fill_color = fill
    properties.dither_pattern = dither
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
x1, y1, x2, y2 = (float(value) for value in arguments["area"].split())
view.zoom_box(pya.DBox(x1, y1, x2, y2))
view.save_image(arguments["out"], 1000, int(1000 * (y2 - y1) / (x2 - x1)))
print(f"eco picture: {counts['eco']} new gates, {counts['fill']} fill cells put back, {wires} wire segments, "
      f"in {arguments['out']}")
