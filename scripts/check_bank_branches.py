#!/usr/bin/env python3
# ============================================================================
# check_bank_branches.py : each SRAM clocked by its own bank gate
# ============================================================================
"""Follows the clock pin of every bank SRAM in a placed or routed DEF back
to its driver. The way must pass buffers only and end at the GCLK pin of the
same bank's clock gate, whose CLK pin must sit on the ungated clk tree and
whose ENA pin must be driven by logic.

usage: check_bank_branches.py DESIGN.def LEF [LEF ...]
"""

import re
import sys
from collections import deque

RAM_MASTER = "fakeram_256x64"
BANKS = 8
CLOCK_PORT = "clk"
PASS_THROUGH = re.compile(r"^(BUF|HB|INV)")


class DefError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


# ---------------------------------------------------------------- LEF
def read_lefs(paths):
    """Pin directions by master and pin name."""
    directions = {}
    for path in paths:
        macro = pin = None
        skipping = False
        found = 0
        try:
            with open(path) as handle:
                lines = handle.read().splitlines()
        except OSError as error:
            raise DefError(f"cannot read {path}: {error.strerror}")
        for line in lines:
            words = line.split()
            if not words:
                continue
            if skipping:
                skipping = words[:2] != ["END", "PROPERTYDEFINITIONS"]
                continue
            if words[0] == "PROPERTYDEFINITIONS":
                skipping = True
            elif words[0] == "MACRO" and len(words) == 2:
                macro = words[1]
                directions[macro] = {}
                found += 1
            elif macro and words[0] == "PIN" and len(words) == 2:
                pin = words[1]
            elif pin and words[0] == "DIRECTION":
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) == 2:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
        if not found:
            raise DefError(f"no MACRO in {path}")
    return directions


# ---------------------------------------------------------------- DEF
class Design:
    def __init__(self):
        self.masters = {}
        self.ports = {}
        self.nets = {}
        self.terminals = {}


def statements(lines, section):
    """Statements of one DEF section as (first line number, text)."""
    text = []
    start = 0
    for number, line in lines:
        words = line.split()
        if not text:
            if words[:2] == ["END", section]:
                return
            if not words:
                continue
            if words[0] != "-":
                raise DefError(f"line {number}: unparsed in {section}: {line.strip()[:80]!r}")
            start = number
        text.append(line)
        if ";" in words:
            yield start, " ".join(text)
            text = []
    raise DefError(f"no END {section}")


def read_components(design, lines, declared):
    for number, text in statements(lines, "COMPONENTS"):
        words = text.split()
        if len(words) < 4 or words[-1] != ";":
            raise DefError(f"line {number}: unparsed component: {text.strip()[:80]!r}")
        if words[1] in design.masters:
            raise DefError(f"line {number}: component {plain(words[1])} given twice")
        design.masters[words[1]] = words[2]
    if len(design.masters) != declared:
        raise DefError(f"COMPONENTS declares {declared}, {len(design.masters)} read")


def read_pins(design, lines, declared):
    count = 0
    for number, text in statements(lines, "PINS"):
        found = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)", text)
        if not found:
            raise DefError(f"line {number}: unparsed pin: {text.strip()[:80]!r}")
        direction = re.search(r"\+\s+DIRECTION\s+(\S+)", text)
        design.ports[found.group(1)] = (found.group(2), direction.group(1) if direction else None)
        count += 1
    if count != declared:
        raise DefError(f"PINS declares {declared}, {count} read")


def read_nets(design, lines, declared):
    # Only the connections are read. The routing that follows the first
    # '+' is skipped line by line up to the closing ';', which keeps a
    # routed DEF of a million lines to a few seconds.
    count = 0
    name = None
    start = 0
    depth = 0
    members = []
    in_routing = False
    for number, line in lines:
        if in_routing:
            if ";" not in line:
                continue
            words = line.split()
            if words[-1] != ";" or words.count(";") != 1:
                raise DefError(f"line {number}: unparsed net end: {line.strip()[:80]!r}")
            in_routing = False
            name = None
            continue

        words = line.split()
        if name is None:
            if not words:
                continue
            if words[:2] == ["END", "NETS"]:
                if count != declared:
                    raise DefError(f"NETS declares {declared}, {count} read")
                return
            if words[0] != "-" or len(words) < 2:
                raise DefError(f"line {number}: unparsed in NETS: {line.strip()[:80]!r}")
            name = words[1]
            if name in design.nets:
                raise DefError(f"line {number}: net {plain(name)} given twice")
            start = number
            members = []
            design.nets[name] = members
            count += 1
            words = words[2:]

        index = 0
        while index < len(words):
            word = words[index]
            if depth == 0 and word == "(":
                group = []
                depth = 1
            elif depth == 1 and word == ")":
                if len(group) == 4 and group[2:] == ["+", "SYNTHESIZED"]:
                    group = group[:2]
                if len(group) != 2 or group[0] == "*":
                    raise DefError(f"line {start}: unparsed connection of net {plain(name)}: {group}")
                terminal = tuple(group)
                if terminal in design.terminals:
                    raise DefError(f"line {start}: {plain(terminal[0])}/{terminal[1]} on two nets")
                design.terminals[terminal] = name
                members.append(terminal)
                depth = 0
            elif depth == 1:
                group.append(word)
            elif word == ";":
                if index != len(words) - 1:
                    raise DefError(f"line {number}: unparsed after the end of net {plain(name)}")
                name = None
            elif word == "+":
                in_routing = ";" not in words[index:]
                if not in_routing:
                    if words[-1] != ";" or words[index:].count(";") != 1:
                        raise DefError(f"line {number}: unparsed net end: {line.strip()[:80]!r}")
                    name = None
                break
            else:
                raise DefError(f"line {number}: unparsed in net {plain(name)}: {word!r}")
            index += 1
    raise DefError("no END NETS")


def read_def(path):
    design = Design()
    readers = {"COMPONENTS": read_components, "PINS": read_pins, "NETS": read_nets}
    done = set()
    try:
        handle = open(path)
    except OSError as error:
        raise DefError(f"cannot read {path}: {error.strerror}")
    with handle:
        lines = enumerate(handle, start=1)
        for number, line in lines:
            words = line.split()
            if len(words) == 3 and words[0] in readers and words[2] == ";":
                if words[0] in done:
                    raise DefError(f"line {number}: second {words[0]} section")
                readers[words[0]](design, lines, int(words[1]))
                done.add(words[0])
    missing = set(readers) - done
    if missing:
        raise DefError(f"no {' or '.join(sorted(missing))} section in {path}")
    return design


# ---------------------------------------------------------------- connectivity
class Netlist:
    def __init__(self, design, directions):
        self.design = design
        self.directions = directions
        unknown = sorted(set(design.masters.values()) - set(directions))
        if unknown:
            raise DefError(f"{len(unknown)} masters have no LEF macro, such as {unknown[0]}")

    def master(self, instance):
        return self.design.masters.get(instance)

    def net(self, instance, pin):
        return self.design.terminals.get((instance, pin))

    def is_driver(self, terminal):
        instance, pin = terminal
        if instance == "PIN":
            port = self.design.ports.get(pin)
            if port is None:
                raise DefError(f"net reaches port {pin}, which PINS does not hold")
            return port[1] == "INPUT"
        master = self.master(instance)
        if master is None:
            raise DefError(f"net reaches {plain(instance)}, which COMPONENTS does not hold")
        direction = self.directions[master].get(pin)
        if direction is None:
            raise DefError(f"pin {pin} of {master} has no direction in the LEFs")
        return direction == "OUTPUT"

    def split(self, net):
        members = self.design.nets[net]
        drivers = [terminal for terminal in members if self.is_driver(terminal)]
        loads = [terminal for terminal in members if terminal not in drivers]
        return drivers, loads

    def clock_tree(self, port):
        """Nets reached from the port through buffers alone, with depth."""
        for net, members in self.design.nets.items():
            if ("PIN", port) in members:
                break
        else:
            raise DefError(f"no net on port {port}")
        depths = {net: 0}
        waiting = deque([net])
        while waiting:
            net = waiting.popleft()
            for instance, pin in self.design.nets[net]:
                if pin != "A" or not (self.master(instance) or "").startswith("BUF"):
                    continue
                output = self.net(instance, "Y")
                if output is not None and output not in depths:
                    depths[output] = depths[net] + 1
                    waiting.append(output)
        return depths

    def source(self, net):
        """First cell behind a net that is no buffer or inverter."""
        passed = 0
        seen = set()
        while net not in seen:
            seen.add(net)
            drivers, _ = self.split(net)
            if len(drivers) != 1:
                return None, passed
            instance, pin = drivers[0]
            if instance == "PIN" or not PASS_THROUGH.match(self.master(instance)):
                return drivers[0], passed
            net = self.net(instance, "A")
            passed += 1
            if net is None:
                return None, passed
        return None, passed


def describe_source(netlist, terminal, passed):
    if terminal is None:
        return "no single driver"
    instance, pin = terminal
    if instance == "PIN":
        text = f"port {pin}"
    else:
        master = netlist.master(instance)
        kind = "register" if "CLK" in netlist.directions[master] else "cell"
        text = f"{kind} {plain(instance)} ({master})"
    if passed:
        text += f" through {passed} buffer or inverter stage{'s' * (passed != 1)}"
    return text


# ---------------------------------------------------------------- one bank
def check_bank(netlist, tree, ram):
    reasons = []
    details = []
    gate = re.sub(r"\.u_ram$", ".u_gate.u_icg", ram)
    if gate == ram:
        return [f"SRAM {plain(ram)} is not named as a bank wrapper's u_ram"], details, None, None, 0

    # Chain from the SRAM pin back to the gate
    buffers = []
    load = (ram, "clk")
    net = netlist.net(*load)
    reached_gate = False
    if net is None:
        reasons.append(f"clk pin of {plain(ram)} is unconnected")
    seen = set()
    while net is not None:
        if net in seen:
            reasons.append(f"chain loops at net {plain(net)}")
            break
        seen.add(net)
        drivers, loads = netlist.split(net)
        here = f"{plain(load[0])}/{load[1]}"
        if loads != [load]:
            if net in tree:
                reasons.append(f"chain hung on ungated clk tree net {plain(net)} at {here}, "
                               f"no gate between the tree and the SRAM")
            else:
                others = [f"{plain(i)}/{p}" for i, p in loads if (i, p) != load]
                reasons.append(f"chain net {plain(net)} at {here} has {len(loads)} loads, "
                               f"also {', '.join(others[:3])}")
            break
        if len(drivers) != 1:
            reasons.append(f"chain net {plain(net)} at {here} has {len(drivers)} drivers")
            break
        instance, pin = drivers[0]
        master = netlist.master(instance) or ""
        if instance == "PIN":
            reasons.append(f"chain reaches port {pin} through {len(buffers)} buffers, no gate")
            break
        if master.startswith("BUF") and pin == "Y":
            buffers.append(instance)
            load = (instance, "A")
            net = netlist.net(*load)
            if net is None:
                reasons.append(f"input A of chain buffer {plain(instance)} is unconnected")
            continue
        if master.startswith("ICG") and pin == "GCLK":
            if instance != gate:
                reasons.append(f"chain ends at gate {plain(instance)}, not at its own {plain(gate)}")
            else:
                reached_gate = True
            break
        reasons.append(f"chain net {plain(net)} is driven by {plain(instance)}/{pin} ({master}), "
                       f"neither a buffer nor a clock gate")
        break
    if reached_gate and not buffers:
        reasons.append("gate drives the SRAM clock pin with no chain buffer, "
                       "which cannot meet the clock pin slew")

    # Gate itself
    gate_cell = netlist.master(gate)
    if gate_cell is None:
        reasons.append(f"gate {plain(gate)} is missing")
        return reasons, details, gate, gate_cell, len(buffers)
    if not gate_cell.startswith("ICG"):
        reasons.append(f"gate {plain(gate)} is a {gate_cell}, not a clock gate")
        return reasons, details, gate, gate_cell, len(buffers)
    if not reached_gate:
        output = netlist.net(gate, "GCLK")
        loads = netlist.split(output)[1] if output else []
        if not loads:
            reasons.append(f"gate {plain(gate)} drives nothing")

    clock = netlist.net(gate, "CLK")
    if clock is None:
        reasons.append("gate CLK pin is unconnected")
    elif clock not in tree:
        source, passed = netlist.source(clock)
        reasons.append(f"gate CLK net {plain(clock)} is not on the clk tree, "
                       f"it comes from {describe_source(netlist, source, passed)}")
    else:
        details.append(f"CLK on {plain(clock)}, {tree[clock]} buffers from port {CLOCK_PORT}")

    enable = netlist.net(gate, "ENA")
    if enable is None:
        reasons.append("gate ENA pin is unconnected")
    else:
        drivers, _ = netlist.split(enable)
        if not drivers:
            reasons.append(f"gate ENA net {plain(enable)} has no driver")
        elif len(drivers) > 1:
            reasons.append(f"gate ENA net {plain(enable)} has {len(drivers)} drivers")
        else:
            source, passed = netlist.source(enable)
            if source and source[0] != "PIN" and netlist.master(source[0]).startswith("TIE"):
                reasons.append(f"gate ENA is tied by {plain(source[0])} ({netlist.master(source[0])})")
            else:
                text = f"ENA from {describe_source(netlist, source, passed)}"
                sampled = netlist.net(ram, "ce_in")
                if sampled is not None and netlist.source(sampled)[0] == source:
                    text += ", as the SRAM's ce_in"
                elif sampled is not None:
                    text += f", ce_in from {describe_source(netlist, *netlist.source(sampled))}"
                details.append(text)
    return reasons, details, gate, gate_cell, len(buffers)


# ---------------------------------------------------------------- main
def main(arguments):
    if len(arguments) < 2:
        print("FAIL input: usage: check_bank_branches.py DESIGN.def LEF [LEF ...]")
        return 2
    try:
        directions = read_lefs(arguments[1:])
        design = read_def(arguments[0])
        netlist = Netlist(design, directions)
        port = design.ports.get(CLOCK_PORT)
        if port is None or port[1] != "INPUT":
            raise DefError(f"no input port {CLOCK_PORT}")
        tree = netlist.clock_tree(CLOCK_PORT)
    except DefError as error:
        print(f"FAIL input: {error}")
        print("BRANCHES FAIL: input not read")
        return 1
    print(f"{arguments[0]}: {len(design.masters)} components, {len(design.nets)} nets, "
          f"{len(tree)} nets on the ungated {CLOCK_PORT} tree")

    # SRAMs by bank
    rams = {}
    unnamed = 0
    for instance, master in design.masters.items():
        if master != RAM_MASTER:
            continue
        found = re.search(r"g_bank\[(\d+)\]", plain(instance))
        if not found:
            print(f"FAIL banks: {RAM_MASTER} {plain(instance)} has no g_bank index")
            unnamed += 1
            continue
        rams.setdefault(int(found.group(1)), []).append(instance)
    count = sum(len(found) for found in rams.values()) + unnamed
    if count != BANKS:
        print(f"FAIL banks: {count} {RAM_MASTER} instances, {BANKS} expected")

    failed = []
    try:
        for index in range(max([BANKS - 1, *rams]) + 1):
            found = rams.get(index, [])
            if len(found) != 1:
                print(f"FAIL bank {index}: {len(found)} {RAM_MASTER} instances")
                failed.append(index)
                continue
            reasons, details, gate, gate_cell, buffers = check_bank(netlist, tree, found[0])
            if reasons:
                failed.append(index)
                for reason in reasons:
                    print(f"FAIL bank {index}: {reason}")
            else:
                print(f"PASS bank {index}: {plain(gate)} {gate_cell}, {buffers} buffers")
            for detail in details:
                print(f"    {detail}")
    except DefError as error:
        print(f"FAIL input: {error}")
        print("BRANCHES FAIL: input not read")
        return 1

    if failed or count != BANKS:
        print(f"BRANCHES FAIL: banks {' '.join(map(str, failed)) or 'none'} failed, "
              f"{count} of {BANKS} SRAMs found")
        return 1
    print(f"BRANCHES PASS: {BANKS} SRAMs, each clocked by its own bank gate through buffers only")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
