#!/usr/bin/env python3
# ============================================================================
# check_spares.py : spare groups' cells, ties, scan and reach
# ============================================================================

import argparse
import math
import re
import sys

from check_bank_branches import DefError, Design, Netlist, plain, read_lefs, read_nets, read_pins, statements

# kind: named master, coverage kind
GROUP_CELLS = {
    "dff0": ("SDFHx1", "dff"), "dff1": ("SDFHx1", "dff"),
    "nand0": ("NAND2x1", "nand"), "nand1": ("NAND2x1", "nand"),
    "nor0": ("NOR2x1", "nor"), "nor1": ("NOR2x1", "nor"),
    "inv0": ("INVx1", "inv"), "inv1": ("INVx1", "inv"),
    "aoi0": ("AOI22x1", "aoi"), "oai0": ("OAI22x1", "oai"),
    "xor0": ("XOR2x1", "xor"), "ao0": ("AO22x1", "ao"),
    "buf0": ("BUFx2", "buf"),
    "delay0": ("HB1xp67", "delay0"), "delay1": ("HB4xp67", "delay1"),
    "tielo": ("TIELOx1", None), "tiehi": ("TIEHIx1", None),
}
SUFFIX = "_ASAP7_75t_L"
EXACT = {"delay0", "delay1", "tielo", "tiehi"}
ON_HIGH = {"nor0", "nor1", "oai0"}
COMBINATIONAL = [kind for kind in GROUP_CELLS if not kind.startswith(("dff", "tie"))]
COVERAGE_KINDS = list(dict.fromkeys(cover for _, cover in GROUP_CELLS.values() if cover))

SPARE_NAME = re.compile(r"^spare_g(\d+)_(\w+)$")
CLOCK_PORTS = ("clk", "ring_clk")
RING_GROUPS = 2
MAX_SPAN_UM = 6.0
STEP_UM = 1.0
MAX_DEPTH = 64


# ---------------------------------------------------------------- LEF sizes
def read_sizes(paths):
    """Macro and site sizes in microns."""
    macros, sites = {}, {}
    for path in paths:
        try:
            with open(path) as handle:
                lines = handle.read().splitlines()
        except OSError as error:
            raise DefError(f"cannot read {path}: {error.strerror}")
        table = name = None
        for line in lines:
            words = line.split()
            if len(words) == 2 and words[0] in ("MACRO", "SITE"):
                table = macros if words[0] == "MACRO" else sites
                name = words[1]
            elif name and words[:1] == ["SIZE"] and len(words) >= 4 and words[2] == "BY":
                table[name] = (float(words[1]), float(words[3]))
            elif name and words == ["END", name]:
                name = None
    return macros, sites


# ---------------------------------------------------------------- DEF
class Layout(Design):
    def __init__(self):
        super().__init__()
        self.units = None
        self.rows = []
        self.places = {}


PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
ROW = re.compile(r"^ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)"
                 r"(?:\s+DO\s+(\d+)\s+BY\s+(\d+)(?:\s+STEP\s+(-?\d+)\s+(-?\d+))?)?\s*(?:\+.*)?;\s*$")


def read_components(layout, lines, declared):
    count = 0
    for number, text in statements(lines, "COMPONENTS"):
        words = text.split()
        if len(words) < 4 or words[-1] != ";":
            raise DefError(f"line {number}: unparsed component: {text.strip()[:80]!r}")
        name, master = words[1], words[2]
        if name in layout.masters:
            raise DefError(f"line {number}: component {plain(name)} given twice")
        layout.masters[name] = master
        found = PLACEMENT.search(text)
        if found:
            status, x, y, orient = found.groups()
            layout.places[name] = (status, int(x), int(y), orient)
        count += 1
    if count != declared:
        raise DefError(f"COMPONENTS declares {declared}, {count} read")


def read_layout(path):
    layout = Layout()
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
            if words[:1] == ["ROW"]:
                found = ROW.match(line.strip())
                if not found:
                    raise DefError(f"line {number}: unparsed row: {line.strip()[:80]!r}")
                name, site, x, y, orient, columns, rows, step_x, step_y = found.groups()
                if orient not in ("N", "S", "FN", "FS"):
                    raise DefError(f"line {number}: row {name} has orientation {orient}")
                layout.rows.append((site, int(x), int(y), int(columns or 1), int(rows or 1),
                                    int(step_x or 0), int(step_y or 0)))
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"] and len(words) == 5:
                layout.units = int(words[3])
            elif len(words) == 3 and words[0] in readers and words[2] == ";":
                if words[0] in done:
                    raise DefError(f"line {number}: second {words[0]} section")
                readers[words[0]](layout, lines, int(words[1]))
                done.add(words[0])
    missing = set(readers) - done
    if missing:
        raise DefError(f"no {' or '.join(sorted(missing))} section in {path}")
    if not layout.units:
        raise DefError(f"no UNITS DISTANCE MICRONS in {path}")
    if not layout.rows:
        raise DefError(f"no ROW in {path}")
    return layout


# ---------------------------------------------------------------- netlist
class Spares(Netlist):
    def __init__(self, layout, directions, sizes, sites):
        super().__init__(layout, directions)
        self.sizes = sizes
        missing = sorted(set(layout.masters.values()) - set(sizes))
        if missing:
            raise DefError(f"{len(missing)} masters have no LEF size, such as {missing[0]}")
        self.lines = row_lines(layout, sites)
        self.roots = {}

    def is_register(self, instance):
        pins = self.directions.get(self.master(instance) or "", {})
        return "CLK" in pins and "QN" in pins and "SI" in pins

    def box(self, instance):
        """Lower left corner, width and height in DEF units."""
        _, x, y, orient = self.design.places[instance]
        width, height = (value * self.design.units for value in self.sizes[self.master(instance)])
        if orient.endswith(("E", "W")):
            width, height = height, width
        return x, y, round(width), round(height)

    def centre(self, instance):
        x, y, width, height = self.box(instance)
        return x + width / 2, y + height / 2

    def driver(self, net):
        drivers, _ = self.split(net)
        if len(drivers) != 1:
            return None, f"net {plain(net)}, which has {len(drivers)} drivers"
        return drivers[0], None

    def trace_back(self, net, through, accept):
        """Follows a net back through the cells that `through` passes, as
        (master, pin) to the input pin, until `accept` names the driver."""
        passed = 0
        for _ in range(MAX_DEPTH):
            if net is None:
                return None, "an unconnected pin"
            terminal, problem = self.driver(net)
            if problem:
                return None, problem
            verdict = accept(terminal)
            if verdict:
                return verdict, passed
            instance, pin = terminal
            if instance == "PIN":
                return None, f"port {pin}"
            master = self.master(instance)
            step = through(master, pin)
            if step is None:
                return None, f"{plain(instance)}/{pin} ({master})"
            net = self.net(instance, step)
            passed += 1
        return None, f"no end within {MAX_DEPTH} cells"

    def clock_root(self, net):
        if net in self.roots:
            return self.roots[net]

        def through(master, pin):
            if master.startswith(("BUF", "INV")) and pin == "Y":
                return "A"
            if master.startswith("ICG") and pin == "GCLK":
                return "CLK"
            return None

        def accept(terminal):
            return terminal[1] if terminal[0] == "PIN" and terminal[1] in CLOCK_PORTS else None

        root = self.trace_back(net, through, accept)
        self.roots[net] = root
        return root


# ---------------------------------------------------------------- one group
def check_group(spares, number, cells):
    """Problems of one group, with its clock port and box centre."""
    layout = spares.design
    problems = []
    tag = f"spare_g{number:02d}"

    # Cells and masters
    for kind in cells:
        if kind not in GROUP_CELLS:
            problems.append(f"{tag}_{kind} is no spare kind")
    present = {kind: instance for kind, instance in cells.items() if kind in GROUP_CELLS}
    for kind, (named, _) in GROUP_CELLS.items():
        instance = present.get(kind)
        if instance is None:
            problems.append(f"{tag}_{kind} ({named}) is missing")
            continue
        master = spares.master(instance)
        if kind in EXACT:
            good = master == named + SUFFIX
        else:
            family, drive = re.match(r"^(\w+?)x(\d+)$", named).groups()
            found = re.match(rf"^{family}x(\d+)f?{SUFFIX}$", master)
            good = bool(found) and int(found.group(1)) >= int(drive)
        if not good:
            problems.append(f"{tag}_{kind} is a {master}, {named}{SUFFIX} "
                            f"{'expected' if kind in EXACT else 'or a larger size expected'}")
        place = layout.places.get(instance)
        if place is None:
            problems.append(f"{tag}_{kind} is not placed")
        elif place[0] != "FIXED":
            problems.append(f"{tag}_{kind} is {place[0]}, not FIXED")

    # Place: two neighbouring rows, one narrow box, no overlap
    centre = None
    boxes = {kind: spares.box(instance) for kind, instance in present.items() if instance in layout.places}
    if boxes:
        left = min(x for x, _, _, _ in boxes.values())
        right = max(x + width for x, _, width, _ in boxes.values())
        bottoms = sorted({y for _, y, _, _ in boxes.values()})
        row_height = max(box[3] for box in boxes.values())
        span = (right - left) / layout.units
        if len(bottoms) != 2 or bottoms[1] - bottoms[0] != row_height:
            listed = ", ".join(f"{y / layout.units:.3f}" for y in bottoms)
            problems.append(f"{tag} is not in two neighbouring rows, its cells sit at y {listed} um")
        if span > MAX_SPAN_UM:
            problems.append(f"{tag} spans {span:.2f} um, at most {MAX_SPAN_UM:.1f} um")
        for bottom in bottoms:
            if not any(row_y == bottom and row_x <= left and right <= row_x + row_width
                       for row_x, row_y, row_width, _ in spares.lines):
                problems.append(f"{tag} at y {bottom / layout.units:.3f} um lies in no row "
                                f"from {left / layout.units:.3f} to {right / layout.units:.3f} um")
        ordered = sorted(boxes.items(), key=lambda item: (item[1][1], item[1][0]))
        for (kind, (x, y, width, _)), (other, (next_x, next_y, _, _)) in zip(ordered, ordered[1:]):
            if y == next_y and next_x < x + width:
                problems.append(f"{tag}_{kind} and {tag}_{other} overlap")
        centre = ((left + right) / 2, (bottoms[0] + bottoms[-1] + row_height) / 2)

    # Tie nets
    tie_nets = {}
    for kind, pin, side in (("tielo", "L", "low"), ("tiehi", "H", "high")):
        instance = present.get(kind)
        if instance is None:
            continue
        net = spares.net(instance, pin)
        if net is None:
            problems.append(f"{tag}_{kind}/{pin} is unconnected")
            continue
        tie_nets[side] = net
        if plain(net) != f"{tag}_{side}":
            problems.append(f"{tag}_{kind}/{pin} drives net {plain(net)}, not {tag}_{side}")
        drivers, loads = spares.split(net)
        if drivers != [(instance, pin)]:
            others = [f"{plain(i)}/{p}" for i, p in drivers if i != instance]
            problems.append(f"tie net {plain(net)} has {len(drivers)} drivers, also {', '.join(others[:3])}")
        strangers = [f"{plain(i)}/{p}" for i, p in loads if i not in cells.values()]
        if strangers:
            problems.append(f"tie net {plain(net)} loads {len(strangers)} pin{'s' * (len(strangers) != 1)} "
                            f"outside {tag}, such as {', '.join(strangers[:3])}")
        if not loads:
            problems.append(f"tie net {plain(net)} has no load")

    def on_tie(kind, pin, side):
        net = spares.net(present[kind], pin)
        wanted = tie_nets.get(side)
        if net is None:
            problems.append(f"{tag}_{kind}/{pin} is unconnected, {tag}_{side} expected")
        elif net != wanted:
            problems.append(f"{tag}_{kind}/{pin} is on net {plain(net)}, {tag}_{side} expected")

    # Combinational spares: inputs tied, outputs open
    for kind in COMBINATIONAL:
        if kind not in present:
            continue
        instance = present[kind]
        for pin, direction in spares.directions[spares.master(instance)].items():
            if direction == "INPUT":
                on_tie(kind, pin, "high" if kind in ON_HIGH else "low")
            elif direction == "OUTPUT":
                net = spares.net(instance, pin)
                if net is None:
                    continue
                others = [f"{plain(i)}/{p}" for i, p in layout.nets[net] if (i, p) != (instance, pin)]
                if others:
                    problems.append(f"{tag}_{kind}/{pin} output net {plain(net)} reaches "
                                    f"{len(others)} pin{'s' * (len(others) != 1)}, such as {', '.join(others[:3])}")

    # Flip-flops: data tied, clock, scan enable and scan path
    clocks = set()
    for kind in ("dff0", "dff1"):
        if kind not in present:
            continue
        instance = present[kind]
        name = f"{tag}_{kind}"
        on_tie(kind, "D", "low")

        root, detail = spares.clock_root(spares.net(instance, "CLK"))
        if root is None:
            problems.append(f"{name}/CLK reaches no clock port, it stops at {detail}")
        else:
            clocks.add(root)

        # Hold repair may size a scan-enable buffer into a delay cell.
        root, detail = spares.trace_back(
            spares.net(instance, "SE"),
            lambda master, pin: "A" if master.startswith(("BUF", "HB")) and pin == "Y" else None,
            lambda terminal: terminal == ("PIN", "scan_en"))
        if not root:
            problems.append(f"{name}/SE is not on the scan_en tree, it stops at {detail}")

        root, detail = spares.trace_back(
            spares.net(instance, "SI"),
            lambda master, pin: "A" if master.startswith(("BUF", "HB")) and pin == "Y" else None,
            lambda terminal: (terminal[0] == "PIN" and terminal[1].startswith("scan_in")) or
                             (terminal[1] == "QN" and terminal[0] != instance and spares.is_register(terminal[0])))
        if not root:
            problems.append(f"{name}/SI is not on a scan chain, it stops at {detail}")

        problems.extend(f"{name}/QN {problem}" for problem in scan_loads(spares, instance))

    if len(clocks) > 1:
        problems.append(f"{tag} flip-flops are on {' and '.join(sorted(clocks))}")
    clock = clocks.pop() if len(clocks) == 1 else None
    return problems, clock, centre


def scan_loads(spares, instance):
    """Problems on the way forward from a flip-flop's QN, which may pass
    buffers and delay cells and reach only scan inputs and scan_out."""
    problems = []
    start = spares.net(instance, "QN")
    if start is None:
        return ["is unconnected, the flip-flop is on no scan chain"]
    waiting = [(start, (instance, "QN"))]
    seen = {start}
    ends = 0
    while waiting:
        net, source = waiting.pop()
        drivers, loads = spares.split(net)
        if drivers != [source]:
            problems.append(f"net {plain(net)} has {len(drivers)} drivers")
        for load, pin in loads:
            if load == "PIN":
                if pin.startswith("scan_out"):
                    ends += 1
                else:
                    problems.append(f"reaches port {pin}")
                continue
            master = spares.master(load)
            if pin == "SI" and spares.is_register(load):
                ends += 1
            elif master.startswith(("BUF", "HB")) and pin == "A":
                output = spares.net(load, "Y")
                if output is not None and output not in seen:
                    seen.add(output)
                    waiting.append((output, (load, "Y")))
            else:
                problems.append(f"drives functional load {plain(load)}/{pin} ({master})")
    if not ends and not problems:
        problems.append("reaches no scan input, the flip-flop is on no scan chain")
    return problems


# ---------------------------------------------------------------- coverage
def row_lines(layout, sites):
    """Rows as (left, bottom, width, height) in DEF units."""
    lines = []
    for site, x, y, columns, rows, step_x, step_y in layout.rows:
        if site not in sites:
            raise DefError(f"site {site} of the rows is in no LEF")
        width, height = (round(value * layout.units) for value in sites[site])
        length = (columns - 1) * step_x + width
        for index in range(rows):
            lines.append((x, y + index * step_y, length, height))
    return lines


def worst_distance(centres, lines, step):
    """Farthest row point from the nearest centre, with the point. Each row
    is a line at a fixed y, so the squared distance along it is the lower
    envelope of one parabola per centre."""
    worst, where = -1.0, None
    for left, bottom, length, height in lines:
        y = bottom + height / 2
        parabolas = sorted((cx, (cy - y) ** 2) for cx, cy in centres)
        hull, starts = [], []
        for cx, lift in parabolas:
            if hull and hull[-1][0] == cx:
                continue
            while hull:
                other, other_lift = hull[-1]
                crossing = ((lift + cx * cx) - (other_lift + other * other)) / (2.0 * (cx - other))
                if crossing > starts[-1]:
                    break
                hull.pop()
                starts.pop()
            starts.append(crossing if hull else -math.inf)
            hull.append((cx, lift))

        piece = 0
        count = int(length // step)
        points = [left + index * step for index in range(count + 1)]
        if points[-1] < left + length:
            points.append(left + length)
        for x in points:
            while piece + 1 < len(hull) and starts[piece + 1] <= x:
                piece += 1
            cx, lift = hull[piece]
            distance = (x - cx) ** 2 + lift
            if distance > worst:
                worst, where = distance, (x, y)
    return math.sqrt(worst), where


# ---------------------------------------------------------------- main
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("lefs", metavar="LEF", nargs="+")
    parser.add_argument("--groups", type=int, help="least number of groups")
    parser.add_argument("--reach", type=float, default=20.0,
                        help="um from any row point to the nearest spare of each kind")
    arguments = parser.parse_args()

    try:
        directions = read_lefs(arguments.lefs)
        sizes, sites = read_sizes(arguments.lefs)
        layout = read_layout(arguments.def_file)
        spares = Spares(layout, directions, sizes, sites)
    except DefError as error:
        print(f"FAIL input: {error}")
        return 1
    units = layout.units
    lines = spares.lines
    print(f"{arguments.def_file}: {len(layout.masters)} components, {len(layout.nets)} nets, "
          f"{len(lines)} rows")

    # Groups by name
    failures = []
    groups = {}
    for instance in layout.masters:
        found = SPARE_NAME.match(plain(instance))
        if found and len(found.group(1)) == 2:
            groups.setdefault(int(found.group(1)), {})[found.group(2)] = instance
        elif plain(instance).startswith("spare_"):
            failures.append(f"{plain(instance)} is named as no spare group cell")
    if not groups:
        failures.append("no spare group in the layout")
    for number in range(max(groups, default=-1) + 1):
        if number not in groups:
            failures.append(f"spare_g{number:02d} has no cell, groups run to spare_g{max(groups):02d}")
    if arguments.groups is not None and len(groups) < arguments.groups:
        failures.append(f"spare groups: {len(groups)}, at least {arguments.groups} expected")

    # Each group
    clocks = {}
    centres = {}
    try:
        for number in sorted(groups):
            problems, clocks[number], centres[number] = check_group(spares, number, groups[number])
            failures.extend(problems)

        # The ring_clk groups must be the ones nearest the ring station's
        # registers, judged from the registers' own clock roots.
        ring = [spares.centre(instance) for instance in layout.masters
                if spares.is_register(instance) and not instance.startswith("spare_")
                and instance in layout.places
                and spares.clock_root(spares.net(instance, "CLK"))[0] == "ring_clk"]
    except DefError as error:
        print(f"FAIL input: {error}")
        return 1
    ring_text = "not judged"
    if groups and not ring:
        failures.append("no register outside the spares is clocked from ring_clk")
    elif groups:
        ring_x = sum(x for x, _ in ring) / len(ring)
        ring_y = sum(y for _, y in ring) / len(ring)
        placed = [number for number in sorted(centres) if centres[number]]
        nearest = sorted(placed, key=lambda number: math.dist(centres[number], (ring_x, ring_y)))[:RING_GROUPS]
        ring_text = (f"{len(ring)} registers on ring_clk centred at ({ring_x / units:.1f}, "
                     f"{ring_y / units:.1f}) um, nearest groups {' '.join(f'{number:02d}' for number in nearest)}")
        for number in placed:
            wanted = "ring_clk" if number in nearest else "clk"
            if clocks[number] and clocks[number] != wanted:
                failures.append(f"spare_g{number:02d} flip-flops are on {clocks[number]}, {wanted} expected")

    # Reach of each kind. The bound is on cell centres, which sit up to
    # half a group's width from the group centre, so it lies a little above
    # the 18 um that the placement keeps from a group centre.
    instances = {}
    for number, cells in groups.items():
        for kind, instance in cells.items():
            if kind in GROUP_CELLS and GROUP_CELLS[kind][1] and instance in layout.places:
                instances.setdefault(GROUP_CELLS[kind][1], []).append(instance)
    reach = {}
    for kind in COVERAGE_KINDS:
        found = instances.get(kind, [])
        if not found:
            failures.append(f"coverage {kind}: no placed instance")
            continue
        distance, (x, y) = worst_distance([spares.centre(instance) for instance in found],
                                          lines, STEP_UM * units)
        reach[kind] = (len(found), distance / units, x / units, y / units)
        if distance / units > arguments.reach:
            failures.append(f"coverage {kind}: row point ({x / units:.1f}, {y / units:.1f}) um lies "
                            f"{distance / units:.1f} um from the nearest {kind}, at most {arguments.reach:.1f} um")

    # Summary
    spare_cells = [instance for cells in groups.values() for instance in cells.values()]
    area = sum(math.prod(sizes[spares.master(instance)]) for instance in spare_cells)
    on_clock = {port: [number for number, clock in clocks.items() if clock == port] for port in CLOCK_PORTS}
    print(f"groups       {len(groups)}")
    print(f"spare cells  {len(spare_cells)}")
    print(f"spare area   {area:.1f} um2")
    print(f"clocks       {len(on_clock['clk'])} groups on clk, {len(on_clock['ring_clk'])} on ring_clk "
          f"({' '.join(f'{number:02d}' for number in on_clock['ring_clk']) or 'none'})")
    print(f"ring station {ring_text}")
    print(f"{'kind':<8} {'cells':>5} {'worst um':>9}  worst row point (um)")
    for kind in COVERAGE_KINDS:
        if kind in reach:
            count, distance, x, y = reach[kind]
            print(f"{kind:<8} {count:>5} {distance:>9.2f}  ({x:.1f}, {y:.1f})")
    print(f"points every {STEP_UM:.0f} um along {len(lines)} rows, reach at most {arguments.reach:.1f} um")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"FAIL spares: {len(failures)} problem{'s' * (len(failures) != 1)}")
        return 1
    print("SPARES PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
