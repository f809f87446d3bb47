# ============================================================================
# metal_picture.py : the metal fix's spares and wires in layout
# ============================================================================

import os
import re
import sys

import pya

arguments = {name: globals().get(name) for name in ("start", "final", "edit", "lefs", "out", "scripts")}
# Optional: "names" labels the design's own cells one by one
# (INSTANCE=LABEL,...), and "own" names them in the legend.
cell_names = dict(entry.split("=", 1) for entry in (globals().get("names") or "").split(",") if entry)
own_text = globals().get("own") or "read cell"
missing = [name for name, value in arguments.items() if not value]
if missing:
    print(f"FAIL metal picture: missing -rd {', '.join(missing)}")
    sys.exit(1)
sys.path.insert(0, arguments["scripts"])
sys.argv = ["metal_picture"]
import metal_layers  # noqa: E402

RAM_MASTER    = "fakeram_256x64"
SKIPPED       = ("DECAP", "FILLER", "TAPCELL")
WIDTH         = 1200
MARGIN        = 3.0
WIRE_WIDTH    = 0.5
LABEL_HEIGHT  = 3.0
LEGEND_TEXT   = 4.0
MARKER_SIZE   = 8.0


def fail(message):
    print(f"FAIL metal picture: {message}")
    sys.exit(1)


# ---------------------------------------------------------------- inputs
sizes = {}
for path in arguments["lefs"].split():
    macro = None
    for line in open(path).read().splitlines():
        words = line.split()
        if words[:1] == ["MACRO"] and len(words) == 2:
            macro = words[1]
        elif macro and words[:1] == ["SIZE"] and len(words) >= 4:
            sizes[macro] = (float(words[1]), float(words[3]))

units = None
die = None
components = {}
with open(arguments["final"]) as handle:
    section = None
    for line in handle:
        words = line.split()
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = int(words[3])
        elif words[:1] == ["DIEAREA"]:
            die = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
        elif words[:1] == ["COMPONENTS"]:
            section = "components"
        elif words[:2] == ["END", "COMPONENTS"]:
            break
        elif section:
            found = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
            if found:
                name, master, x, y, orient = found.groups()
                components[name.replace("\\", "")] = (master, int(x), int(y), orient)
if not units or not die or not components:
    fail(f"no UNITS, DIEAREA or COMPONENTS in {arguments['final']}")
if len(die) == 2:
    (x1, y1), (x2, y2) = die
    die = [(x1, y1), (x1, y2), (x2, y2), (x2, y1)]

used = set()
for line in open(arguments["edit"]).read().splitlines():
    words = line.split()
    if words[:1] == ["move"] and len(words) == 5:
        used.add(words[1])
if not used:
    fail(f"no move line in {arguments['edit']}")

start_nets, _ = metal_layers.read_def(arguments["start"])
final_nets, _ = metal_layers.read_def(arguments["final"])
added, removed = [], []
for name in sorted(set(start_nets) | set(final_nets)):
    _, before = metal_layers.routing(start_nets.get(name, []))
    _, after = metal_layers.routing(final_nets.get(name, []))
    added += [item for item in (after - before).elements() if item[1] == "wire"]
    removed += [item for item in (before - after).elements() if item[1] == "wire"]
if not added:
    fail("the fix added no wire")

# ---------------------------------------------------------------- drawing
layout = pya.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("picture")
names = ["cell", "ram", "die", "removed", "added", "used", "text"]
layers = {name: layout.layer(number, 0) for number, name in enumerate(names, start=1)}


def um(value):
    return int(round(value * units))


def outline(name):
    master, x, y, orient = components[name]
    width, height = sizes.get(master, (0.0, 0.0))
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return pya.Box(x, y, x + um(width), y + um(height))


generator = pya.TextGenerator.default_generator()


def label(text, x, y, height, anchor="centre"):
    region = generator.text(text, layout.dbu, height / generator.dheight())
    box = region.bbox()
    if anchor == "centre":
        shift = pya.Vector(x - box.center().x, y - box.center().y)
    else:
        shift = pya.Vector(x - box.left, y - box.center().y)
    top.shapes(layers["text"]).insert(region.moved(shift))


def wire(item, layer):
    (x1, y1), (x2, y2) = [(int(x), int(y)) for x, y in item[2]]
    path = pya.Path([pya.Point(x1, y1), pya.Point(x2, y2)], um(WIRE_WIDTH))
    top.shapes(layers[layer]).insert(path)


polygon = pya.Polygon([pya.Point(x, y) for x, y in die])
top.shapes(layers["die"]).insert(polygon)
for name, (master, x, y, orient) in components.items():
    if master.startswith(SKIPPED):
        continue
    top.shapes(layers["ram" if master == RAM_MASTER else "cell"]).insert(outline(name))
for item in removed:
    wire(item, "removed")
for item in added:
    wire(item, "added")

groups = {}
for name in sorted(used):
    if name not in components:
        fail(f"the edit names {name}, which the layout lacks")
    box = outline(name).enlarged(um(0.6), um(0.6))
    top.shapes(layers["used"]).insert(box)
    found = re.match(r"^spare_g(\d+)_", name)
    key = f"g{found.group(1)}" if found else cell_names.get(name, "read")
    groups[key] = groups.get(key, pya.Box()) + box
for key, box in groups.items():
    label(key, box.center().x, box.top + um(LABEL_HEIGHT), LABEL_HEIGHT)

# ---------------------------------------------------------------- legend
frame = polygon.bbox()
notch = pya.Region(frame) - pya.Region(polygon)
room = max(notch.each(), key=lambda part: part.area(), default=None)
if room is None or room.bbox().height() < um(10 * LEGEND_TEXT):
    fail("no room for the legend in the notch")
start = pya.Point(room.bbox().left + um(8), room.bbox().top - um(8))
entries = [("added", "wire added by the fix"), ("removed", "wire removed by the fix"),
           ("used", f"spare or {own_text} used"), ("ram", "SRAM"), ("cell", "standard cell")]
for row, (layer, text) in enumerate(entries):
    centre = pya.Point(start.x + um(MARKER_SIZE / 2), start.y - row * um(2.4 * LEGEND_TEXT))
    half = um(MARKER_SIZE / 2)
    top.shapes(layers[layer]).insert(pya.Box(centre.x - half, centre.y - um(LEGEND_TEXT / 2),
                                             centre.x + half, centre.y + um(LEGEND_TEXT / 2)))
    label(text, start.x + um(MARKER_SIZE + 3), centre.y, LEGEND_TEXT, anchor="left")

view = pya.LayoutView()
cellview = view.show_layout(layout, False)
view.max_hier()
style = {"cell":    (0xdadada, 0xdadada, 0, 0),
         "ram":     (0x3060c0, 0xd0dcf4, 0, 2),
         "die":     (0x000000, 0xffffff, 1, 2),
         "removed": (0x2060ff, 0x2060ff, 0, 1),
         "added":   (0xe00000, 0xe00000, 0, 1),
         "used":    (0x000000, 0xffb000, 0, 2),
         "text":    (0x000000, 0x000000, 0, 0)}
view.clear_layers()
for name, (frame_color, fill_color, dither, width) in style.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{names.index(name) + 1}/0@{cellview + 1}"
    properties.frame_color = frame_color
    properties.fill_color = fill_color
    properties.dither_pattern = dither
    properties.width = width
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
area = frame.to_dtype(layout.dbu).enlarged(MARGIN, MARGIN)
view.zoom_box(area)
view.save_image(arguments["out"], WIDTH, int(WIDTH * area.height() / area.width()))
print(f"metal picture: {len(used)} cells used, {len(added)} wire segments added, "
      f"{len(removed)} removed, in {arguments['out']}")
