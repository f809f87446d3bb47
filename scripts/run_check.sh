#!/usr/bin/env bash
# ============================================================================
# run_check.sh : one check run with a time limit and a verdict
# ============================================================================
# run_check.sh [--expect-fail PATTERN] NAME LOG SECONDS PASS_PATTERN COMMAND...
#
# The check passes only when COMMAND exits 0 within SECONDS and its log has a
# line that matches PASS_PATTERN. With --expect-fail, the run is a bad-input
# demonstration: it passes only when COMMAND exits non-zero and its log has a
# line that matches PATTERN, so that a crash or a missing file does not count
# as the check catching the fault.
set -u

expect_fail=""
if [ "${1:-}" = "--expect-fail" ]; then
    expect_fail=$2
    shift 2
fi
if [ $# -lt 5 ]; then
    echo "FAIL run_check: usage: run_check.sh [--expect-fail PATTERN] NAME LOG SECONDS PASS_PATTERN COMMAND..."
    exit 2
fi
name=$1
log=$2
seconds=$3
pass_pattern=$4
shift 4

mkdir -p "$(dirname "$log")"
timeout "$seconds" "$@" > "$log" 2>&1
status=$?

# ---------------------------------------------------------------- findings
grep -E "^(PASS|FAIL|FIGURE) |^[A-Z]+ (PASS|FAIL)" "$log" | head -40

# ---------------------------------------------------------------- bad input
if [ -n "$expect_fail" ]; then
    if [ "$status" -eq 124 ]; then
        echo "FAIL $name: timed out after $seconds s before it could fail ($log)"
        exit 1
    fi
    if [ "$status" -ne 0 ] && grep -qE "$expect_fail" "$log"; then
        echo "PASS $name: the check failed on the bad input as expected ($log)"
        exit 0
    fi
    echo "FAIL $name: exit $status without a line matching '$expect_fail' ($log)"
    exit 1
fi

# ---------------------------------------------------------------- verdict
if [ "$status" -eq 124 ]; then
    echo "FAIL $name: timed out after $seconds s ($log)"
    exit 1
fi
if [ "$status" -ne 0 ]; then
    tail -5 "$log" | grep -vE "^(PASS|FAIL|FIGURE) |^[A-Z]+ (PASS|FAIL)" | sed 's/^/    /'
    echo "FAIL $name: exit $status ($log)"
    exit 1
fi
if ! grep -qE "$pass_pattern" "$log"; then
    echo "FAIL $name: no line matching '$pass_pattern' ($log)"
    exit 1
fi
echo "PASS $name"
