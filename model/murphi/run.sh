#!/usr/bin/env bash
# ============================================================================
# run.sh : build and check the tile slot protocol models
# ============================================================================

set -u

HERE="$(cd "$(dirname "$0")" && pwd)"
ROOT="$(cd "$HERE/../.." && pwd)"
OUT="${1:-$ROOT/build/model/murphi}"
THREADS=4
LIMIT=300

mkdir -p "$OUT" || exit 1
failures=0

for tool in rumur cc timeout; do
    if ! command -v "$tool" > /dev/null; then
        echo "FAIL  $tool not found"
        exit 1
    fi
done

# ---------------------------------------------------------------- functions

# check NAME SOURCE EXPECT: EXPECT empty means the model must pass,
# otherwise the run must stop on that exact finding.
check() {
    local name="$1" source="$2" expect="$3"
    local log="$OUT/$name.log"

    if ! rumur --threads "$THREADS" --deadlock-detection off --colour off \
            --output "$OUT/$name.c" "$source" > "$OUT/$name.rumur.log" 2>&1; then
        echo "FAIL  $name: rumur could not translate the model"
        failures=$((failures + 1))
        return
    fi

    if ! cc -std=c11 -O2 -mcx16 -o "$OUT/$name" "$OUT/$name.c" -lpthread \
            > "$OUT/$name.cc.log" 2>&1; then
        echo "FAIL  $name: the verifier did not compile"
        failures=$((failures + 1))
        return
    fi

    local start=$SECONDS
    timeout "$LIMIT" "$OUT/$name" > "$log" 2>&1
    local status=$?
    local seconds=$((SECONDS - start))
    local states
    states="$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' "$log" | tail -1)"

    if [ "$status" -eq 124 ]; then
        echo "FAIL  $name: no result within $LIMIT s"
        failures=$((failures + 1))
    elif [ -z "$expect" ]; then
        if [ "$status" -eq 0 ] && grep -q "No error found" "$log"; then
            echo "pass  $name: $states in $seconds s"
        else
            echo "FAIL  $name: see $log"
            failures=$((failures + 1))
        fi
    else
        if [ "$status" -ne 0 ] && grep -qF "$expect" "$log"; then
            echo "pass  $name: stops on '$expect' ($states)"
        else
            echo "FAIL  $name: expected '$expect', see $log"
            failures=$((failures + 1))
        fi
    fi
}

# variant MODEL SWITCH: copy of the model with one design rule turned off
variant() {
    local model="$1" switch="$2"
    local copy="$OUT/${model}_no_${switch,,}.m"

    sed "s/^\(  $switch *\): true;/\1: false;/" "$HERE/$model.m" > "$copy"
    if ! grep -q "^  $switch *: false;" "$copy"; then
        echo "FAIL  $model: switch $switch not found" >&2
    fi
    echo "$copy"
}

# ---------------------------------------------------------------- design

check slot_messages  "$HERE/slot_messages.m"  ""
check grant_pipeline "$HERE/grant_pipeline.m" ""

# ---------------------------------------------------------------- rules off

check slot_messages_no_memory_reset "$(variant slot_messages MEMORY_RESET)" \
    'invariant "open burst belongs to a filling slot" failed'
check slot_messages_no_keep_filling "$(variant slot_messages KEEP_FILLING)" \
    'fetch request for a slot whose burst is open'
check slot_messages_no_done_after_drain "$(variant slot_messages DONE_AFTER_DRAIN)" \
    'invariant "ready slot holds its tile" failed'
check slot_messages_no_invalidate "$(variant slot_messages INVALIDATE)" \
    'invariant "ready slot holds its tile" failed'
check slot_messages_no_spare_room "$(variant slot_messages SPARE_ROOM)" \
    'invariant "prefetch leaves room for the current reach" failed'
check slot_messages_no_wide_hold "$(variant slot_messages WIDE_HOLD)" \
    'invariant "prefetch leaves room for the current reach" failed'
check slot_messages_no_commit_held "$(variant slot_messages COMMIT_HELD)" \
    'invariant "prefetch leaves room for the next pass" failed'
check slot_messages_no_wait_bound "$(variant slot_messages WAIT_BOUND)" \
    'invariant "waiting ROI is passed over a bounded number of times" failed'
check grant_pipeline_no_done_written "$(variant grant_pipeline DONE_WRITTEN)" \
    'invariant "ready slot holds its tile" failed'

# ---------------------------------------------------------------- result

if [ "$failures" -ne 0 ]; then
    echo "murphi: $failures check(s) failed"
    exit 1
fi
echo "murphi: every check passed"
