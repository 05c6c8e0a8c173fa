#!/usr/bin/env bash
# ============================================================================
# gate_fault_check.sh : macro clock gate assertion against a late gate
# ============================================================================
# Usage: scripts/gate_fault_check.sh [SCRATCH [FAULT_PATCH]]
# SCRATCH lies under build/ (build/lp/gate_check by default) and is emptied.
# FAULT_PATCH (tests/cases/lp_gate_late.patch by default) applies with -p4.
# Both paths are taken from the project root.

set -u
cd "$(dirname "$0")/.."
scratch=${1:-build/lp/gate_check}
fault=${2:-tests/cases/lp_gate_late.patch}

stop() {
    echo "gate fault check: FAIL $*"
    exit 1
}

# tools and inputs
for tool in verilator patch make timeout grep sed; do
    command -v "$tool" > /dev/null || stop "$tool not found"
done
case "$scratch" in
    build/*) ;;
    *) stop "scratch folder $scratch is not under build/" ;;
esac
case "$scratch" in
    *..*) stop "scratch folder $scratch leaves build/" ;;
esac
[ -n "${FLOW_HOME:-}" ] || stop "FLOW_HOME is not set"
kit_model=$FLOW_HOME/platforms/asap7/verilog/fakeram_256x64.v
for file in "$kit_model" "$fault" tb/models/fakeram7_128x64.sv eco/boundary_icg.sv; do
    [ -f "$file" ] || stop "$file is missing"
done

# low-power sources
# The check works on its own copy, because make lp-src empties build/lp/src.
make --no-print-directory -s lp-src || stop "make lp-src failed"
rm -rf "$scratch"
mkdir -p "$scratch/clean/tests/cases"
cp -r build/lp/src/rtl build/lp/src/tb "$scratch/clean/" || stop "cannot copy build/lp/src"
cp -r build/lp/src/tests/cases/workload "$scratch/clean/tests/cases/" || stop "no workload case in build/lp/src"

# faulted copy
cp -r "$scratch/clean" "$scratch/fault"
patch -d "$scratch/fault" -p4 --no-backup-if-mismatch < "$fault" > "$scratch/patch.log" 2>&1 \
    || stop "$fault does not apply to the low-power RTL ($scratch/patch.log)"

# line buffer model
# The kit's model ORs the write data into the old word, so a line buffer word
# would keep its ones. The copy writes wd_in, as the macro does.
wrong='mem[addr_in] <= (wd_in) | (mem[addr_in]);'
[ "$(grep -cF "$wrong" "$kit_model")" = 1 ] || stop "the write in $kit_model is not the one this copy mends"
sed 's/<= (wd_in) | (mem\[addr_in\]);/<= (wd_in);/' "$kit_model" > "$scratch/fakeram_256x64.v"

# bench build and run
build() {
    local name=$1 source=$2 assertions=$3
    verilator --binary --timing -j 4 "$assertions" --timescale 1ns/1ps \
        -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
        -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
        --Mdir "$scratch/obj_$name" --top-module kindula_ddc_tb -o bench \
        -I"$source/tb" -I"$source/rtl" \
        tb/models/fakeram7_128x64.sv "$scratch/fakeram_256x64.v" eco/boundary_icg.sv \
        "$source"/rtl/*.sv "$source/tb/kindula_ddc_tb.sv" \
        > "$scratch/build_$name.log" 2>&1 \
        && [ -x "$scratch/obj_$name/bench" ]
}

run() {
    local name=$1 source=$2
    (ulimit -c 0; timeout 600 "$scratch/obj_$name/bench" +verilator+seed+1 +test=workload \
        +case_dir="$source/tests/cases" +period_ns=0.88888) > "$scratch/run_$name.log" 2>&1
}

failed=0
result() {
    echo "$1"
    case "$1" in
        FAIL*) failed=$((failed + 1)) ;;
    esac
}

# step 1: clean RTL, assertions on
log=$scratch/run_clean.log
if ! build clean "$scratch/clean" --assert; then
    result "FAIL step 1  clean RTL: the bench did not build ($scratch/build_clean.log)"
else
    run clean "$scratch/clean"
    status=$?
    verdict=$(grep '^BENCH ' "$log" | tail -n 1)
    if [ "$status" -ne 0 ]; then
        result "FAIL step 1  clean RTL: the run ended with status $status ($log)"
    elif grep -q 'Assertion failed\|%Error' "$log"; then
        result "FAIL step 1  clean RTL: $(grep -m 1 'Assertion failed\|%Error' "$log")"
    elif ! grep -q '^case workload:' "$log" || grep -q '^BENCH FAIL\|^ERROR' "$log" || [ "$verdict" != "BENCH PASS" ]; then
        result "FAIL step 1  clean RTL: no clean BENCH PASS ($log)"
    else
        result "PASS step 1  clean RTL, assertions on: BENCH PASS, no assertion message"
    fi
fi

# step 2: late gate, assertions on
# The first failed assertion stops the run, so only its message is looked for.
log=$scratch/run_fault_assert.log
fired='Assertion failed in .*\.macro_clock_open: .*clock gate closed on an access edge'
if ! build fault_assert "$scratch/fault" --assert; then
    result "FAIL step 2  late gate: the bench did not build ($scratch/build_fault_assert.log)"
else
    run fault_assert "$scratch/fault"
    if grep -q "$fired" "$log"; then
        instance=$(grep -m 1 "$fired" "$log" | sed 's/.*Assertion failed in \([^:]*\)\.macro_clock_open:.*/\1/')
        result "PASS step 2  late gate, assertions on: macro_clock_open fired in $instance"
    else
        result "FAIL step 2  late gate, assertions on: macro_clock_open did not fire ($log)"
    fi
fi

# step 3: late gate, assertions off
log=$scratch/run_fault_no_assert.log
mismatch='^ERROR cycle [0-9]*: beam [01] record [0-9]* is [0-9a-f]*, expected [0-9a-f]*$'
if ! build fault_no_assert "$scratch/fault" --no-assert; then
    result "FAIL step 3  late gate: the bench did not build ($scratch/build_fault_no_assert.log)"
else
    run fault_no_assert "$scratch/fault"
    status=$?
    verdict=$(grep '^BENCH ' "$log" | tail -n 1)
    if [ "$status" -ne 0 ]; then
        result "FAIL step 3  late gate, assertions off: the run ended with status $status ($log)"
    elif grep -q 'Assertion failed\|%Error' "$log"; then
        result "FAIL step 3  late gate, assertions off: $(grep -m 1 'Assertion failed\|%Error' "$log")"
    elif grep -q 'watchdog' "$log"; then
        result "FAIL step 3  late gate, assertions off: $(grep -m 1 'watchdog' "$log")"
    elif [ "$verdict" != "BENCH FAIL" ] || ! grep -q "$mismatch" "$log"; then
        result "FAIL step 3  late gate, assertions off: no record mismatch (${verdict:-no BENCH line}, $log)"
    else
        errors=$(grep -m 1 '^[0-9]* errors$' "$log")
        result "PASS step 3  late gate, assertions off: BENCH FAIL by record mismatch, ${errors:-error count not printed}"
        echo "             $(grep -m 1 "$mismatch" "$log")"
    fi
fi

if [ "$failed" -ne 0 ]; then
    stop "$failed of 3 steps failed (${SECONDS} s)"
fi
echo "gate fault check: PASS, 3 of 3 steps (${SECONDS} s)"
