#!/usr/bin/env bash
# ============================================================================
# signoff.sh : sign-off command and the project's own checks
# ============================================================================
# Runs every check even after a failure, and fails unless the sign-off verdict
# is PASS or OPEN (every miss listed in signoff/pending) and every own check
# passes or is listed there.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/signoff_logs
rm -f build/signoff_logs/*.failed build/signoff_logs/*.out
failed=0

# An own check that fails while signoff/pending lists it by name (a key
# without a colon) is open, not failed.
pending_reason() {
    [ -f signoff/pending ] && awk -v key="$1" '$1 == key { $1 = ""; sub(/^ +/, ""); print; exit }' signoff/pending
}

own() {
    local name=$1
    shift
    if "$@" > "build/signoff_logs/$name.log" 2>&1; then
        echo "PASS $name"
        if [ -n "$(pending_reason "$name")" ]; then
            echo "  signoff/pending lists $name, which now passes: remove the row"
            failed=$((failed + 1))
        fi
    elif [ -n "$(pending_reason "$name")" ]; then
        echo "OPEN $name ($(pending_reason "$name"))"
        tail -n 20 "build/signoff_logs/$name.log"
    else
        echo "FAIL $name"
        tail -n 20 "build/signoff_logs/$name.log"
        failed=$((failed + 1))
    fi
}

# A sign-off run passes with PASS, or OPEN where every miss is listed.
run_signoff() {
    local config=$1 log=$2
    signoff run "$config" -j "${SIGNOFF_CORES:-4}" ${SIGNOFF_FLAGS:-} | tee "build/signoff_logs/$log"
    case "$(tail -n 1 "build/signoff_logs/$log")" in
        "SIGNOFF PASS"*|"SIGNOFF OPEN"*) ;;
        *) failed=$((failed + 1)) ;;
    esac
}

# Each configuration's checks run as one part, beside the others, with its
# own log and count. The parts read the layouts and write only their own
# folders.
release_1_0() {
    run_signoff signoff/kindula_ddc.toml signoff.log
    own scan_shift          make scan-sim-final
    own four_state          make xcheck
    own random_start        make random-start-check
    own random_start_fault  make random-start-check-fails
    own snapshot            make snapshot-check
    own snapshot_fault      make snapshot-check-fails
    own random_start_netlist make random-start-netlist
    own snapshot_netlist    make snapshot-netlist
    own netlist_faults      make random-start-netlist-fails snapshot-netlist-fails
    own clock_trees         make clock-report
    own clock_report_fault  make clock-report-fails
    own loop_groups         make loop-report
    own final_targets       make check-final
    own views               make check-views
    own views_faults        make check-views-fails
    own top_clock           make top-clock
    own top_clock_fault     make top-clock-fails
}

# Release 1.1, the ECO on the 1.0 layout, and the digests of both releases
release_1_1() {
    run_signoff signoff/kindula_ddc_eco.toml signoff_eco.log
    own eco_removed             make eco-removed
    own eco_scan_shift          make eco-scan-sim
    own eco_four_state          make eco-xcheck
    own eco_random_start        make random-start-eco
    own eco_snapshot            make snapshot-eco
    own eco_random_start_netlist make random-start-netlist-eco
    own eco_snapshot_netlist    make snapshot-netlist-eco
    own eco_clock_trees         make eco-clock-report
    own eco_clock_report_fault  make eco-clock-report-fails
    own eco_loop_groups         make eco-loop-report
    own eco_final_targets       make eco-check-final
    own eco_views               make eco-check-views
    own eco_top_clock           make eco-top-clock
    own release_digests         make check-digests
    own release_digests_fault   make check-digests-fails
}

# The 1,250 MHz grade
grade_1250() {
    run_signoff signoff/kindula_ddc_1250.toml signoff_1250.log
    own grade_scan_shift            make grade-scan-sim-final
    own grade_four_state            make grade-xcheck
    own grade_clock_trees           make grade-clock-report
    own grade_clock_report_fault    make grade-clock-report-fails
    own grade_loop_groups           make grade-loop-report
    own grade_final_targets         make grade-check-final
    own grade_utilization_fault     make grade-utilization-fails
    own grade_views                 make grade-check-views
    own grade_top_clock             make grade-top-clock
}

# The compact derivative. Its function and RTL are those of release 1.1,
# whose four-state check (eco_four_state) runs on the same patched copy.
compact() {
    run_signoff signoff/kindula_ddc_compact.toml signoff_compact.log
    own compact_scan_shift          make compact-scan-sim-final
    own compact_clock_trees         make compact-clock-report
    own compact_clock_report_fault  make compact-clock-report-fails
    own compact_loop_groups         make compact-loop-report
    own compact_final_targets       make compact-check-final
    own compact_outline_fault       make compact-outline-fails
    own compact_views               make compact-check-views
    own compact_top_clock           make compact-top-clock
}

# The low-power build. Its RTL is the 1.1 copy with the power patches, so it
# has its own four-state check, and its macro clock gates their own checks.
lp() {
    run_signoff signoff/kindula_ddc_lp.toml signoff_lp.log
    own lp_scan_shift           make lp-scan-sim-final
    own lp_four_state           make lp-xcheck
    own lp_random_start         make random-start-lp
    own lp_snapshot             make snapshot-lp
    own lp_random_start_netlist make random-start-netlist-lp
    own lp_snapshot_netlist     make snapshot-netlist-lp
    own lp_gate_assertion       make lp-gate-assertion
    own lp_gate_closing         make lp-gate-closing
    own lp_gate_closing_fault   make lp-gate-closing-fails
    own lp_clock_trees          make lp-clock-report
    own lp_clock_report_fault   make lp-clock-report-fails
    own lp_loop_groups          make lp-loop-report
    own lp_final_targets        make lp-check-final
    own lp_macro_gate_fault     make lp-macro-gate-fails LP_GATE_DB=build/lp/flow/6_final.odb
    own lp_views                make lp-check-views
    own lp_abstract             make lp-lef-check
    own lp_abstract_fault       make lp-lef-check-fails
    own lp_top_clock            make lp-top-clock
    own lp_power_breakdown      make lp-power-breakdown
}

parts="release_1_0 release_1_1 grade_1250 compact lp"
for part in $parts; do
    ( $part > "build/signoff_logs/$part.out" 2>&1; echo "$failed" > "build/signoff_logs/$part.failed" ) &
done
wait
for part in $parts; do
    echo "== $part"
    cat "build/signoff_logs/$part.out"
    failed=$((failed + $(cat "build/signoff_logs/$part.failed" 2>/dev/null || echo 1)))
done

echo "own checks failed: $failed"
[ "$failed" -eq 0 ]
