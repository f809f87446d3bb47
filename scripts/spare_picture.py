# ============================================================================
# spare_picture.py : spare groups, their clocks and reach in layout
# ============================================================================

import math
import re
import sys

import pya

arguments = {name: globals().get(name) for name in ("def", "lefs", "out")}
missing = [name for name, value in arguments.items() if not value]
if missing:
    print(f"FAIL spare picture: missing -rd {', '.join(missing)}")
    sys.exit(1)

RAM_MASTER    = "fakeram_256x64"
SPARE_NAME    = re.compile(r"^spare_g(\d+)_(\w+)$")
FLOPS         = ("dff0", "dff1")
CLOCKS        = ("clk", "ring_clk")
SKIPPED       = ("DECAP", "FILLER", "TAPCELL")
TRACE_DEPTH   = 32
REACH         = 18.0
WIDTH         = 1200
MARGIN        = 3.0
MARKER_SIZE   = 8.0
NUMBER_HEIGHT = 3.0
LEGEND_TEXT   = 4.0
CIRCLE_POINTS = 96


class PictureError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def fail(message):
    print(f"FAIL spare picture: {message}")
    sys.exit(1)


# ---------------------------------------------------------------- library
class Library:
    def __init__(self):
        self.sizes = {}
        self.inputs = {}
        self.outputs = {}


def read_library(paths):
    library = Library()
    for path in paths:
        macro = None
        pin = None
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            raise PictureError(f"cannot read {path}: {error.strerror}")
        for line in lines:
            words = line.split()
            if words[:1] == ["MACRO"] and len(words) == 2:
                macro = words[1]
                library.inputs[macro] = []
                library.outputs[macro] = []
            elif not macro:
                continue
            elif words[:1] == ["SIZE"] and len(words) >= 4:
                library.sizes[macro] = (float(words[1]), float(words[3]))
            elif words[:1] == ["PIN"] and len(words) == 2:
                pin = words[1]
            elif pin and words[:2] == ["DIRECTION", "INPUT"]:
                library.inputs[macro].append(pin)
            elif pin and words[:2] == ["DIRECTION", "OUTPUT"]:
                library.outputs[macro].append(pin)
            elif words == ["END", macro]:
                macro = None
                pin = None
    if not library.sizes:
        raise PictureError(f"no MACRO SIZE in {' '.join(paths)}")
    return library


# ---------------------------------------------------------------- DEF
class Design:
    def __init__(self):
        self.units = None
        self.die = None
        self.components = {}
        self.input_ports = set()
        self.nets = {}
        self.terminals = {}


def statements(lines, section):
    text = []
    for line in lines:
        words = line.split()
        if not text and words[:2] == ["END", section]:
            return
        if not text and not words:
            continue
        text.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []
    raise PictureError(f"no END {section}, the DEF is cut short")


def read_components(design, lines):
    pattern = re.compile(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    for text in statements(lines, "COMPONENTS"):
        found = pattern.match(text.strip())
        if found:
            name, master, x, y, orient = found.groups()
            design.components[plain(name)] = (master, int(x), int(y), orient)


def read_pins(design, lines):
    for text in statements(lines, "PINS"):
        name = re.match(r"\s*-\s+(\S+)", text)
        if name and re.search(r"\+\s+DIRECTION\s+INPUT\b", text):
            design.input_ports.add(plain(name.group(1)))


# Routing is cut off at the first " + ", so that only the pin pairs of the
# head are read as connections.
def read_nets(design, lines):
    for text in statements(lines, "NETS"):
        head = text.partition(" + ")[0].rstrip(" ;")
        name = plain(head.split()[1])
        members = [(plain(instance), pin) for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        design.nets[name] = members
        for terminal in members:
            design.terminals[terminal] = name


def read_def(path):
    design = Design()
    done = set()
    sections = {"COMPONENTS": read_components, "PINS": read_pins, "NETS": read_nets}
    try:
        handle = open(path)
    except OSError as error:
        raise PictureError(f"cannot read {path}: {error.strerror}")
    with handle:
        for line in handle:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                design.units = int(words[3])
            elif words[:1] == ["DIEAREA"]:
                points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                if len(points) == 2:
                    (x1, y1), (x2, y2) = points
                    points = [(x1, y1), (x1, y2), (x2, y2), (x2, y1)]
                design.die = points
            elif len(words) == 3 and words[0] in sections and words[2] == ";":
                sections[words[0]](design, handle)
                done.add(words[0])
    lost = [part for part, value in (("UNITS", design.units), ("DIEAREA", design.die)) if not value]
    lost += [section for section in sections if section not in done]
    if lost:
        raise PictureError(f"no {', '.join(lost)} in {path}")
    return design


# ---------------------------------------------------------------- clocks
# A flip-flop's clock is the input port found by walking from its CLK pin
# to each net's driver, through cells with exactly one input (the tree's
# buffers and inverters). Any other driver stops the walk as a fault.
def clock_of(design, library, flop):
    net = design.terminals.get((flop, "CLK"))
    if net is None:
        raise PictureError(f"{flop}/CLK is unconnected")
    for _ in range(TRACE_DEPTH):
        members = design.nets[net]
        ports = [pin for instance, pin in members if instance == "PIN" and pin in design.input_ports]
        if ports:
            return ports[0]
        drivers = [(instance, pin) for instance, pin in members
                   if instance in design.components and pin in library.outputs.get(design.components[instance][0], ())]
        if len(drivers) != 1:
            raise PictureError(f"clock of {flop} stops at net {net}, which has {len(drivers)} drivers and no input port")
        instance, pin = drivers[0]
        master = design.components[instance][0]
        inputs = library.inputs.get(master, [])
        if len(inputs) != 1:
            raise PictureError(f"clock of {flop} stops at {instance} ({master}) driving net {net}")
        net = design.terminals.get((instance, inputs[0]))
        if net is None:
            raise PictureError(f"clock of {flop} stops at {instance}/{inputs[0]}, which is unconnected")
    raise PictureError(f"clock of {flop} passes more than {TRACE_DEPTH} buffers")


def find_groups(design, library):
    members = {}
    for name in design.components:
        found = SPARE_NAME.match(name)
        if found:
            members.setdefault(found.group(1), {})[found.group(2)] = name

    groups = {}
    faults = []
    for number, cells in sorted(members.items()):
        clocks = set()
        for kind in FLOPS:
            if kind not in cells:
                faults.append(f"group {number}: no flip-flop spare_g{number}_{kind}")
                continue
            try:
                clocks.add(clock_of(design, library, cells[kind]))
            except PictureError as error:
                faults.append(f"group {number}: {error}")
        if len(clocks) > 1:
            faults.append(f"group {number}: flip-flops on different clocks {' '.join(sorted(clocks))}")
        elif clocks and not clocks <= set(CLOCKS):
            faults.append(f"group {number}: flip-flops on {clocks.pop()}, neither {' nor '.join(CLOCKS)}")
        elif clocks:
            groups[number] = {"cells": sorted(cells.values()), "clock": clocks.pop()}
    return groups, faults


# ---------------------------------------------------------------- read
try:
    library = read_library(arguments["lefs"].split())
    design = read_def(arguments["def"])
except PictureError as error:
    fail(str(error))

unsized = sorted({master for master, *_ in design.components.values()
                  if master not in library.sizes and not master.startswith(SKIPPED)})
if unsized:
    fail(f"{len(unsized)} masters have no SIZE in the LEFs, such as {unsized[0]}")

rams = sorted(name for name, (master, *_) in design.components.items() if master == RAM_MASTER)
groups, faults = find_groups(design, library)
if not rams:
    faults.append(f"no {RAM_MASTER} SRAM")
if not groups and not faults:
    faults.append("no spare group (no spare_gNN_<kind> component)")
for fault in faults:
    print(f"FAIL {fault}")
if faults:
    fail(f"{len(faults)} fault{'s' * (len(faults) != 1)} in the spare groups or SRAMs "
         f"of {arguments['def']}, no picture drawn")

units = design.units
layout = pya.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("picture")
layers = {name: layout.layer(number, 0) for number, name in
          enumerate(["cell", "ram", "reach", "die", "clk", "ring_clk", "text"], start=1)}


def um(value):
    return int(round(value * units))


def outline(name):
    master, x, y, orient = design.components[name]
    width, height = library.sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return pya.Box(x, y, x + um(width), y + um(height))


def circle(centre, radius):
    return pya.Polygon([pya.Point(centre.x + radius * math.cos(2 * math.pi * step / CIRCLE_POINTS),
                                  centre.y + radius * math.sin(2 * math.pi * step / CIRCLE_POINTS))
                        for step in range(CIRCLE_POINTS)])


generator = pya.TextGenerator.default_generator()


# Text goes in as polygons, so that it scales with the layout rather than
# keeping the viewer's fixed font size.
def label(text, x, y, height, anchor="centre"):
    region = generator.text(text, layout.dbu, height / generator.dheight())
    box = region.bbox()
    if anchor == "centre":
        shift = pya.Vector(x - box.center().x, y - box.center().y)
    else:
        shift = pya.Vector(x - box.left, y - box.center().y)
    top.shapes(layers["text"]).insert(region.moved(shift))


# ---------------------------------------------------------------- block
die = pya.Polygon([pya.Point(x, y) for x, y in design.die])
top.shapes(layers["die"]).insert(die)
for name, (master, x, y, orient) in design.components.items():
    if master.startswith(SKIPPED) or master == RAM_MASTER:
        continue
    top.shapes(layers["cell"]).insert(outline(name))
for name in rams:
    top.shapes(layers["ram"]).insert(outline(name))

# ---------------------------------------------------------------- groups
# Reach circles are clipped to the die. The die outline is drawn over
# them and the markers over both, so that no circle crosses a number.
inside = pya.Region(die)
centres = {}
for number, group in groups.items():
    box = pya.Box()
    for name in group["cells"]:
        box += outline(name)
    centres[number] = box.center()
    top.shapes(layers["reach"]).insert(pya.Region(circle(box.center(), um(REACH))) & inside)

for number, group in groups.items():
    top.shapes(layers[group["clock"]]).insert(circle(centres[number], um(MARKER_SIZE / 2)))
    label(number, centres[number].x, centres[number].y, NUMBER_HEIGHT)

# ---------------------------------------------------------------- legend
# Key in the notch or beside
frame = die.bbox()
notch = pya.Region(frame) - inside
room = max(notch.each(), key=lambda polygon: polygon.area(), default=None)
if room is not None and room.bbox().height() > um(10 * LEGEND_TEXT):
    start = pya.Point(room.bbox().left + um(8), room.bbox().top - um(8))
else:
    start = pya.Point(frame.right + um(8), frame.top - um(8))
    frame = frame.enlarged(um(45), 0).moved(um(45), 0)

entries = [("clk",      "spare group on clk"),
           ("ring_clk", "spare group on ring_clk"),
           ("reach",    f"{REACH:g} um reach of a group"),
           ("ram",      "SRAM"),
           ("cell",     "standard cell")]
for row, (layer, text) in enumerate(entries):
    centre = pya.Point(start.x + um(MARKER_SIZE / 2), start.y - row * um(2.4 * LEGEND_TEXT))
    half = um(MARKER_SIZE / 2)
    if layer in ("clk", "ring_clk", "reach"):
        top.shapes(layers[layer]).insert(circle(centre, half))
    else:
        top.shapes(layers[layer]).insert(pya.Box(centre.x - half, centre.y - um(LEGEND_TEXT / 2),
                                                 centre.x + half, centre.y + um(LEGEND_TEXT / 2)))
    label(text, start.x + um(MARKER_SIZE + 3), centre.y, LEGEND_TEXT, anchor="left")

# ---------------------------------------------------------------- picture
view = pya.LayoutView()
cellview = view.show_layout(layout, False)
view.max_hier()
style = {"cell":     (0xdadada, 0xdadada, 0, 0),
         "ram":      (0x3060c0, 0xd0dcf4, 0, 2),
         "reach":    (0x7fa8d8, 0xffffff, 1, 1),
         "die":      (0x000000, 0xffffff, 1, 2),
         "clk":      (0x000000, 0xff9a00, 0, 2),
         "ring_clk": (0x000000, 0xc060ff, 0, 2),
         "text":     (0x000000, 0x000000, 0, 0)}
view.clear_layers()
for name, (frame_color, fill_color, dither, width) in style.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{list(layers).index(name) + 1}/0@{cellview + 1}"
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
on_ring = sorted(number for number, group in groups.items() if group["clock"] == "ring_clk")
print(f"spare picture: {len(groups)} groups, {len(groups) - len(on_ring)} on clk, {len(on_ring)} on ring_clk "
      f"({' '.join(on_ring)}), {len(rams)} SRAMs, in {arguments['out']}")
