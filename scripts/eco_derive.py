#!/usr/bin/env python3
# ============================================================================
# eco_derive.py : netlist edit of a functional ECO
# ============================================================================
"""Derives the gate-level edit that turns the routed netlist into one equal
to the resynthesized, patched RTL.

Both netlists are read with the cell functions of their Liberty files. Every
net is given a literal: a port, a register's state or a macro's output, or a
gate of those, hashed by its function so that a gate of the same function on
the same literals is the same signal, whatever its cell, size or pin order.
Buffers and inverters pass their input's literal on. Where synthesis or the
layout's repairs built a signal another way, random simulation nominates a
routed net of the same values and the prover Z3 decides whether the two are
equal; a query that it cannot settle within its effort counts as unequal,
which only copies more gates. A sink of the new netlist (a register's data
or enable, a macro's input, an output) whose literal is not that of the same
sink of the routed netlist, and that the prover does not show equal, is
changed. Its cone is copied from the new netlist down to signals that the
routed netlist has, and gates of the routed netlist that then drive nothing
are removed. The equivalence check of the result is the proof of the edit.

The edit is written as plain lines that the ECO script reads:

    net     NAME
    cell    NAME MASTER
    connect INSTANCE PIN NET
    rewire  INSTANCE PIN NET      (the pin leaves its net for NET)
    remove  INSTANCE
"""

import argparse
import collections
import fnmatch
import functools
import gzip
import pathlib
import random
import re
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--old", required=True, type=pathlib.Path, help="routed netlist")
parser.add_argument("--new", required=True, type=pathlib.Path, help="netlist of the patched RTL")
parser.add_argument("--liberty", required=True, nargs="+", type=pathlib.Path)
parser.add_argument("--top", default="rroi")
parser.add_argument("--prefix", default="eco_")
parser.add_argument("--ignore", nargs="*", default=[], help="output ports that the layout adds, as globs")
parser.add_argument("--out", required=True, type=pathlib.Path, help="folder for edit.txt and derive.rpt")
arguments = parser.parse_args()


def fail(message):
    sys.exit(f"FAIL eco derive: {message}")


# ============================================================================
# Liberty
# ============================================================================

class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.functions = {}
        self.sequential = False
        self.clock_gate = False


def read_liberty(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        text = handle.read()
    cells = {}
    depth = 0
    cell = None
    cell_depth = None
    pin = None
    pin_depth = None
    token = re.compile(r'(\w+)\s*\(\s*"?([^)"]*)"?\s*\)\s*\{|(\w+)\s*:\s*("[^"]*"|[^;{}\n]*);|\{|\}')
    for match in token.finditer(text):
        whole = match.group(0)
        if match.group(1):
            group, name = match.group(1), match.group(2).strip()
            depth += 1
            if group == "cell":
                cell = Cell(name)
                cells[name] = cell
                cell_depth = depth
            elif group in ("pin", "bus") and cell is not None and depth == cell_depth + 1:
                pin = name
                pin_depth = depth
            elif group in ("ff", "latch", "statetable") and cell is not None:
                cell.sequential = True
        elif match.group(3):
            key, value = match.group(3), match.group(4).strip().strip('"')
            if cell is None:
                continue
            if key == "clock_gating_integrated_cell":
                cell.clock_gate = True
            if pin is not None and depth == pin_depth:
                if key == "direction" and value == "input":
                    cell.inputs.append(pin)
                elif key == "direction" and value == "output":
                    cell.outputs.append(pin)
                elif key == "function":
                    cell.functions[pin] = value
        elif whole == "{":
            depth += 1
        elif whole == "}":
            if pin is not None and depth == pin_depth:
                pin = None
            if cell is not None and depth == cell_depth:
                cell = None
            depth -= 1
    return cells


library = {}
for path in arguments.liberty:
    library.update(read_liberty(path))
if not library:
    fail("no cell read from the Liberty files")

TIE_VALUE = {"0": 0, "1": 1}


@functools.lru_cache(maxsize=None)
def truth_table(cell, pin):
    """The output's truth table over the cell's inputs in order, as an int."""
    expression = cell.functions[pin].strip()
    if expression in TIE_VALUE:
        return None
    width = 1 << len(cell.inputs)
    mask = (1 << width) - 1
    values = {}
    for index, name in enumerate(cell.inputs):
        pattern = 0
        for row in range(width):
            if row >> index & 1:
                pattern |= 1 << row
        values[name] = pattern
    code = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    code = re.sub(r"\b([A-Za-z_]\w*)\b", lambda m: f"values['{m.group(1)}']", code)
    try:
        return eval(code, {"values": values}) & mask
    except Exception as error:
        fail(f"cannot read the function '{expression}' of {cell.name}/{pin}: {error}")


# ============================================================================
# Netlists
# ============================================================================

def base(pin):
    """A bus pin's name without its bit."""
    return pin.split("[")[0]


class Netlist:
    def __init__(self, path):
        self.path = path
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.order = []
        self.read()
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        for name in self.order:
            master, pins = self.instances[name]
            cell = library.get(master)
            if cell is None:
                fail(f"{path}: cell {master} of {name} is in no Liberty file")
            for pin, net in pins.items():
                if net is None:
                    continue
                if base(pin) in cell.outputs:
                    if net in self.drivers:
                        fail(f"{path}: net {net} has two drivers")
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port in self.inputs:
            self.drivers[port] = ("", port)
        for port in self.outputs:
            self.loads[port].append(("", port))

    def read(self):
        text = self.path.read_text()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        module = re.search(rf"\bmodule\s+{re.escape(arguments.top)}\b(.*?)\bendmodule\b", text, re.S)
        if not module:
            fail(f"{self.path}: module {arguments.top} not found")
        body = module.group(1)
        statements = self.statements(body)
        for statement in statements:
            words = statement.split(None, 1)
            if not words:
                continue
            keyword = words[0]
            if keyword in ("input", "output"):
                self.declare(keyword, words[1])
            elif keyword in ("wire", "inout", "supply0", "supply1"):
                continue
            elif keyword == "assign":
                fail(f"{self.path}: assign statements are not read ({statement[:60]})")
            elif statement.startswith("("):
                continue
            else:
                self.instance(statement)

    @staticmethod
    def statements(body):
        # Split at semicolons outside escaped names.
        parts = []
        current = []
        index = 0
        while index < len(body):
            char = body[index]
            if char == "\\":
                end = index
                while end < len(body) and not body[end].isspace():
                    end += 1
                current.append(body[index:end + 1])
                index = end + 1
                continue
            if char == ";":
                parts.append("".join(current).strip())
                current = []
            else:
                current.append(char)
            index += 1
        return parts

    def declare(self, direction, text):
        bus = re.match(r"\s*\[(\d+):(\d+)\]\s*(.*)", text, re.S)
        names = (bus.group(3) if bus else text).replace(",", " ").split()
        for name in names:
            if bus:
                high, low = int(bus.group(1)), int(bus.group(2))
                step = -1 if high >= low else 1
                bits = [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            else:
                bits = [name]
            (self.inputs if direction == "input" else self.outputs).extend(bits)

    @staticmethod
    def name(text):
        text = text.strip()
        if text.startswith("\\"):
            return text[1:].split()[0]
        return text

    def instance(self, statement):
        head = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not head:
            fail(f"{self.path}: cannot read '{statement[:80]}'")
        master, name, body = head.group(1), self.name(head.group(2)), head.group(3)
        pins = {}
        for connection in re.finditer(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)", body):
            pin, net = connection.group(1), connection.group(2).strip()
            if net.startswith("{"):
                bits = [self.name(part) for part in net[1:-1].split(",")]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
                continue
            if net.startswith("\\"):
                net = net[1:]
            pins[pin] = net if net else None
        if name in self.instances:
            fail(f"{self.path}: instance {name} twice")
        self.instances[name] = (master, pins)
        self.order.append(name)


# ============================================================================
# Literals
# ============================================================================

# A literal is (signal, inverted). A signal is an anchor ('port', name),
# ('state', register), ('pin', instance, pin), a constant ('const', 0), or a
# hashed gate ('gate', number) common to both netlists.
CONST0 = (("const", 0), False)
gate_table = {}
gate_origin = {}


def invert(literal):
    return (literal[0], not literal[1])


def gate_literal(table, literals, origin):
    """The literal of a gate with this truth table over these input literals."""
    count = len(literals)
    width = 1 << count
    # Fold constants and inverted inputs into the table.
    for index, (signal, inverted) in enumerate(literals):
        if inverted:
            flipped = 0
            for row in range(width):
                if table >> (row ^ (1 << index)) & 1:
                    flipped |= 1 << row
            table = flipped
    signals = [signal for signal, _ in literals]
    # Restrict constant inputs and merge repeated signals.
    variables = []
    for signal in signals:
        if signal[0] != "const" and signal not in variables:
            variables.append(signal)
    variables.sort(key=repr)
    reduced = 0
    for row in range(1 << len(variables)):
        assignment = []
        for signal in signals:
            if signal[0] == "const":
                assignment.append(signal[1])
            else:
                assignment.append(row >> variables.index(signal) & 1)
        source_row = sum(bit << index for index, bit in enumerate(assignment))
        if table >> source_row & 1:
            reduced |= 1 << row
    size = 1 << len(variables)
    full = (1 << size) - 1
    # Drop inputs that the function does not depend on.
    index = 0
    while index < len(variables):
        half_size = len(variables)
        low = high = 0
        position = 0
        for row in range(1 << half_size):
            if row >> index & 1:
                continue
            if reduced >> row & 1:
                low |= 1 << position
            if reduced >> (row | (1 << index)) & 1:
                high |= 1 << position
            position += 1
        if low == high:
            reduced = low
            del variables[index]
        else:
            index += 1
    size = 1 << len(variables)
    full = (1 << size) - 1
    if not variables:
        return (("const", 0), bool(reduced & 1))
    inverted = bool(reduced & 1)
    if inverted:
        reduced = ~reduced & full
    if len(variables) == 1 and reduced == 0b10:
        return (variables[0], inverted)
    key = (tuple(variables), reduced)
    if key not in gate_table:
        gate_table[key] = ("gate", len(gate_table))
        gate_origin[gate_table[key]] = origin
    return (gate_table[key], inverted)


def register(instance):
    """A register's name without the suffix that tells how it was inferred,
    which changes with its reset or enable."""
    return re.sub(r"\$_\w+_$", "", instance)


# ---------------------------------------------------------------- signatures
# Random values of every anchor, common to both netlists, give each net a
# signature. Equal signatures only nominate a pair; the prover decides.
PATTERNS = 4096
MASK = (1 << PATTERNS) - 1
RARE = 32

# Resource count of one query of the prover, and fifty times that for a
# sink.
EFFORT = 4000000
random_source = random.Random(7)
anchor_values = {}


def anchor_value(literal):
    signal, inverted = literal
    if signal[0] == "const":
        value = 0
    else:
        if signal not in anchor_values:
            anchor_values[signal] = random_source.getrandbits(PATTERNS)
        value = anchor_values[signal]
    return value ^ MASK if inverted else value


@functools.lru_cache(maxsize=None)
def evaluator(cell, pin):
    code = cell.functions[pin].replace("!", "~").replace("*", "&").replace("+", "|")
    code = re.sub(r"\b([A-Za-z_]\w*)\b", lambda m: f"v['{m.group(1)}']", code)
    return compile(f"({code}) & MASK", f"{cell.name}/{pin}", "eval")


# ---------------------------------------------------------------- prover
class Prover:
    """Z3 in one session. Each net is a constant defined by its cell's
    function; a query asks whether two nets can differ."""

    def __init__(self):
        try:
            self.process = subprocess.Popen(["z3", "-in"], stdin=subprocess.PIPE, stdout=subprocess.PIPE,
                                            text=True, bufsize=1)
        except OSError as error:
            fail(f"the prover z3 cannot start: {error}")
        self.terms = {}
        self.anchors = {}
        self.queries = 0
        self.proved = 0
        self.unknown = 0

    def send(self, text):
        self.process.stdin.write(text + "\n")

    def ask(self, text):
        self.send(text)
        self.process.stdin.flush()
        answer = self.process.stdout.readline().strip()
        if answer not in ("sat", "unsat", "unknown"):
            fail(f"the prover answered '{answer}'")
        return answer

    def anchor(self, literal):
        signal, inverted = literal
        if signal[0] == "const":
            return "true" if inverted else "false"
        if signal not in self.anchors:
            name = f"a{len(self.anchors)}"
            self.send(f"(declare-const {name} Bool)")
            self.anchors[signal] = name
        name = self.anchors[signal]
        return f"(not {name})" if inverted else name

    def term(self, literals, net):
        """The term of a net of one netlist."""
        key = (literals.side, net)
        if key in self.terms:
            return self.terms[key]
        stack = [net]
        while stack:
            current = stack[-1]
            if (literals.side, current) in self.terms:
                stack.pop()
                continue
            routed = literals.routed_copy(current)
            if routed is not None:
                self.terms[(literals.side, current)] = self.term(old_literals, routed[0]) if not routed[1] \
                    else f"(not {self.term(old_literals, routed[0])})"
                stack.pop()
                continue
            instance, pin = literals.netlist.drivers[current]
            master, pins = (None, None) if instance == "" else literals.netlist.instances[instance]
            cell = library[master] if master else None
            if cell is None or cell.sequential or cell.clock_gate or pin not in cell.functions \
                    or cell.functions[pin].strip() in TIE_VALUE:
                self.terms[(literals.side, current)] = self.anchor(literals.of_net[current])
                stack.pop()
                continue
            waiting = [pins[name] for name in cell.inputs if (literals.side, pins[name]) not in self.terms]
            if waiting:
                stack.extend(waiting)
                continue
            inputs = {name: self.terms[(literals.side, pins[name])] for name in cell.inputs}
            name = f"{literals.side[0]}{len(self.terms)}"
            self.send(f"(declare-const {name} Bool)")
            self.send(f"(assert (= {name} {smt(cell.functions[pin], inputs)}))")
            self.terms[(literals.side, current)] = name
            stack.pop()
        return self.terms[key]

    def equal(self, first, second, inverted, effort=EFFORT):
        """Whether two terms are equal (or complementary) for every input.
        The prover's effort is bounded by its resource count, not by time,
        so that a query ends the same way on any machine and load."""
        self.queries += 1
        other = f"(not {second})" if inverted else second
        answer = self.ask(f"(push 1)(set-option :rlimit {effort})(assert (distinct {first} {other}))"
                          f"(check-sat)(pop 1)")
        if answer == "unsat":
            self.proved += 1
        elif answer == "unknown":
            self.unknown += 1
        return answer == "unsat"


def smt(function, inputs):
    """A Liberty function as an SMT-LIB term."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!*+^&|()]", function)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def factor():
        token = take()
        if token == "!":
            return f"(not {factor()})"
        if token == "(":
            value = disjunction()
            take()
            return value
        if token == "0":
            return "false"
        if token == "1":
            return "true"
        return inputs[token]

    def exclusive():
        value = factor()
        while peek() == "^":
            take()
            value = f"(xor {value} {factor()})"
        return value

    def conjunction():
        value = exclusive()
        while peek() in ("*", "&"):
            take()
            value = f"(and {value} {exclusive()})"
        return value

    def disjunction():
        value = conjunction()
        while peek() in ("+", "|"):
            take()
            value = f"(or {value} {conjunction()})"
        return value

    return disjunction()


class Literals:
    """Literal and signature of every net of one netlist, gates in
    topological order. With a prover, a gate of the new netlist whose literal
    the routed netlist lacks is proved equal to a routed net of the same
    signature where it can be, and takes that net's literal."""

    def __init__(self, netlist, side, prover=None, reference=None):
        self.netlist = netlist
        self.side = side
        self.prover = prover
        self.reference = reference
        self.of_net = {}
        self.signature = {}
        self.nets_of = collections.defaultdict(list)
        for net in netlist.drivers:
            self.literal(net)
        for net, literal in self.of_net.items():
            self.nets_of[literal].append(net)
        if reference is None:
            self.by_signature = collections.defaultdict(list)
            for net, value in self.signature.items():
                self.by_signature[value].append(net)

    def routed_copy(self, net):
        """A routed net that carries this net's literal, with its polarity."""
        if self.reference is None:
            return None
        literal = self.of_net[net]
        if literal[0][0] in ("port", "state", "pin", "const"):
            return None
        found = old_net(literal)
        if found is not None:
            return (found, False)
        found = old_net(invert(literal))
        if found is not None:
            return (found, True)
        return None

    def match(self, net, literal):
        """The routed literal proved equal to a gate's output, or its own."""
        if self.prover is None or literal in self.reference.nets_of or invert(literal) in self.reference.nets_of:
            return literal
        value = self.signature[net]
        self.of_net[net] = literal
        # A net that is almost constant under random inputs nominates too
        # many partners to be worth proving.
        ones = bin(value).count("1")
        if ones < RARE or ones > PATTERNS - RARE:
            return literal
        for inverted, candidates in ((False, self.reference.by_signature.get(value, [])),
                                     (True, self.reference.by_signature.get(value ^ MASK, []))):
            for candidate in candidates[:2]:
                first = self.prover.term(self, net)
                second = self.prover.term(self.reference, candidate)
                if self.prover.equal(first, second, inverted):
                    found = self.reference.of_net[candidate]
                    return invert(found) if inverted else found
        return literal

    def anchor(self, net):
        instance, pin = self.netlist.drivers[net]
        if instance == "":
            return (("port", pin), False)
        master, _ = self.netlist.instances[instance]
        cell = library[master]
        if cell.sequential and not cell.clock_gate:
            function = cell.functions.get(pin, "")
            return (("state", register(instance)), function.strip() in ("IQN", "!IQ", "QN"))
        return (("pin", instance, pin), False)

    def literal(self, start):
        stack = [start]
        while stack:
            net = stack[-1]
            if net in self.of_net:
                stack.pop()
                continue
            if net not in self.netlist.drivers:
                fail(f"{self.netlist.path}: net {net} has no driver")
            instance, pin = self.netlist.drivers[net]
            if instance == "":
                self.of_net[net] = self.anchor(net)
                self.signature[net] = anchor_value(self.of_net[net])
                stack.pop()
                continue
            master, pins = self.netlist.instances[instance]
            cell = library[master]
            if cell.sequential or cell.clock_gate or pin not in cell.functions:
                self.of_net[net] = self.anchor(net)
                self.signature[net] = anchor_value(self.of_net[net])
                stack.pop()
                continue
            table = truth_table(cell, pin)
            if table is None:
                value = TIE_VALUE[cell.functions[pin].strip()]
                self.of_net[net] = (("const", 0), bool(value))
                self.signature[net] = anchor_value(self.of_net[net])
                stack.pop()
                continue
            waiting = [pins.get(name) for name in cell.inputs if pins.get(name) not in self.of_net]
            if None in waiting:
                fail(f"{self.netlist.path}: {instance} has an open input")
            if waiting:
                stack.extend(waiting)
                continue
            literals = [self.of_net[pins[name]] for name in cell.inputs]
            values = {name: self.signature[pins[name]] for name in cell.inputs}
            self.signature[net] = eval(evaluator(cell, pin), {"v": values, "MASK": MASK})
            literal = gate_literal(table, literals, (self.side, instance, pin))
            self.of_net[net] = self.match(net, literal)
            stack.pop()


# ============================================================================
# Derivation
# ============================================================================

def old_net(literal):
    """A net of the routed netlist that carries the literal, or None."""
    nets = old_literals.nets_of.get(literal)
    if not nets:
        return None

    # A gate's own output first, then a buffer's, and a port last: every
    # input port drives only its input buffer.
    def rank(net):
        instance, _ = old.drivers[net]
        if instance == "":
            return (2, net)
        master = old.instances[instance][0]
        delay_cell = master.startswith(("BUF", "HB"))
        return (1 if delay_cell else 0, net)

    return sorted(nets, key=rank)[0]


old = Netlist(arguments.old)
new = Netlist(arguments.new)
old_literals = Literals(old, "old")
prover = Prover()
new_literals = Literals(new, "new", prover, old_literals)


instance_of = {}


def sinks(netlist):
    """Functional sinks by a name that both netlists share."""
    found = {}
    for name in netlist.order:
        master, pins = netlist.instances[name]
        cell = library[master]
        if cell.clock_gate:
            wanted = [pin for pin in cell.inputs if pin not in ("CLK", "SE")]
        elif cell.sequential:
            wanted = ["D"]
        elif not cell.functions and cell.inputs:
            wanted = [pin for pin in pins if base(pin) in cell.inputs]
        else:
            continue
        for pin in wanted:
            if pin in pins and pins[pin] is not None:
                found[(register(name), pin)] = pins[pin]
                instance_of[(netlist.path, register(name))] = name
    for port in netlist.outputs:
        if not any(fnmatch.fnmatchcase(port, pattern) for pattern in arguments.ignore):
            found[("", port)] = port
    return found


old_sinks = sinks(old)
new_sinks = sinks(new)
missing = sorted(set(new_sinks) - set(old_sinks))
if missing:
    fail(f"{len(missing)} sinks of the new netlist are not in the routed one, such as {missing[0]}")

# A sink whose literal differs is changed unless the prover shows that
# the two nets are equal; differing signatures settle it at once.
changed = []
proved_sinks = 0
for key, new_net in sorted(new_sinks.items()):
    old_sink = old_sinks[key]
    if old_literals.of_net[old_sink] == new_literals.of_net[new_net]:
        continue
    if old_literals.signature[old_sink] == new_literals.signature[new_net]:
        if prover.equal(prover.term(new_literals, new_net), prover.term(old_literals, old_sink), False, 50 * EFFORT):
            proved_sinks += 1
            continue
    changed.append(key)

# ---------------------------------------------------------------- cone copy
lines = []
report = []
made_nets = {}
made_cells = 0
inverters = {}
inverter_master = next((name for name in sorted(library) if name.startswith("INVx1_") and name.endswith("_L")), None)


def new_name(kind):
    global made_cells
    made_cells += 1
    return f"{arguments.prefix}{kind}{made_cells}"


def build(net):
    """A net of the edited netlist that carries the new netlist's net."""
    literal = new_literals.of_net[net]
    found = old_net(literal)
    if found is not None:
        return found
    opposite = old_net(invert(literal))
    if opposite is not None and inverter_master:
        if opposite not in inverters:
            name = new_name("cell")
            output = f"{arguments.prefix}net_{name[len(arguments.prefix):]}"
            lines.append(f"net {output}")
            lines.append(f"cell {name} {inverter_master}")
            lines.append(f"connect {name} A {opposite}")
            lines.append(f"connect {name} Y {output}")
            report.append(f"  {name:14s} {inverter_master:28s} inverts {opposite}")
            inverters[opposite] = output
        return inverters[opposite]
    if net in made_nets:
        return made_nets[net]
    instance, pin = new.drivers[net]
    if instance == "":
        fail(f"port {pin} of the new netlist has no net in the routed one")
    master, pins = new.instances[instance]
    cell = library[master]
    if cell.sequential or cell.clock_gate or not cell.functions:
        fail(f"the change needs {instance}/{pin} ({master}), which the routed netlist lacks")
    table = truth_table(cell, pin)
    # A buffer of the new netlist is not copied.
    if table is not None and len(cell.inputs) == 1 and table == 0b10:
        made_nets[net] = build(pins[cell.inputs[0]])
        return made_nets[net]
    inputs = {name: build(pins[name]) for name in cell.inputs}
    name = new_name("cell")
    output = f"{arguments.prefix}net_{name[len(arguments.prefix):]}"
    lines.append(f"net {output}")
    lines.append(f"cell {name} {master}")
    for input_pin, input_net in inputs.items():
        lines.append(f"connect {name} {input_pin} {input_net}")
    lines.append(f"connect {name} {pin} {output}")
    report.append(f"  {name:14s} {master:28s} from {instance}")
    made_nets[net] = output
    return output


rewired = {}
for key in changed:
    instance, pin = key
    if instance == "":
        fail(f"output {pin} changes, which the edit does not handle")
    target = build(new_sinks[key])
    lines.append(f"rewire {instance_of[(old.path, instance)]} {pin} {target}")
    rewired[key] = target

# ---------------------------------------------------------------- dead gates
# Loads of each net once the changed sinks have left it.
loads = {net: set(pins) for net, pins in old.loads.items()}
for (instance, pin), target in rewired.items():
    loads[old_sinks[(instance, pin)]].discard((instance_of[(old.path, instance)], pin))
for line in lines:
    words = line.split()
    if words[0] == "connect":
        loads.setdefault(words[3], set()).add((words[1], words[2]))

removed = []
queue = sorted({old_sinks[key] for key in rewired})
while queue:
    net = queue.pop()
    if loads.get(net):
        continue
    instance, pin = old.drivers.get(net, ("", ""))
    if instance == "" or instance in removed:
        continue
    master, pins = old.instances[instance]
    cell = library[master]
    if cell.sequential or cell.clock_gate or not cell.functions:
        continue
    if any(loads.get(pins.get(output)) for output in cell.outputs if pins.get(output)):
        continue
    removed.append(instance)
    for input_pin in cell.inputs:
        input_net = pins.get(input_pin)
        if input_net is not None:
            loads[input_net].discard((instance, input_pin))
            queue.append(input_net)
for instance in removed:
    lines.append(f"remove {instance}")

# ---------------------------------------------------------------- output
arguments.out.mkdir(parents=True, exist_ok=True)
(arguments.out / "edit.txt").write_text("\n".join(lines) + "\n")
added = sum(1 for line in lines if line.startswith("cell "))
summary = [
    f"routed netlist   {arguments.old}: {len(old.instances)} cells",
    f"new netlist      {arguments.new}: {len(new.instances)} cells",
    f"sinks compared   {len(new_sinks)}",
    f"sinks proved     {proved_sinks} equal by the prover, {prover.proved} of {prover.queries} queries proved,"
    f" {prover.unknown} undecided",
    f"sinks changed    {len(changed)}",
]
summary += [f"  {instance}/{pin}" if instance else f"  port {pin}" for instance, pin in changed]
summary.append(f"cells added      {added}")
summary += report
summary.append(f"cells removed    {len(removed)}")
summary += [f"  {instance:40s} {old.instances[instance][0]}" for instance in removed]
(arguments.out / "derive.rpt").write_text("\n".join(summary) + "\n")
print("\n".join(summary))
if not changed:
    fail("no sink changes: the patched netlist equals the routed one")
print(f"PASS eco derive: {len(changed)} sinks changed, {added} cells added, {len(removed)} removed")
