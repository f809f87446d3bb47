#!/usr/bin/env python3
# ============================================================================
# check_power_gate.py : workload power estimate and slack before routing
# ============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("estimate", help="estimated.rpt of the tree stage")
parser.add_argument("stage_log", help="log of the tree stage")
parser.add_argument("--ceiling", type=float, required=True, help="mW")
parser.add_argument("--setup-floor", type=float, default=0.0, help="ps")
arguments = parser.parse_args()


def read(path):
    try:
        return open(path).read()
    except OSError as error:
        sys.exit(f"FAIL power gate: cannot read {path}: {error.strerror}")


estimate = read(arguments.estimate)
total = re.search(r"^Total\s+([\d.]+)\s*$", estimate, re.M)
if not total:
    sys.exit(f"FAIL power gate: no total in {arguments.estimate}")
power = float(total.group(1))

# The tree stage prints its slack after the repair, last in its log.
log = read(arguments.stage_log)
setup = re.findall(r"^worst slack max (\S+)$", log, re.M)
hold = re.findall(r"^worst slack min (\S+)$", log, re.M)
if not setup or not hold:
    sys.exit(f"FAIL power gate: no worst slack in {arguments.stage_log}")
setup, hold = float(setup[-1]), float(hold[-1])

failures = []
if power > arguments.ceiling:
    failures.append(f"estimate {power:.2f} mW above {arguments.ceiling:.2f} mW")
if setup < arguments.setup_floor:
    failures.append(f"setup {setup:.1f} ps below {arguments.setup_floor:.1f} ps")
if hold < 0:
    failures.append(f"hold {hold:.1f} ps")
for failure in failures:
    print(f"FAIL power gate: {failure}")
verdict = "FAIL" if failures else "PASS"
print(f"POWER GATE {verdict}: {power:.2f} mW estimated at the tree stage (at most {arguments.ceiling:.2f}), "
      f"setup {setup:+.1f} ps, hold {hold:+.1f} ps")
sys.exit(1 if failures else 0)
