#!/usr/bin/env python3
# ============================================================================
# power_split.py : workload power split by class of cell
# ============================================================================

import argparse
import csv
import json
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("instances", type=pathlib.Path, help="instances.tsv of the sign-off's power check")
parser.add_argument("--report", type=pathlib.Path, help="report.json of the same sign-off, to compare with")
parser.add_argument("--sram-mw", type=float, default=3.0, help="power added for each SRAM (mW)")
arguments = parser.parse_args()

SRAM_MASTER     = "fakeram_256x64"
CLOCK_EDGE_PJ   = 1.345
TOLERANCE_MW    = 0.005
FIELDS          = ("internal_w", "switching_w", "leakage_w", "total_w")

CLOCK_NAMES     = re.compile(r"^(clkbuf|bank_clock_buffer)")
BANK_BRANCH     = re.compile(r"^bank_clock_buffer|\.u_bank\.u_gate\.")
SEQUENTIAL      = re.compile(r"^(ASYNC_DFF|DFF|SDF|DLL|DHL)")
FILL            = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def fail(message):
    sys.exit(f"power_split: {message}")


def category(instance, cell):
    if cell.startswith(SRAM_MASTER):
        return "sram"
    if CLOCK_NAMES.match(instance) or cell.startswith("ICG"):
        return "clock"
    if SEQUENTIAL.match(cell):
        return "sequential"
    if FILL.match(cell):
        return "fill"
    return "combinational"


# ---------------------------------------------------------------- read
sums = {name: [0, 0.0, 0.0, 0.0, 0.0] for name in ("sram", "clock", "branch", "sequential", "combinational", "fill")}
banks = {}
try:
    with open(arguments.instances, newline="") as handle:
        rows = csv.DictReader(handle, delimiter="\t")
        missing = set(FIELDS + ("instance", "cell")) - set(rows.fieldnames or ())
        if missing:
            fail(f"{arguments.instances} lacks columns {', '.join(sorted(missing))}")
        for row in rows:
            try:
                values = [float(row[field]) * 1e3 for field in FIELDS]
            except ValueError:
                fail(f"{arguments.instances}: unreadable power of {row['instance']}")
            name = category(row["instance"], row["cell"])
            groups = [name]
            if name == "clock" and BANK_BRANCH.search(row["instance"]):
                groups.append("branch")
            for group in groups:
                sums[group][0] += 1
                for column, value in enumerate(values):
                    sums[group][column + 1] += value
            if name == "sram":
                bank = re.search(r"g_bank\[(\d+)\]", row["instance"])
                banks[int(bank.group(1)) if bank else row["instance"]] = values
except OSError as error:
    fail(f"cannot read {arguments.instances}: {error.strerror}")

report = {}
if arguments.report:
    try:
        report = json.loads(arguments.report.read_text())["figures"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"cannot read figures from {arguments.report}: {error}")

# ---------------------------------------------------------------- split
added = arguments.sram_mw * sums["sram"][0]
# Fill, decap and tap cells are counted apart but their power, if any, is kept.
cells = [sum(sums[name][column] for name in ("clock", "sequential", "combinational", "fill")) for column in range(5)]
cells[0] -= sums["fill"][0]
every = [cells[column] + sums["sram"][column] for column in range(5)]

lines = [
    ("SRAMs by Liberty", sums["sram"]),
    (f"SRAMs, {arguments.sram_mw:g} mW each added", [sums["sram"][0], None, None, None, added]),
    ("clock network", sums["clock"]),
    ("  of which bank gates and chains", sums["branch"]),
    ("other sequential", sums["sequential"]),
    ("combinational", sums["combinational"]),
    ("fill, decap, tap", sums["fill"]),
    ("cells", cells),
    ("total", [every[0], every[1], every[2], every[3], every[4] + added]),
]

print(f"{'class':34s} {'instances':>9s} {'internal':>9s} {'switching':>9s} {'leakage':>9s} {'total mW':>9s}")
for label, values in lines:
    shown = [f"{value:9.3f}" if value is not None else f"{'':9s}" for value in values[1:]]
    print(f"{label:34s} {values[0]:9d} {' '.join(shown)}")

# ---------------------------------------------------------------- banks
# The SRAM view charges its clock pin on both transitions whatever ce_in
# is, so a bank's internal power over that charge at every cycle gives the
# share of cycles in which its clock pin rises. The other pins add about
# 0.2%, so the share reads slightly high.
period = report.get("period_clk_ns")
print()
header = f"{'bank':>4s} {'internal':>9s} {'switching':>9s} {'leakage':>9s} {'total mW':>9s}"
print(header + (f" {'rises/cycle':>11s}" if period else ""))
for bank in sorted(banks, key=str):
    values = banks[bank]
    line = f"{bank!s:>4s} " + " ".join(f"{value:9.3f}" for value in values)
    if period:
        line += f" {values[0] / (2 * CLOCK_EDGE_PJ / period):11.3f}"
    print(line)

# ---------------------------------------------------------------- against the report
if not report:
    sys.exit(0)
compared = [
    ("power_mw", every[4] + added),
    ("macro_power_mw", sums["sram"][4] + added),
    ("clock_power_mw", sums["clock"][4]),
    ("sequential_power_mw", sums["sequential"][4]),
    ("combinational_power_mw", sums["combinational"][4]),
    ("internal_power_mw", every[1]),
    ("switching_power_mw", every[2]),
    ("leakage_power_mw", every[3]),
]
print()
differ = 0
for figure, value in compared:
    if figure not in report:
        print(f"{figure:24s} {value:9.3f}  not in the report")
        differ += 1
        continue
    gap = value - report[figure]
    verdict = "agrees" if abs(gap) <= TOLERANCE_MW else f"differs by {gap:+.4f}"
    differ += abs(gap) > TOLERANCE_MW
    print(f"{figure:24s} {value:9.3f}  report {report[figure]:9.3f}  {verdict}")
sys.exit(1 if differ else 0)
