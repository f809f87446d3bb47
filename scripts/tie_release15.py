#!/usr/bin/env python3
# ============================================================================
# tie_release15.py : release 1.5 ring station with the fix's bits tied
# ============================================================================
"""Ties release 1.5's STATUS bit 3 term to 0 and its revision to 0x02 in a
copy of the ring station, so that the copy can be proved equal to release
1.4. Each edit must match exactly once."""

import sys

path = sys.argv[1]
text = open(path).read()
edits = [
    ("status_reserved, drop_seen, error_seen", "status_reserved, 1'b0, error_seen"),
    ("32'h524F_4903", "32'h524F_4902"),
]
for old, new in edits:
    if text.count(old) != 1:
        sys.exit(f"FAIL tie release 1.5: '{old}' found {text.count(old)} times in {path}")
    text = text.replace(old, new)
open(path, "w").write(text)
print(f"tied STATUS bit 3 to 0 and the revision to 0x02 in {path}")
