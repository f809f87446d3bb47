#!/usr/bin/env python3
# ============================================================================
# check_tie_bits.py : kept tie cells of the ID and STATUS read bits
# ============================================================================
"""Finds the tie cell of every revision bit of ID and of every reserved
STATUS bit in a flat gate netlist and follows its net forward through
combinational cells to the ring output register.

usage: check_tie_bits.py NETLIST LEF [LEF ...]
"""

import re
import sys

STATION = "u_ring.u_station"
OUTPUT_REGISTER = re.compile(r"^u_ring\.u_station\.ring_out_data\[(\d+)\]")
MAX_DEPTH = 12

# register, register bit, wrapper, wrapper bit, value
TIE_BITS = [("ID", bit, "u_revision", bit, (0x02 >> bit) & 1) for bit in range(8)]
TIE_BITS += [("STATUS", bit, "u_status_reserved", bit - 3, 0) for bit in range(3, 8)]


class NetlistError(Exception):
    pass


def tie_instance(wrapper, index, value):
    branch = "g_high" if value else "g_low"
    return f"{STATION}.{wrapper}.g_bit[{index}].{branch}.u_tie"


# ---------------------------------------------------------------- LEF
class Macro:
    def __init__(self):
        self.directions = {}
        self.clocked = False


def read_lefs(paths):
    macros = {}
    for path in paths:
        try:
            with open(path) as handle:
                lines = handle.read().splitlines()
        except OSError as error:
            raise NetlistError(f"cannot read LEF {path}: {error.strerror}")
        name = pin = None
        skipping = False
        found = 0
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
                name = words[1]
                macros[name] = Macro()
                found += 1
            elif name and words[0] == "PIN" and len(words) == 2:
                pin = words[1]
            elif pin and words[0] == "DIRECTION":
                macros[name].directions[pin] = words[1]
            elif pin and words[:2] == ["USE", "CLOCK"]:
                macros[name].clocked = True
            elif words[0] == "END" and len(words) == 2:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
        if not found:
            raise NetlistError(f"no MACRO in LEF {path}")
    return macros


# ---------------------------------------------------------------- Verilog
TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<literal>\d+\s*'[bBoOdDhH][0-9a-fA-FxXzZ_]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<mark>[()\[\]{},;:.=\#])
  | (?P<other>.)
""", re.VERBOSE | re.DOTALL)

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign"}
BASES = {"b": 2, "o": 8, "d": 10, "h": 16}


class Constant(str):
    """A literal bit on a pin, never a net."""


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = {}
        self.ranges = {}
        self.masters = {}
        self.pins = {}
        self.joins = {}
        self.constants = {}


class Reader:
    def __init__(self, path):
        try:
            with open(path) as handle:
                self.text = handle.read()
        except OSError as error:
            raise NetlistError(f"cannot read {path}: {error.strerror}")
        self.tokens = []
        for match in TOKEN.finditer(self.text):
            kind = match.lastgroup
            if kind in ("space", "comment"):
                continue
            if kind == "other":
                raise NetlistError(f"line {self.line(match.start())}: "
                                   f"unexpected character {match.group()!r}")
            value = match.group()
            if kind == "escaped":
                value = value[1:]
            elif kind == "name" and value in KEYWORDS:
                kind = value
            elif kind == "mark":
                kind = value
            self.tokens.append((kind, value, match.start()))
        self.tokens.append(("end", "", len(self.text)))
        self.index = 0
        self.netlist = Netlist()

    def line(self, position):
        return self.text.count("\n", 0, position) + 1

    def fail(self, what):
        kind, value, position = self.tokens[self.index]
        raise NetlistError(f"line {self.line(position)}: {what}, found {value or kind!r}")

    def peek(self):
        return self.tokens[self.index][0]

    def take(self, *kinds):
        kind, value, _ = self.tokens[self.index]
        if kind not in kinds:
            self.fail(f"expected {' or '.join(kinds)}")
        self.index += 1
        return value

    def identifier(self):
        return self.take("name", "escaped")

    # Top level
    def read(self):
        if self.peek() == "end":
            raise NetlistError("empty netlist")
        self.take("module")
        self.netlist.module = self.identifier()
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                self.identifier()
                if self.peek() != ")":
                    self.take(",")
            self.take(")")
        self.take(";")
        while self.peek() != "endmodule":
            kind = self.peek()
            if kind in ("input", "output", "inout", "wire"):
                self.declaration()
            elif kind == "assign":
                self.assignment()
            elif kind in ("name", "escaped"):
                self.instance()
            else:
                self.fail("unparsed statement")
        self.take("endmodule")
        if self.peek() != "end":
            self.fail("a second module, the netlist must be flat")
        if not self.netlist.masters:
            raise NetlistError("netlist holds no instance")
        return self.netlist

    def bit_range(self):
        self.take("[")
        high = int(self.take("number"))
        self.take(":")
        low = int(self.take("number"))
        self.take("]")
        return high, low

    def declaration(self):
        kind = self.take("input", "output", "inout", "wire")
        if kind != "wire" and self.peek() == "wire":
            self.take("wire")
        width = self.bit_range() if self.peek() == "[" else None
        while True:
            name = self.identifier()
            if width:
                self.netlist.ranges[name] = width
            if kind != "wire":
                self.netlist.ports[name] = kind
            if self.peek() == ";":
                break
            self.take(",")
        self.take(";")

    # Connections, most significant bit first
    def expression(self):
        kind = self.peek()
        if kind == "{":
            self.take("{")
            bits = self.expression()
            while self.peek() == ",":
                self.take(",")
                bits += self.expression()
            self.take("}")
            return bits
        if kind == "literal":
            return self.literal()
        name = self.identifier()
        if self.peek() != "[":
            if name in self.netlist.ranges:
                high, low = self.netlist.ranges[name]
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            return [name]
        self.take("[")
        high = int(self.take("number"))
        low = high
        if self.peek() == ":":
            self.take(":")
            low = int(self.take("number"))
        self.take("]")
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]

    def literal(self):
        text = self.take("literal").replace(" ", "").replace("_", "")
        width, rest = text.split("'")
        base, digits = BASES[rest[0].lower()], rest[1:]
        if re.search(r"[xXzZ]", digits):
            self.index -= 1
            self.fail("x or z literal")
        value = int(digits, base)
        return [Constant((value >> bit) & 1) for bit in range(int(width) - 1, -1, -1)]

    def assignment(self):
        self.take("assign")
        while True:
            left = self.expression()
            self.take("=")
            right = self.expression()
            if len(left) != len(right):
                self.fail(f"assign of {len(right)} bits to {len(left)}")
            for target, source in zip(left, right):
                if isinstance(target, Constant):
                    self.fail("assign to a literal")
                if isinstance(source, Constant):
                    self.netlist.constants[target] = source
                else:
                    self.netlist.joins.setdefault(target, []).append(source)
            if self.peek() == ";":
                break
            self.take(",")
        self.take(";")

    def instance(self):
        master = self.identifier()
        name = self.identifier()
        if name in self.netlist.masters:
            self.index -= 1
            self.fail("instance given twice")
        pins = {}
        self.take("(")
        while self.peek() != ")":
            self.take(".")
            pin = self.identifier()
            self.take("(")
            bits = self.expression() if self.peek() != ")" else []
            self.take(")")
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for offset, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
            if self.peek() != ")":
                self.take(",")
        self.take(")")
        self.take(";")
        self.netlist.masters[name] = master
        self.netlist.pins[name] = pins


# ---------------------------------------------------------------- connectivity
class Graph:
    """Nets with their cell and port terminals, assign joins merged."""

    def __init__(self, netlist, macros):
        self.netlist = netlist
        self.macros = macros
        self.parent = {}
        for target, sources in netlist.joins.items():
            for source in sources:
                self.union(target, source)
        self.terminals = {}
        for name, pins in netlist.pins.items():
            for pin, net in pins.items():
                if not isinstance(net, Constant):
                    self.terminals.setdefault(self.find(net), []).append((name, pin))
        self.constant_driven = {self.find(net) for net in netlist.constants}
        for port, direction in netlist.ports.items():
            for net in self.port_bits(port):
                self.terminals.setdefault(self.find(net), []).append((None, (port, direction)))

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second

    def port_bits(self, port):
        if port not in self.netlist.ranges:
            return [port]
        high, low = self.netlist.ranges[port]
        return [f"{port}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]

    def net(self, instance, pin):
        net = self.netlist.pins[instance].get(pin)
        if net is None or isinstance(net, Constant):
            return None
        return self.find(net)

    def macro(self, instance):
        master = self.netlist.masters[instance]
        macro = self.macros.get(master)
        if macro is None:
            raise NetlistError(f"{instance} is a {master}, which no LEF holds")
        return macro

    def direction(self, instance, pin):
        direction = self.macro(instance).directions.get(pin)
        if direction is None:
            raise NetlistError(f"pin {pin} of {instance} ({self.netlist.masters[instance]}) "
                               f"has no direction in the LEFs")
        return direction

    def split(self, net):
        drivers, loads = [], []
        if net in self.constant_driven:
            drivers.append(("assign", "literal"))
        for instance, pin in self.terminals.get(net, []):
            if instance is None:
                port, direction = pin
                (drivers if direction == "input" else loads).append(("port", port))
            elif self.direction(instance, pin) == "OUTPUT":
                drivers.append((instance, pin))
            elif self.direction(instance, pin) == "INPUT":
                loads.append((instance, pin))
        return drivers, loads

    def trace(self, start):
        """Output register bits whose D pin the net reaches, with the depth
        in combinational cells, and whether the depth bound cut the search."""
        reached = {}
        frontier = [start]
        nets = {start}
        cells = set()
        cut = False
        for depth in range(MAX_DEPTH + 1):
            following = []
            for net in frontier:
                for instance, pin in self.split(net)[1]:
                    if instance == "port":
                        continue
                    if self.macro(instance).clocked:
                        found = OUTPUT_REGISTER.match(instance)
                        if found and pin == "D":
                            reached.setdefault(int(found.group(1)), (depth, instance))
                        continue
                    if instance in cells:
                        continue
                    cells.add(instance)
                    if depth == MAX_DEPTH:
                        cut = True
                        continue
                    for output, net in self.netlist.pins[instance].items():
                        if isinstance(net, Constant) or self.direction(instance, output) != "OUTPUT":
                            continue
                        net = self.find(net)
                        if net not in nets:
                            nets.add(net)
                            following.append(net)
            frontier = following
        return reached, cut


# ---------------------------------------------------------------- one bit
def check_bit(graph, register, bit, wrapper, index, value):
    reasons = []
    label = f"{register} bit {bit} ({wrapper} g_bit[{index}])"
    name = tie_instance(wrapper, index, value)
    wanted = "TIEHI" if value else "TIELO"
    masters = graph.netlist.masters
    if name not in masters:
        other = tie_instance(wrapper, index, 1 - value)
        if other in masters:
            reasons.append(f"tie cell {name} is missing, {other} ({masters[other]}) "
                           f"stands in its place, value {value} needs a {wanted}")
        else:
            reasons.append(f"tie cell {name} is missing")
        return label, reasons, None

    # Master and output net
    master = masters[name]
    if not master.startswith(wanted):
        reasons.append(f"{name} is a {master}, value {value} needs a {wanted}")
    macro = graph.macro(name)
    outputs = [pin for pin, direction in macro.directions.items() if direction == "OUTPUT"]
    nets = [graph.net(name, pin) for pin in outputs if graph.net(name, pin)]
    if len(nets) != 1:
        reasons.append(f"{name} output {'/'.join(outputs)} is unconnected")
        return label, reasons, None
    net = nets[0]
    drivers, loads = graph.split(net)
    if len(drivers) != 1:
        others = [f"{instance}/{pin}" for instance, pin in drivers if instance != name]
        reasons.append(f"tie net {net} has {len(drivers)} drivers, also {', '.join(others[:3])}")
    if not loads:
        reasons.append(f"tie net {net} has no load")
        return label, reasons, (master, 0, None, None)

    # Forward cone
    reached, cut = graph.trace(net)
    own = reached.get(bit)
    if own is None:
        registers = [instance for instance in masters
                     if (found := OUTPUT_REGISTER.match(instance)) and int(found.group(1)) == bit]
        where = "" if registers else f", and no register ring_out_data[{bit}] exists"
        bound = f" within {MAX_DEPTH} cells" if cut else ""
        reasons.append(f"tie net {net} does not reach the D pin of ring_out_data[{bit}]{bound}{where}")
    for other in sorted(set(reached) - {bit}):
        depth, instance = reached[other]
        reasons.append(f"tie net {net} also reaches the D pin of {instance} "
                       f"after {depth} cells, the term is shared with bit {other}")
    return label, reasons, (master, len(loads), own, net)


# ---------------------------------------------------------------- main
def main(arguments):
    if len(arguments) < 2:
        print("FAIL input: usage: check_tie_bits.py NETLIST LEF [LEF ...]")
        return 2
    try:
        macros = read_lefs(arguments[1:])
        netlist = Reader(arguments[0]).read()
        graph = Graph(netlist, macros)
    except NetlistError as error:
        print(f"FAIL input: {error}")
        return 1
    print(f"{arguments[0]}: module {netlist.module}, {len(netlist.masters)} instances, "
          f"{len(graph.terminals)} nets, {len(netlist.joins)} assigns")

    # Stray tie cells in the wrappers
    failures = 0
    expected = {tie_instance(wrapper, index, value) for _, _, wrapper, index, value in TIE_BITS}
    for name in netlist.masters:
        if re.match(rf"{re.escape(STATION)}\.u_(revision|status_reserved)\.", name) \
                and name not in expected:
            print(f"FAIL {name}: instance in a tie wrapper that no bit expects")
            failures += 1

    print(f"{'register':<8}  {'bit':>3}  {'tie master':<20}  {'loads':>5}  {'depth':>5}  "
          f"output register")
    for register, bit, wrapper, index, value in TIE_BITS:
        try:
            label, reasons, found = check_bit(graph, register, bit, wrapper, index, value)
        except NetlistError as error:
            label, reasons, found = f"{register} bit {bit}", [str(error)], None
        if found:
            master, loads, own, _ = found
            depth, target = own if own else ("-", "not reached")
            print(f"{register:<8}  {bit:>3}  {master:<20}  {loads:>5}  {depth:>5}  {target}")
        for reason in reasons:
            print(f"FAIL {label}: {reason}")
        failures += bool(reasons)

    if failures:
        print(f"FAIL tie bits: {failures} of {len(TIE_BITS)} bits or instances failed")
        return 1
    print(f"TIE BITS PASS: {len(TIE_BITS)} tie cells, each reaching its own "
          f"ring_out_data bit alone within {MAX_DEPTH} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
