#!/usr/bin/env python3
# ============================================================================
# check_targets.py : outline, starting utilization and bench figures
# ============================================================================

import argparse
import json
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="layout", type=pathlib.Path, required=True)
parser.add_argument("--floorplan-log", type=pathlib.Path, required=True)
parser.add_argument("--reports", type=pathlib.Path, nargs="*", default=[])
parser.add_argument("--bench-logs", type=pathlib.Path, nargs="*", default=[])
arguments = parser.parse_args()

# ---------------------------------------------------------------- targets
ASPECT            = 1.4
TOLERANCE         = 0.01
UTILIZATION       = 46.0
UTILIZATION_SLACK = 0.5
FROZEN_OUTLINE    = (248886, 177660)
SAMPLES_PER_CYCLE = 1.6
LATENCY_CYCLES    = 14

failures = 0


def verdict(name, problems):
    global failures
    if problems:
        failures += 1
        print(f"FAIL {name}: {'; '.join(problems)}")
    else:
        print(f"PASS {name}")


# ---------------------------------------------------------------- outline
# The die must be exactly the six corners of an L whose bounding box is
# 1.4:1 and whose upper right quarter is missing.
problems = []
points = []
if not arguments.layout.is_file():
    problems.append(f"{arguments.layout} is missing")
else:
    with arguments.layout.open() as layout:
        for line in layout:
            if line.startswith("DIEAREA"):
                points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                break
            if line.startswith("COMPONENTS"):
                break
    if not points:
        problems.append(f"no DIEAREA in {arguments.layout}")
if points:
    if len(points) == 2:
        problems.append(f"the die is a rectangle {points}")
    left = min(x for x, _ in points)
    bottom = min(y for _, y in points)
    right = max(x for x, _ in points)
    top = max(y for _, y in points)
    width, height = right - left, top - bottom
    inner = [(x, y) for x, y in points if left < x < right and bottom < y < top]
    if height == 0 or abs(width / height - ASPECT) > ASPECT * TOLERANCE:
        problems.append(f"bounding box {width} x {height} is not {ASPECT}:1")
    elif len(points) != 6 or len(inner) != 1:
        problems.append(f"die {points} is not an L")
    else:
        corner_x, corner_y = inner[0]
        wanted = {(left, bottom), (right, bottom), (right, corner_y), (corner_x, corner_y),
                  (corner_x, top), (left, top)}
        if set(points) != wanted:
            problems.append(f"the notch of {points} is not the upper right quarter")
        if abs((corner_x - left) / width - 0.5) > TOLERANCE:
            problems.append(f"the notch is {(right - corner_x) / width:.3f} of the width")
        if abs((corner_y - bottom) / height - 0.5) > TOLERANCE:
            problems.append(f"the notch is {(top - corner_y) / height:.3f} of the height")
    if not problems:
        print(f"outline of {arguments.layout}: {width} x {height} DEF units, "
              f"ratio {width / height:.4f}, inner corner at {inner[0]}")
verdict(f"L outline, {ASPECT}:1 with the upper right quarter notched", problems)

# ---------------------------------------------------------------- utilization
# The floorplan prints the L core, the cell and macro areas and their ratio.
problems = []
recorded = None
if not arguments.floorplan_log.is_file():
    problems.append(f"{arguments.floorplan_log} is missing")
else:
    pattern = re.compile(r"^L core: ([\d.]+) um2, cells ([\d.]+) um2, macros ([\d.]+) um2, utilization ([\d.]+)%")
    for line in arguments.floorplan_log.read_text().splitlines():
        match = pattern.match(line)
        if match:
            recorded = [float(value) for value in match.groups()]
    if recorded is None:
        problems.append(f"no 'L core:' line in {arguments.floorplan_log}")
if recorded:
    core, cells, macros, utilization = recorded
    measured = 100.0 * (cells + macros) / core
    print(f"floorplan: L core {core} um2, cells {cells} um2, macros {macros} um2, "
          f"utilization {utilization}% recorded, {measured:.2f}% from its areas")
    if abs(measured - utilization) > 0.1:
        problems.append(f"the recorded {utilization}% disagrees with its own areas ({measured:.2f}%)")
    if measured < UTILIZATION - UTILIZATION_SLACK:
        problems.append(f"{measured:.2f}% at the start, below {UTILIZATION}%")

# The outline was sized for 46% at the RTL freeze and is kept since, so a
# later RTL starts a little fuller on the same outline.
if points and (width, height) != FROZEN_OUTLINE:
    problems.append(f"bounding box {width} x {height}, not the frozen {FROZEN_OUTLINE[0]} x {FROZEN_OUTLINE[1]}")
verdict(f"starting utilization at least {UTILIZATION}% on the frozen outline", problems)

# ---------------------------------------------------------------- bench figures
# The sign-off report's figures of the newest run that has them, else the
# FIGURE lines of bench logs.
figures = {}
source = None
reports = sorted((path for path in arguments.reports if path.is_file()),
                 key=lambda path: path.stat().st_mtime, reverse=True)
for path in reports:
    try:
        report = json.loads(path.read_text())
    except (OSError, json.JSONDecodeError) as error:
        print(f"FAIL bench figures: {path} unreadable ({error})")
        sys.exit(1)
    found = report.get("figures", {})
    if "bench_samples_per_cycle" in found and "bench_max_bin_latency_cycles" in found:
        figures = {"samples": float(found["bench_samples_per_cycle"]),
                   "latency": float(found["bench_max_bin_latency_cycles"])}
        source = str(path)
        break

if not figures and arguments.bench_logs:
    rates = {}
    latencies = []
    for path in arguments.bench_logs:
        if not path.is_file():
            print(f"FAIL bench figures: {path} is missing")
            sys.exit(1)
        for line in path.read_text(errors="replace").splitlines():
            match = re.match(r"^FIGURE (samples_per_cycle|bin_latency_cycles) (\S+)\s*$", line)
            if match and match.group(1) == "samples_per_cycle":
                rates[path] = float(match.group(2))
            elif match:
                latencies.append(float(match.group(2)))
    workload = [rate for path, rate in rates.items() if "workload" in path.name]
    if len(workload) == 1:
        figures["samples"] = workload[0]
    elif len(rates) == 1:
        figures["samples"] = next(iter(rates.values()))
    if latencies:
        figures["latency"] = max(latencies)
    source = " ".join(str(path) for path in arguments.bench_logs)

problems = []
if "samples" not in figures or "latency" not in figures:
    problems.append("no report or bench log gives both bench figures"
                    + (f" (read {source})" if source else ""))
else:
    print(f"bench figures from {source}: {figures['samples']} samples per cycle, "
          f"worst bin latency {figures['latency']:g} cycles")
    if figures["samples"] < SAMPLES_PER_CYCLE:
        problems.append(f"{figures['samples']} samples per cycle, below {SAMPLES_PER_CYCLE}")
    if figures["latency"] > LATENCY_CYCLES:
        problems.append(f"bin latency {figures['latency']:g} cycles, above {LATENCY_CYCLES}")
verdict(f"throughput {SAMPLES_PER_CYCLE} samples per cycle and latency {LATENCY_CYCLES} cycles", problems)

# ---------------------------------------------------------------- verdict
if failures:
    print(f"TARGETS FAIL: {failures} missed")
    sys.exit(1)
print("TARGETS PASS")
