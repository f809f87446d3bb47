#!/usr/bin/env bash
# ============================================================================
# compare_rtl.sh : two RTL copies hold the same files, byte for byte
# ============================================================================
# compare_rtl.sh FIRST_DIR SECOND_DIR
# Speed grade 1067 carries release 1.1's RTL unchanged. Prints RTL PASS, or
# RTL FAIL with each file that differs or is missing on one side.
set -u
if [ $# -ne 2 ] || [ ! -d "$1" ] || [ ! -d "$2" ]; then
    echo "RTL FAIL: usage: compare_rtl.sh FIRST_DIR SECOND_DIR, both folders"
    exit 2
fi
count=$(find "$1" -name '*.v' | wc -l)
if [ "$count" -eq 0 ]; then
    echo "RTL FAIL: no RTL file in $1"
    exit 1
fi
if differences=$(diff -rq "$1" "$2"); then
    echo "RTL PASS: $count files in $2 equal those in $1"
    exit 0
fi
echo "$differences" | sed 's/^/RTL FAIL: /'
exit 1
