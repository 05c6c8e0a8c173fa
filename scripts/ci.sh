#!/usr/bin/env bash
# ============================================================================
# ci.sh : landing checks, counted as passed and failed
# ============================================================================
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
rm -f build/ci/*.result
begin=$SECONDS

# The groups below copy the sources (eco-src, grade-src) while other steps
# run Python from them, so no step may write bytecode beside the sources.
export PYTHONDONTWRITEBYTECODE=1

# Each step writes its log and its result line, and a failed step also the
# end of its log, to build/ci. The results are printed in step order once
# every group has finished.
step() {
    local name=$1
    shift
    local log=build/ci/$name.log
    local start=$SECONDS
    if "$@" >"$log" 2>&1; then
        echo "PASS $name ($((SECONDS - start)) s)" > "build/ci/$name.result"
    else
        { echo "FAIL $name ($((SECONDS - start)) s)"; tail -n 30 "$log"; } > "build/ci/$name.result"
    fi
}

passed_step() {
    head -n 1 "build/ci/$1.result" 2>/dev/null | grep -q '^PASS '
}

# Verdict of one signoff run
# A run passes when its last line is SIGNOFF PASS, OPEN or PARTIAL; FAIL and ERROR stop it.
signoff_step() {
    signoff run "$@" 2>&1 | tee /dev/stderr | tail -n 1 | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'
}

# ----------------------------------------------------------------------------
# Corner fragments for a top
# ----------------------------------------------------------------------------
# The configuration in tests/cases includes the fragment of release 1.0. Its
# copies in build/ci include those of release 1.1, of the 1,250 MHz grade,
# of the compact derivative and of the low-power build.
TOP_CHECKS=build/ci/top_fragment

top_fragment() {
    local status=0
    mkdir -p "$TOP_CHECKS"
    python3 scripts/check_top_fragment.py tests/cases/top_fragment.toml || status=1
    for layout in 1.1 1250 compact lp; do
        sed "s,views/kindula_ddc_top.toml,views/$layout/kindula_ddc_top.toml," tests/cases/top_fragment.toml \
            > "$TOP_CHECKS/top_$layout.toml"
        python3 scripts/check_top_fragment.py "$TOP_CHECKS/top_$layout.toml" || status=1
    done
    return $status
}

# The fragment check must fail on a copy of the 1.0 fragment that names a
# missing Liberty file, a Liberty file without the block's cell, or the late
# model at FF, each with its own FAIL line.
top_fault() {
    local fault=$1 says=$2
    sed "s,views/kindula_ddc_top.toml,$TOP_CHECKS/$fault.toml," tests/cases/top_fragment.toml > "$TOP_CHECKS/top_$fault.toml"
    ! cmp -s views/kindula_ddc_top.toml "$TOP_CHECKS/$fault.toml" || { echo "fault $fault changed nothing"; return 1; }
    if python3 scripts/check_top_fragment.py "$TOP_CHECKS/top_$fault.toml" > "$TOP_CHECKS/$fault.log" 2>&1; then
        echo "the fragment check passed the fault $fault"
        return 1
    fi
    grep -F "$says" "$TOP_CHECKS/$fault.log" || { echo "fault $fault: no line '$says'"; return 1; }
}

top_fragment_faults() {
    local status=0
    mkdir -p "$TOP_CHECKS"

    sed 's,kindula_ddc_SS_early.lib,kindula_ddc_SS_spare.lib,' views/kindula_ddc_top.toml > "$TOP_CHECKS/missing_lib.toml"
    top_fault missing_lib "FAIL corner SS_rcmin: views/kindula_ddc_SS_spare.lib not read" || status=1

    sed -E 's,cell \("?kindula_ddc"?\),cell (kindula_ddc_spare),' views/kindula_ddc_FF.lib > "$TOP_CHECKS/kindula_ddc_FF.lib"
    ! cmp -s views/kindula_ddc_FF.lib "$TOP_CHECKS/kindula_ddc_FF.lib" || { echo "fault wrong_cell renamed no cell"; status=1; }
    sed "s,^FF_rcmax = .*,FF_rcmax = \"$TOP_CHECKS/kindula_ddc_FF.lib\"," views/kindula_ddc_top.toml > "$TOP_CHECKS/wrong_cell.toml"
    top_fault wrong_cell "FAIL corner FF_rcmax: $TOP_CHECKS/kindula_ddc_FF.lib, library kindula_ddc_FF (expected kindula_ddc_FF), cell kindula_ddc missing" || status=1

    sed 's,^FF       = .*,FF       = "views/kindula_ddc_FF.lib",' views/kindula_ddc_top.toml > "$TOP_CHECKS/swapped_pair.toml"
    top_fault swapped_pair "FAIL corner FF: views/kindula_ddc_FF.lib, library kindula_ddc_FF (expected kindula_ddc_FF_early)" || status=1
    return $status
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------
# The groups run side by side, each step in order inside its group. Thread
# counts are pinned so that the groups together use at most 15 cores: 5 for
# the 1,125 MHz grade, 4 for release 1.1 and the compact (the boundary check
# builds its benches with verilator -j 4), 3 for the 1,250 MHz grade and 3
# for the low-power build. The grades
# build in build/flow and build/grade/flow, and sign-off writes to a folder
# of each configuration's name.
grade_1125() {
    step model_check        make model-check
    step cases_current      scripts/cases_current.sh
    step signoff_function   signoff_step signoff/kindula_ddc.toml --only lock,design,bench,coverage,mutants -j 5
    step four_state         make xcheck
    step random_start       make random-start-check
    step random_start_fault make random-start-check-fails
    step snapshot           make snapshot-check
    step snapshot_fault     make snapshot-check-fails
    step flow_ci            make ci-flow FLOW_CORES=5
    step flow_ci_faults     make ci-flow-fails FLOW_CORES=5
    step floorplan_faults   make check-floorplan-fails
    step signoff_early      signoff_step signoff/kindula_ddc.toml --early build/flow/3_1_global_place.odb -j 5
}

# Function of release 1.1, on the patched copy
release_1_1() {
    step eco_function       signoff_step signoff/kindula_ddc_eco.toml --only lock,design,bench -j 4
    step eco_boundary       make eco-boundary
    step eco_boundary_fails make eco-boundary-fails
}

# The 1,250 MHz grade: function at its period, flow through global placement
grade_1250() {
    step grade_sources      make grade-src
    step grade_function     signoff_step signoff/kindula_ddc_1250.toml --only lock,design,bench -j 3
    step grade_flow_ci      make grade-ci-flow FLOW_CORES=3
    step grade_floorplan_fault make grade-utilization-fails
    step grade_early        signoff_step signoff/kindula_ddc_1250.toml --early build/grade/flow/3_1_global_place.odb -j 3
}

# The compact derivative: lock and design, flow through global placement
# with the floorplan check and its fault, and the early sign-off on the
# placed database. It follows release 1.1, whose bench ends first.
compact() {
    step compact_function   signoff_step signoff/kindula_ddc_compact.toml --only lock,design -j 4
    step compact_flow_ci    make compact-ci-flow FLOW_CORES=4
    step compact_outline_fault make compact-outline-fails
    step compact_early      signoff_step signoff/kindula_ddc_compact.toml --early build/compact/flow/3_1_global_place.odb -j 4
}

# The low-power build: its sources, lock, design and bench with mutants, the
# macro clock gate assertion and its fault, the clock gate closing check and
# its fault, its flow through global
# placement with the floorplan check and the ungated-macro fault, and the
# early sign-off on the placed database.
lp() {
    step lp_sources         make lp-src
    step lp_function        signoff_step signoff/kindula_ddc_lp.toml --only lock,design,bench,mutants -j 3
    step lp_gate_assertion  make lp-gate-assertion
    step lp_gate_closing    make lp-gate-closing
    step lp_gate_closing_fault make lp-gate-closing-fails
    step lp_flow_ci         make lp-ci-flow FLOW_CORES=3
    step lp_macro_gate_fault make lp-macro-gate-fails
    step lp_early           signoff_step signoff/kindula_ddc_lp.toml --early build/lp/flow/3_1_global_place.odb -j 3
}

# The grade's, the compact's and the low-power build's sources are copied from the patched copy of
# release 1.1, so all wait for it. Should the copy fail, the groups run one
# after the other, since each make would then build the copy again.
patched_copy() {
    step eco_sources        make eco-src
    if passed_step eco_sources; then
        { release_1_1; compact; } &
        grade_1250 &
        lp &
        wait
    else
        release_1_1
        grade_1250
        compact
        lp
    fi
}

step top_fragment        top_fragment
step top_fragment_faults top_fragment_faults

grade_1125 &
patched_copy &
wait

# ----------------------------------------------------------------------------
# Results in step order
# ----------------------------------------------------------------------------
# A step without a result line was never reached, and fails. A result of a
# step missing from the list is counted after the list.
steps="model_check cases_current signoff_function four_state
       random_start random_start_fault snapshot snapshot_fault
       eco_sources eco_function eco_boundary eco_boundary_fails
       flow_ci flow_ci_faults floorplan_faults signoff_early
       grade_sources grade_function grade_flow_ci grade_floorplan_fault grade_early
       compact_function compact_flow_ci compact_outline_fault compact_early
       lp_sources lp_function lp_gate_assertion lp_gate_closing lp_gate_closing_fault lp_flow_ci lp_macro_gate_fault lp_early
       top_fragment top_fragment_faults"
for result in build/ci/*.result; do
    [ -e "$result" ] || continue
    name=$(basename "$result" .result)
    case " $(echo $steps) " in
        *" $name "*) ;;
        *) steps="$steps $name" ;;
    esac
done
passed=0
failed=0
for name in $steps; do
    if [ ! -f "build/ci/$name.result" ]; then
        echo "FAIL $name (not run)"
        failed=$((failed + 1))
        continue
    fi
    cat "build/ci/$name.result"
    if passed_step "$name"; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
    fi
done

echo "groups finished in $((SECONDS - begin)) s"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
