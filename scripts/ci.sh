#!/usr/bin/env bash
# ============================================================================
# ci.sh : landing checks, counted as passed and failed
# ============================================================================
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0

step() {
    local name=$1
    shift
    local log=build/ci/$name.log
    local start=$SECONDS
    if "$@" >"$log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        echo "FAIL $name ($((SECONDS - start)) s)"
        tail -n 30 "$log"
    fi
}

# Verdict of one signoff run
# A run passes when its last line is SIGNOFF PASS, OPEN or PARTIAL; FAIL and ERROR stop it.
signoff_step() {
    signoff run "$@" 2>&1 | tee /dev/stderr | tail -n 1 | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'
}

# Model and cases
step model_check        make model-check
step cases_current      scripts/cases_current.sh

# Function
step signoff_function   signoff_step signoff/kindula_ddc.toml --only lock,design,bench,coverage,mutants -j 8
step four_state         make xcheck

# Function of release 1.1, on the patched copy
step eco_sources        make eco-src
step eco_function       signoff_step signoff/kindula_ddc_eco.toml --only lock,design,bench -j 8
step eco_boundary       make eco-boundary
step eco_boundary_fails make eco-boundary-fails

# Flow through global placement
step flow_ci            make ci-flow
step flow_ci_faults     make ci-flow-fails
step floorplan_faults   make check-floorplan-fails
step signoff_early      signoff_step signoff/kindula_ddc.toml --early build/flow/3_1_global_place.odb -j 8

# The 1,250 MHz grade: function at its period, flow through global placement
step grade_sources      make grade-src
step grade_function     signoff_step signoff/kindula_ddc_1250.toml --only lock,design,bench -j 8
step grade_flow_ci      make grade-ci-flow
step grade_floorplan_fault make grade-utilization-fails
step grade_early        signoff_step signoff/kindula_ddc_1250.toml --early build/grade/flow/3_1_global_place.odb -j 8

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
