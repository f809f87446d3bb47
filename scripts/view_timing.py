# ============================================================================
# view_timing.py : port timing of the views beside the sign-off's
# ============================================================================
# python3 scripts/view_timing.py VIEWS_REPORT SIGNOFF_RUN_FOLDER [MODE]

import os
import re
import sys
from collections import defaultdict

INTERFACES = [("rst_n", "reset"), ("ring_rst_n", "reset"), ("roi_", "roi"), ("axi_", "axi"),
              ("bin_", "bin"), ("ring_in_", "ring"), ("ring_out_", "ring"),
              ("scan_in", "scan"), ("scan_out", "scan")]


def interface_of(port):
    base = re.sub(r"\[\d+\]$", "", port)
    for prefix, name in INTERFACES:
        if base == prefix or (prefix.endswith("_") and base.startswith(prefix)) \
                or (prefix in ("scan_in", "scan_out") and base == prefix):
            return name
    return None


# ---------------------------------------------------------------- views
# Slack by (interface, side, corner, check) from the read-back report: the
# netlist sessions' port slack, and the test top's slack against the budget.
def read_views(path, mode):
    netlist = {}
    liberty = {}
    section = None
    with open(path) as report:
        for line in report:
            match = re.match(r"^section (\S+(?: \S+)*)$", line.strip())
            if match:
                section = match.group(1).split()
                continue
            fields = line.split()
            if section is None or len(fields) < 5 or fields[1] not in ("input", "output"):
                continue
            key = (fields[0], fields[1])
            if section[0] == "ports" and len(section) == 3 and section[1] == mode:
                netlist[key + (section[2], "setup")] = fields[3]
                netlist[key + (section[2], "hold")] = fields[4]
            elif section[0] == "ports" and len(section) == 2 and len(fields) >= 7:
                liberty[key + (section[1], "setup")] = fields[5]
                liberty[key + (section[1], "hold")] = fields[6]
    return netlist, liberty


# ---------------------------------------------------------------- sign-off
# The timer's table holds the worst path to each endpoint: an input port
# counts through the endpoints whose worst path starts at it, an output
# port is its own endpoint.
def read_signoff(folder, mode):
    slack = {}
    for corner in ("SS", "FF"):
        path = os.path.join(folder, "timing", mode, corner, "sta.tsv")
        if not os.path.exists(path):
            sys.exit("missing " + path)
        with open(path) as table:
            for line in table:
                if not line.startswith("slack\t"):
                    continue
                fields = line.rstrip("\n").split("\t")
                check = "setup" if fields[1] == "max" else "hold"
                value = float(fields[4]) * 1000.0
                if fields[2].startswith("output"):
                    port, side = fields[5], "output"
                else:
                    port, side = fields[6], "input"
                interface = interface_of(port)
                if interface is None:
                    continue
                key = (interface, side, corner, check)
                if key not in slack or value < slack[key]:
                    slack[key] = value
    return slack


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit("usage: view_timing.py VIEWS_REPORT SIGNOFF_RUN_FOLDER [MODE]")
    mode = sys.argv[3] if len(sys.argv) == 4 else "func"
    netlist, liberty = read_views(sys.argv[1], mode)
    signoff = read_signoff(sys.argv[2], mode)
    if not netlist or not liberty or not signoff:
        sys.exit("a report section is empty: netlist %d, Liberty %d, sign-off %d entries"
                 % (len(netlist), len(liberty), len(signoff)))

    keys = sorted(set(netlist) | set(liberty), key=lambda key: (key[2] != "SS", key[3] != "setup", key[0], key[1]))
    header = ["Corner", "Check", "Interface", "Side", "Sign-off (ps)", "Netlist view (ps)", "Liberty view (ps)"]
    # Mark each input of the Liberty view e as an estimate. It counts from
    # the view's earliest inner clock arrival, an SRAM clock pin's, and the
    # SRAM has a typical view only.
    rows = []
    for key in keys:
        interface, side, corner, check = key
        view = liberty.get(key, "-")
        if side == "input" and view != "-":
            view += " e"
        rows.append([corner, check, interface, side,
                     "%.1f" % signoff[key] if key in signoff else "-",
                     netlist.get(key, "-"), view])
    widths = [max(len(row[i]) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(header[i].ljust(widths[i]) for i in range(len(header))).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(row[i].ljust(widths[i]) for i in range(len(header))).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
