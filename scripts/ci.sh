#!/usr/bin/env bash
# ============================================================================
# ci.sh : checks run on every landing
# ============================================================================
# The sources of every release are copied first, one after another. The
# steps then run in five lanes side by side, each lane's steps in order:
# no two lanes build the same target, and a lane's later steps use what its
# earlier ones built. Each lane's log is printed whole when all have ended,
# and the last line counts the steps of every lane.
set -u
cd "$(dirname "$0")/.."

CI_DIR=build/ci
RESULTS=$CI_DIR/results.txt
mkdir -p "$CI_DIR"
: > "$RESULTS"

# ---------------------------------------------------------------- runner
# step NAME COMMAND...: runs the command into build/ci/NAME.log and appends
# "passed NAME" or "FAILED NAME" to the results.
step() {
    local name=$1
    shift
    local log=$CI_DIR/$name.log
    local start=$SECONDS
    echo "---- $name: $*"
    if "$@" > "$log" 2>&1; then
        echo "passed $name" >> "$RESULTS"
        echo "---- $name: passed in $((SECONDS - start)) s"
    else
        echo "FAILED $name" >> "$RESULTS"
        echo "---- $name: FAILED in $((SECONDS - start)) s; last lines of $log:"
        tail -30 "$log"
    fi
    grep -E "^(PASS|FAIL|OPEN|N/A) |^SIGNOFF|^FLOORPLAN|EQUIVALENT|^setup|^hold|^cells" "$log" | head -60
}

# ---------------------------------------------------------------- sources
step model           python3 model/check_model.py
step eco_source      make eco-source
step port1067_source make port1067-source
step lp_source       make lp-source
step spare_source    make spare-source
step metal_source    make metal-source
step port_source     make port-source

# ---------------------------------------------------------------- lanes
# Release 1.0's RTL and bench checks.
lane_function() {
    step function   signoff run signoff/rroi.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_function
}

# The benches of the patched copies: release 1.1's on its RTL, and the
# lock, design and bench of releases 1.7, 1.5 and 1.6 on their copies. Then
# release 1.6's RTL with the port clear tied, and release 1.5's RTL, each
# against release 1.5's synthesized netlist, and the same for release 1.7
# against release 1.2's.
lane_benches() {
    step eco_function             signoff run signoff/rroi_eco.toml --only lock,design,bench --out build/signoff/ci_eco
    step port1067_function        signoff run signoff/rroi_port1067.toml --only lock,design,bench --out build/signoff/ci_port1067
    step metal_function           signoff run signoff/rroi_metal.toml --only lock,design,bench --out build/signoff/ci_metal
    step port_function            signoff run signoff/rroi_port.toml --only lock,design,bench --out build/signoff/ci_port
    step port_rtl_equivalence     make port-rtl-equivalence
    step port1067_rtl_equivalence make port1067-rtl-equivalence
}

# Release 1.0's flow through placement with its equivalence, early
# sign-off and floorplan check, then release 1.7's.
lane_place() {
    step place                make place
    step equivalence          make equivalence
    step early                make early
    step floorplan            make check-floorplan
    step port1067_place       make port1067-place
    step port1067_equivalence make port1067-equivalence
    step port1067_early       make port1067-early
    step port1067_floorplan   make port1067-check-floorplan
}

# Release 1.3: the bank wrapper's testbench and its late-enable copy, the
# RTL proof against release 1.1, and the flow through placement with its
# early sign-off, equivalence and floorplan.
lane_lp() {
    step lp_bank_gate       make lp-check-bank-gate lp-check-bank-gate-bad
    step lp_rtl_equivalence make lp-rtl-equivalence
    step lp_place           make lp-place
    step lp_equivalence     make lp-equivalence
    step lp_early           make lp-early
    step lp_floorplan       make lp-check-floorplan
}

# Release 1.4: the RTL proof against release 1.3, and the flow through
# spare insertion and placement with its early sign-off, equivalence,
# floorplan check, tie-bit check and spare check, the last two with their
# bad inputs, on the placed layout. Then release 1.5: the proof of its RTL,
# with the new bits tied, against release 1.4's synthesized netlist, which
# the release 1.4 step has proved equal to release 1.4's RTL. The untied
# bad input runs with the release's own checks.
lane_spare() {
    step spare_rtl_equivalence make spare-rtl-equivalence
    step spare_place           make spare-place
    step spare_equivalence     make spare-equivalence
    step spare_early           make spare-early
    step spare_floorplan       make spare-check-floorplan
    step spare_tie_bits        make spare-check-tie-bits spare-check-tie-bits-bad SPARE_TIE_NETLIST=build/spare/layout/3_4_detail_place.v
    step spare_groups          make spare-check-spares spare-check-spares-bad SPARE_CHECK_DEF=build/spare/layout/3_4_detail_place.def
    step metal_rtl_equivalence make metal-rtl-equivalence METAL_RTL_JOBS=tied
}

lanes="function benches place lp spare"
start=$SECONDS
for lane in $lanes; do
    "lane_$lane" > "$CI_DIR/lane_$lane.out" 2>&1 &
done
wait
echo "---- lanes ended in $((SECONDS - start)) s"
for lane in $lanes; do
    echo "==== lane $lane"
    cat "$CI_DIR/lane_$lane.out"
done

# ---------------------------------------------------------------- verdict
# 36 steps: seven before the lanes and 29 in them.
expected=36
passed=$(grep -c "^passed " "$RESULTS")
failed=$(grep -c "^FAILED " "$RESULTS")
failures=$(grep "^FAILED " "$RESULTS" | cut -d' ' -f2 | tr '\n' ' ')
echo "failed steps: ${failures:-none}"
echo "$passed passed, $failed failed"
if [ $((passed + failed)) -ne $expected ]; then
    echo "FAIL: $((passed + failed)) steps ended, $expected expected"
    exit 1
fi
[ "$failed" -eq 0 ]
