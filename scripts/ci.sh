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

# ---------------------------------------------------------------- verdict
echo "failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
