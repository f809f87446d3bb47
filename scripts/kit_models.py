#!/usr/bin/env python3
# ============================================================================
# kit_models.py : kit cell models renamed for the LVT and SLVT cells
# ============================================================================
"""The kit ships simulation models under the RVT names only. The LVT and SLVT
cells have the same functions, so each module is written once for every
flavour that the netlists use."""

import argparse
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("model_dir", type=pathlib.Path)
parser.add_argument("output", type=pathlib.Path)
parser.add_argument("--flavours", default="L,SL")
arguments = parser.parse_args()

# The kit's own five cell groups, and the empty modules of the physical
# cells (taps, fillers, decaps). dff.v is left out: it rewrites some of the
# same flip-flops and would clash with them.
sources = sorted(arguments.model_dir.glob("asap7sc7p5t_*_RVT_*.v"))
if len(sources) != 5:
    sys.exit(f"FAIL kit models: {len(sources)} cell groups found in {arguments.model_dir}, expected 5")
sources.append(arguments.model_dir / "empty.v")

text = "".join(source.read_text() for source in sources)
cell_name = re.compile(r"\b(\w+)_ASAP7_75t_R\b")
modules = set(re.findall(r"^module\s+(\w+)_ASAP7_75t_R\b", text, re.MULTILINE))
if not modules:
    sys.exit("FAIL kit models: no cell module found")

# UDPs are guarded by ifdefs in the kit files, so repeating them is harmless.
parts = []
for flavour in arguments.flavours.split(","):
    parts.append(cell_name.sub(lambda match: f"{match.group(1)}_ASAP7_75t_{flavour}", text))

arguments.output.parent.mkdir(parents=True, exist_ok=True)
arguments.output.write_text("\n".join(parts))
print(f"kit models: {len(modules)} cells in {len(sources)} groups, flavours {arguments.flavours}")
