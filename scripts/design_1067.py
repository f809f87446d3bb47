#!/usr/bin/env python3
# ============================================================================
# design_1067.py : design description of speed grade 1067
# ============================================================================
"""Sets the core clock clk of a design description (the grade's copy of
release 1.1's) to the grade's period and target of 0.9375 ns, so that the
sign-off runs every bench case, the power activity and the reset lengths
at the grade's clock, and names the grade's flow and functional
constraints. Every other entry stays as it is."""

import json
import pathlib
import sys

PERIOD_NS = 0.9375

if len(sys.argv) != 2:
    sys.exit("usage: design_1067.py DESIGN.json")
path = pathlib.Path(sys.argv[1])
design = json.loads(path.read_text())
clocks = [clock for clock in design["clocks"] if clock["port"] == "clk"]
if len(clocks) != 1:
    sys.exit(f"FAIL design 1067: {path} has {len(clocks)} clocks on port clk, not one")
clocks[0]["period_ns"] = PERIOD_NS
clocks[0]["target_ns"] = PERIOD_NS
design["flow"] = {"config": "flow/grade_1067.mk", "sdc": ["constraints/rroi_1067_func.sdc"]}
path.write_text(json.dumps(design, indent=2) + "\n")
print(f"design 1067: clk at {PERIOD_NS} ns in {path}")
