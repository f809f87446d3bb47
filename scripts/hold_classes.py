#!/usr/bin/env python3
# ============================================================================
# hold_classes.py : hold buffers of a netlist counted by path class
# ============================================================================
"""Follows each chain of hold buffers (HB cells) of a flat netlist from the
pin that drives it to the pins it feeds, and counts the buffers and their
area by the class of the path.

usage: hold_classes.py NETLIST.v [LEF ...]
"""

import re
import sys
from collections import Counter, defaultdict

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "rd_out"}


def fail(message):
    sys.exit(f"hold_classes: {message}")


if len(sys.argv) < 2:
    fail("usage: hold_classes.py NETLIST.v [LEF ...]")

# ---------------------------------------------------------------- cell areas
area = {}
for lef in sys.argv[2:]:
    for name, width, height in re.findall(
            r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", open(lef).read(), re.MULTILINE | re.DOTALL):
        area[name] = float(width) * float(height)

# ---------------------------------------------------------------- netlist
text = open(sys.argv[1]).read()
ports = {}
for direction, body in re.findall(r"^\s*(input|output)\s+(?:\[[^\]]*\]\s*)?([^;]+);", text, re.MULTILINE):
    for name in body.split(","):
        ports[name.strip()] = direction

drivers = {}
sinks = defaultdict(list)
cells = {}
instance_pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
pin_pattern = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.DOTALL)
for master, instance, body in instance_pattern.findall(text):
    if master in ("module", "input", "output", "wire", "assign"):
        continue
    cells[instance] = master
    for pin, net in pin_pattern.findall(body):
        for bit in re.split(r"\s*,\s*", net.strip("{} \n")):
            bit = bit.strip()
            if not bit:
                continue
            if pin in OUTPUT_PINS:
                drivers[bit] = (instance, pin)
            else:
                sinks[bit].append((instance, pin))
if not cells:
    fail(f"no cell instances in {sys.argv[1]}")
port_bits = {}
for net in set(drivers) | set(sinks):
    base = net.split("[")[0]
    if base in ports:
        port_bits[net] = ports[base]
for name, direction in list(ports.items()) + list(port_bits.items()):
    if direction == "input":
        drivers[name] = ("port", name)
    else:
        sinks[name].append(("port", name))


def is_hold(instance):
    return re.fullmatch(r"hold\d+", instance) is not None


buffer_inputs = {}
for net, pins in sinks.items():
    for instance, pin in pins:
        if pin == "A" and cells.get(instance, "").startswith(("BUF", "CKINV", "INV", "HB")):
            buffer_inputs[instance] = net

outputs = {}
inputs = {}
for net, (instance, pin) in drivers.items():
    if is_hold(instance):
        outputs[instance] = net
for net, pins in sinks.items():
    for instance, pin in pins:
        if is_hold(instance):
            inputs[instance] = net

# ---------------------------------------------------------------- classes
def source_of(net):
    instance, pin = drivers.get(net, ("undriven", net))
    while is_hold(instance):
        instance, pin = drivers.get(inputs[instance], ("undriven", inputs[instance]))
    return instance, pin


clock_pins = {}
for net, pins in sinks.items():
    for instance, pin in pins:
        if pin == "CLK":
            clock_pins[instance] = net


def gate_of(instance):
    """The clock gate or clock port at the root of a flop's clock net."""
    net = clock_pins.get(instance)
    while net is not None:
        driver, pin = drivers.get(net, ("undriven", net))
        if driver == "port" or cells.get(driver, "").startswith("ICG") or driver == "undriven":
            return driver if driver != "port" else pin
        net = buffer_inputs.get(driver)
    return None


def class_of(source, sink):
    instance, pin = sink
    if instance == "port":
        return "output port"
    if source[0] == "port":
        return "scan input port" if source[1].startswith("scan_in") else "input port"
    master = cells[instance]
    if master.startswith("fakeram"):
        return "SRAM input"
    if "sync" in instance or "sync" in source[0]:
        return "crossing or synchronizer"
    # a scan link runs straight from QN to SI, so its source is the flop
    if pin == "SI":
        same = gate_of(source[0]) == gate_of(instance)
        return "scan shift (SI), " + ("same clock gate" if same else "other clock gate")
    if pin == "SE":
        return "scan enable"
    if master.startswith(("SDF", "DFF", "DHL", "DLL")):
        return "register D"
    if master.startswith("ICG"):
        return "clock gate enable"
    return "logic input"


counts = Counter()
areas = Counter()
for instance in sorted(cell for cell in cells if is_hold(cell)):
    if instance not in outputs:
        fail(f"hold buffer {instance} drives no net")
    # the class of a chain is taken at its last buffer
    net = outputs[instance]
    ends = [pin for pin in sinks.get(net, []) if not is_hold(pin[0])]
    if not ends and not any(is_hold(pin[0]) for pin in sinks.get(net, [])):
        fail(f"hold buffer {instance} feeds nothing")
    source = source_of(net)
    end = ends[0] if ends else None
    if end is None:
        # inner buffer: follow the chain to its end
        walk = instance
        while True:
            following = [pin for pin in sinks[outputs[walk]] if is_hold(pin[0])]
            ends = [pin for pin in sinks[outputs[walk]] if not is_hold(pin[0])]
            if ends or not following:
                break
            walk = following[0][0]
        end = ends[0] if ends else ("port", "none")
    label = class_of(source, end)
    counts[label] += 1
    areas[label] += area.get(cells[instance], 0.0)

total = sum(counts.values())
if total == 0:
    fail("no hold buffers found")
print(f"{'class':<34} {'buffers':>8} {'share':>7} {'area um2':>10}")
for label, count in counts.most_common():
    print(f"{label:<34} {count:>8} {100 * count / total:>6.1f}% {areas[label]:>10.1f}")
print(f"{'total':<34} {total:>8} {100.0:>6.1f}% {sum(areas.values()):>10.1f}")
print(f"cells in the netlist: {len(cells)}")
