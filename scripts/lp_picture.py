# ============================================================================
# lp_picture.py : bank clock gates and their branches in layout
# ============================================================================

import re
import sys

import pya

arguments = {name: globals().get(name) for name in ("def", "lefs", "out")}
missing = [name for name, value in arguments.items() if not value]
if missing:
    print(f"FAIL lp picture: missing -rd {', '.join(missing)}")
    sys.exit(1)

BANKS        = 8
RAM_MASTER   = "fakeram_256x64"
RAM_NAME     = "u_datapath.g_bank[{}].u_bank.u_ram"
GATE_NAME    = "u_datapath.g_bank[{}].u_bank.u_gate.u_icg"
BUFFER_NAME  = re.compile(r"^bank_clock_buffer_(\d+)_(\d+)$")
CHAIN_NET    = re.compile(r"^bank_clock_(\d+)_(\d+)$")
SKIPPED      = ("DECAP", "FILLER", "TAPCELL")
WIDTH        = 1000
MARGIN       = 3.0
GATE_SIZE    = 5.0
BUFFER_SIZE  = 3.0
WIRE_WIDTH   = 1.0
LABEL_HEIGHT = 9.0
TAG_HEIGHT   = 5.0
LEGEND_TEXT  = 4.0


class PictureError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def fail(message):
    print(f"FAIL lp picture: {message}")
    sys.exit(1)


# ---------------------------------------------------------------- cell sizes
def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            raise PictureError(f"cannot read {path}: {error.strerror}")
        for line in lines:
            words = line.split()
            if words[:1] == ["MACRO"] and len(words) == 2:
                macro = words[1]
            elif macro and words[:1] == ["SIZE"] and len(words) >= 4:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words == ["END", macro]:
                macro = None
    if not sizes:
        raise PictureError(f"no MACRO SIZE in {' '.join(paths)}")
    return sizes


# ---------------------------------------------------------------- DEF
class Design:
    def __init__(self):
        self.units = None
        self.die = None
        self.components = {}
        self.terminals = {}
        self.connections = {}
        self.routes = {}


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


def read_nets(design, lines, wanted):
    # Every net's connections are read, and the routing of the branch nets
    # only; the gate output net is known by the gate pin it carries.
    for text in statements(lines, "NETS"):
        head, _, routing = text.partition(" + ")
        name = plain(head.split()[1])
        members = [(plain(instance), pin) for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        for terminal in members:
            design.terminals[terminal] = name
        if CHAIN_NET.match(name) or any(terminal in wanted for terminal in members):
            design.connections[name] = members
            design.routes[name] = routing


def read_def(path, wanted):
    design = Design()
    done = set()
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
            elif len(words) == 3 and words[0] == "COMPONENTS" and words[2] == ";":
                read_components(design, handle)
                done.add("COMPONENTS")
            elif len(words) == 3 and words[0] == "NETS" and words[2] == ";":
                read_nets(design, handle, wanted)
                done.add("NETS")
    lost = [part for part, value in (("UNITS", design.units), ("DIEAREA", design.die),
                                     ("COMPONENTS", "COMPONENTS" in done), ("NETS", "NETS" in done)) if not value]
    if lost:
        raise PictureError(f"no {', '.join(lost)} in {path}")
    return design


def wire_boxes(routing, half):
    boxes = []
    for piece in re.split(r"\b(?:ROUTED|NEW|FIXED|COVER)\b", routing)[1:]:
        patch = re.match(r"\s*\S+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+RECT\s+"
                         r"\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)", piece)
        if patch:
            x, y, left, bottom, right, top = (int(value) for value in patch.groups())
            boxes.append(pya.Box(x + left, y + bottom, x + right, y + top))
            continue
        points = []
        for x, y in re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+-?\d+)?\s*\)", piece):
            x = points[-1][0] if x == "*" else int(x)
            y = points[-1][1] if y == "*" else int(y)
            points.append((x, y))
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            boxes.append(pya.Box(min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half))
    return boxes


# ---------------------------------------------------------------- banks
def find_banks(design):
    buffers = {}
    for name in design.components:
        found = BUFFER_NAME.match(name)
        if found:
            buffers.setdefault(int(found.group(1)), {})[int(found.group(2))] = name

    banks = {}
    faults = []
    for index in range(BANKS):
        ram = RAM_NAME.format(index)
        gate = GATE_NAME.format(index)
        reasons = []
        if design.components.get(ram, ("",))[0] != RAM_MASTER:
            reasons.append(f"no {RAM_MASTER} {ram}")
        if not design.components.get(gate, ("",))[0].startswith("ICG"):
            reasons.append(f"no clock gate {gate}")

        # Chain buffers by step
        steps = buffers.get(index, {})
        chain = [steps.get(step) for step in range(max(steps, default=-1) + 1)]
        if not chain:
            reasons.append(f"no chain buffer bank_clock_buffer_{index}_*")
        for step, name in enumerate(chain):
            if name is None:
                reasons.append(f"no chain buffer bank_clock_buffer_{index}_{step}")
            elif not design.components[name][0].startswith("BUF"):
                reasons.append(f"chain cell {name} is a {design.components[name][0]}")

        # Nets from gate to SRAM
        nets = []
        if not reasons:
            output = design.terminals.get((gate, "GCLK"))
            drivers = [(gate, "GCLK")] + [(name, "Y") for name in chain]
            loads = [(name, "A") for name in chain] + [(ram, "clk")]
            names = [output] + [f"bank_clock_{index}_{step}" for step in range(len(chain))]
            for net, driver, load in zip(names, drivers, loads):
                if net is None:
                    reasons.append(f"gate {gate} drives no net")
                elif net not in design.connections:
                    reasons.append(f"no chain net {net}")
                elif driver not in design.connections[net]:
                    reasons.append(f"net {net} is not driven by {driver[0]}/{driver[1]}")
                elif load not in design.connections[net]:
                    reasons.append(f"net {net} does not reach {load[0]}/{load[1]}")
                elif not wire_boxes(design.routes[net], 0):
                    reasons.append(f"net {net} is not routed")
                else:
                    nets.append(net)

        faults += [f"bank {index}: {reason}" for reason in reasons]
        banks[index] = {"ram": ram, "gate": gate, "chain": chain, "nets": nets}
    return banks, faults


# ---------------------------------------------------------------- read
try:
    sizes = read_sizes(arguments["lefs"].split())
    wanted = {(GATE_NAME.format(index), "GCLK") for index in range(BANKS)}
    design = read_def(arguments["def"], wanted)
except PictureError as error:
    fail(str(error))

unsized = sorted({master for master, *_ in design.components.values()
                  if master not in sizes and not master.startswith(SKIPPED)})
if unsized:
    fail(f"{len(unsized)} masters have no SIZE in the LEFs, such as {unsized[0]}")

banks, faults = find_banks(design)
for fault in faults:
    print(f"FAIL {fault}")
if faults:
    fail(f"{len(faults)} fault{'s' * (len(faults) != 1)} in the bank gates, chains or SRAMs "
         f"of {arguments['def']}, no picture drawn")

units = design.units
layout = pya.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("picture")
layers = {name: layout.layer(number, 0) for number, name in
          enumerate(["die", "cell", "ram", "even", "odd", "buffer", "gate", "text"], start=1)}


def um(value):
    return int(round(value * units))


def outline(name):
    master, x, y, orient = design.components[name]
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return pya.Box(x, y, x + um(width), y + um(height))


def marker(name, size):
    centre = outline(name).center()
    half = um(size / 2)
    return pya.Box(centre.x - half, centre.y - half, centre.x + half, centre.y + half)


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

# ---------------------------------------------------------------- banks
# Neighbouring banks' wires take different colours, as some run side by
# side to the SRAMs.
wires = 0
for index, bank in banks.items():
    ram = outline(bank["ram"])
    top.shapes(layers["ram"]).insert(ram)
    label(str(index), ram.center().x, ram.center().y, LABEL_HEIGHT)

    for net in bank["nets"]:
        for box in wire_boxes(design.routes[net], um(WIRE_WIDTH / 2)):
            top.shapes(layers["odd" if index % 2 else "even"]).insert(box)
            wires += 1
    for name in bank["chain"]:
        top.shapes(layers["buffer"]).insert(marker(name, BUFFER_SIZE))

    gate = marker(bank["gate"], GATE_SIZE)
    top.shapes(layers["gate"]).insert(gate)
    label(str(index), gate.right + um(1.0), gate.center().y, TAG_HEIGHT, anchor="left")

# ---------------------------------------------------------------- legend
# Key in the notch or beside
frame = die.bbox()
notch = pya.Region(frame) - pya.Region(die)
room = max(notch.each(), key=lambda polygon: polygon.area(), default=None)
if room is not None and room.bbox().height() > um(8 * LEGEND_TEXT):
    start = pya.Point(room.bbox().left + um(8), room.bbox().top - um(8))
else:
    start = pya.Point(frame.right + um(8), frame.top - um(8))
    frame = frame.enlarged(um(70), 0).moved(um(35), 0)

entries = [("gate",   GATE_SIZE,   "bank clock gate"),
           ("buffer", BUFFER_SIZE, "chain buffer"),
           ("even",   WIRE_WIDTH,  "wires of banks 0 2 4 6"),
           ("odd",    WIRE_WIDTH,  "wires of banks 1 3 5 7"),
           ("ram",    LEGEND_TEXT, "SRAM with its bank number")]
for row, (layer, size, text) in enumerate(entries):
    y = start.y - row * um(2.2 * LEGEND_TEXT)
    x = start.x + um(GATE_SIZE / 2)
    reach = um(GATE_SIZE / 2) if layer in ("even", "odd") else um(size / 2)
    top.shapes(layers[layer]).insert(pya.Box(x - reach, y - um(size / 2), x + reach, y + um(size / 2)))
    label(text, start.x + um(GATE_SIZE + 3), y, LEGEND_TEXT, anchor="left")

# ---------------------------------------------------------------- picture
view = pya.LayoutView()
cellview = view.show_layout(layout, False)
view.max_hier()
style = {"die":    (0x000000, 0xffffff, 1, 2),
         "cell":   (0xd4d4d4, 0xd4d4d4, 0, 0),
         "ram":    (0x3060c0, 0xd0dcf4, 0, 2),
         "even":   (0xe00020, 0xe00020, 0, 0),
         "odd":    (0x0048e0, 0x0048e0, 0, 0),
         "buffer": (0x603000, 0xff9a00, 0, 1),
         "gate":   (0x000000, 0x8000c0, 0, 2),
         "text":   (0x000000, 0x000000, 0, 0)}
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
print(f"lp picture: {BANKS} gates, {sum(len(bank['chain']) for bank in banks.values())} chain buffers, "
      f"{wires} wire segments, in {arguments['out']}")
