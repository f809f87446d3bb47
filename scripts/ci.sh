#!/usr/bin/env bash
# ============================================================================
# ci.sh : checks run on every landing
# ============================================================================
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=""
mkdir -p build/ci

# ---------------------------------------------------------------- runner
step() {
    local name=$1
    shift
    local log=build/ci/$name.log
    local start=$SECONDS
    echo "---- $name: $*"
    if "$@" > "$log" 2>&1; then
        passed=$((passed + 1))
        echo "---- $name: passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "---- $name: FAILED in $((SECONDS - start)) s; last lines of $log:"
        tail -30 "$log"
    fi
    grep -E "^(PASS|FAIL|OPEN|N/A) |^SIGNOFF|^FLOORPLAN|EQUIVALENT|^setup|^hold|^cells" "$log" | head -60
}

# ---------------------------------------------------------------- function
step model      python3 model/check_model.py
step function   signoff run signoff/rroi.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_function

# ---------------------------------------------------------------- release 1.1
# The bench of the patched copy on the patched RTL.
step eco_source     make eco-source
step eco_function   signoff run signoff/rroi_eco.toml --only lock,design,bench --out build/signoff/ci_eco

# ---------------------------------------------------------------- implementation
step place          make place
step equivalence    make equivalence
step early          make early
step floorplan      make check-floorplan

# ---------------------------------------------------------------- speed grade 1067
# Release 1.1's bench on the grade's copy at 937.5 ps, and the grade's flow
# through placement with its early sign-off, equivalence and floorplan.
step g1067_source      make g1067-source
step g1067_function    signoff run signoff/rroi_1067.toml --only lock,design,bench --out build/signoff/ci_1067
step g1067_place       make g1067-place
step g1067_equivalence make g1067-equivalence
step g1067_early       make g1067-early
step g1067_floorplan   make g1067-check-floorplan

# ---------------------------------------------------------------- release 1.3
# The bank wrapper's testbench and its late-enable copy, the RTL proof
# against release 1.1, and the release's flow through placement with its
# early sign-off, equivalence and floorplan.
step lp_source          make lp-source
step lp_bank_gate       make lp-check-bank-gate lp-check-bank-gate-bad
step lp_rtl_equivalence make lp-rtl-equivalence
step lp_place           make lp-place
step lp_equivalence     make lp-equivalence
step lp_early           make lp-early
step lp_floorplan       make lp-check-floorplan

# ---------------------------------------------------------------- release 1.4
# The RTL proof against release 1.3, and the release's flow through spare
# insertion and placement with its early sign-off, equivalence, floorplan
# check, tie-bit check and spare check, the last two with their bad inputs,
# on the placed layout.
step spare_source          make spare-source
step spare_rtl_equivalence make spare-rtl-equivalence
step spare_place           make spare-place
step spare_equivalence     make spare-equivalence
step spare_early           make spare-early
step spare_floorplan       make spare-check-floorplan
step spare_tie_bits        make spare-check-tie-bits spare-check-tie-bits-bad SPARE_TIE_NETLIST=build/spare/layout/3_4_detail_place.v
step spare_groups          make spare-check-spares spare-check-spares-bad SPARE_CHECK_DEF=build/spare/layout/3_4_detail_place.def

# ---------------------------------------------------------------- release 1.5
# The release's lock, design and bench on its copy, and the proof of its
# RTL, with the new bits tied, against release 1.4's synthesized netlist,
# which the release 1.4 step has proved equal to release 1.4's RTL. The
# untied bad input runs with the release's own checks.
step metal_source          make metal-source
step metal_function        signoff run signoff/rroi_metal.toml --only lock,design,bench --out build/signoff/ci_metal
step metal_rtl_equivalence make metal-rtl-equivalence METAL_RTL_JOBS=tied

# ---------------------------------------------------------------- verdict
echo "failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
