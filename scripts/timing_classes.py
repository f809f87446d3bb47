#!/usr/bin/env python3
# ============================================================================
# timing_classes.py : worst slack of each class of paths
# ============================================================================
"""Reads an OpenSTA endpoint report (report_checks -format end) and prints
the worst slack and the count of failing endpoints of each class of paths,
classed by the unit that holds the endpoint, as the grade's plan names
them. Fails on a report with no endpoint or a line it cannot read."""

import re
import sys

# Class, pattern on the endpoint pin; the first that matches wins.
CLASSES = (
    ("SRAM pins",  r"\.u_ram/"),
    ("setup unit", r"^u_setup\."),
    ("lanes",      r"^u_datapath\.g_lane\["),
    ("sampler",    r"^u_sampler\."),
    ("bin sum",    r"^u_datapath\.u_binsum\."),
    ("queue",      r"^u_queue\."),
    ("fetch",      r"^u_fetch\."),
    ("tiles",      r"^u_tiles\."),
    ("grant loop", r"^u_arbiter\."),
    ("crossbar",   r"^u_datapath\.u_crossbar\."),
    ("output",     r"^u_datapath\.(u_out|g_record)"),
    ("ring",       r"^u_ring\."),
    ("ports",      r"^[a-z_]+(\[\d+\])?$"),
    ("other",      r"."),
)

ROW = re.compile(r"^(\S+)(?:\s+\(\S+\))?\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+\((MET|VIOLATED)\)$")


def read(path):
    ends = {}
    for number, line in enumerate(open(path), 1):
        text = line.strip()
        if not text or text.startswith(("Endpoint", "---", "max_delay", "min_delay", "Group", "Startpoint")):
            continue
        match = ROW.match(text)
        if not match:
            if re.match(r"^[a-z_ ]+$", text, re.I):
                continue  # a path group's title
            sys.exit(f"FAIL classes: {path}:{number}: unread line: {text}")
        pin = match.group(1).replace("\\", "")
        slack = float(match.group(4))
        ends[pin] = min(slack, ends.get(pin, slack))
    if not ends:
        sys.exit(f"FAIL classes: {path}: no endpoint")
    return ends


def classify(ends):
    table = {name: [None, 0, 0, ""] for name, _ in CLASSES}
    for pin, slack in ends.items():
        for name, pattern in CLASSES:
            if re.search(pattern, pin):
                row = table[name]
                if row[0] is None or slack < row[0]:
                    row[0], row[3] = slack, pin
                row[1] += 1
                row[2] += slack < 0
                break
    return table


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: timing_classes.py ENDPOINTS.rpt")
    table = classify(read(sys.argv[1]))
    print(f"{'class':<12} {'worst ps':>9} {'ends':>6} {'failing':>8}  worst endpoint")
    for name, _ in CLASSES:
        worst, count, failing, pin = table[name]
        if count:
            print(f"{name:<12} {worst:>9.1f} {count:>6} {failing:>8}  {pin}")
        else:
            print(f"{name:<12} {'-':>9} {0:>6} {0:>8}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
