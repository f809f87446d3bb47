#!/usr/bin/env python3
# ============================================================================
# tie_release17.py : release 1.7 copy with the port clear tied
# ============================================================================
"""Ties release 1.7's port clear to 0 in a copy of the top and sets the
revision back to 0x02 in a copy of the ring station, so that the copy can be
proved equal to release 1.2. Each edit must match exactly once."""

import pathlib
import sys

folder = pathlib.Path(sys.argv[1])
edits = [
    ("rroi.v", "assign port_rst = !core_reset_n;", "assign port_rst = 1'b0;"),
    ("rroi_ring_station.v", "32'h524F_4905", "32'h524F_4902"),
]
for name, old, new in edits:
    path = folder / name
    text = path.read_text()
    if text.count(old) != 1:
        sys.exit(f"FAIL tie release 1.7: '{old}' found {text.count(old)} times in {path}")
    path.write_text(text.replace(old, new))
print(f"tied the port clear to 0 and the revision to 0x02 in {folder}")
