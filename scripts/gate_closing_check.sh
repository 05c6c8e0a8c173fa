#!/usr/bin/env bash
# ============================================================================
# gate_closing_check.sh : every clock gate passes exactly its enabled edges
# ============================================================================
# Usage: scripts/gate_closing_check.sh [SCRATCH [FAULT_PATCH]]
# SCRATCH lies under build/ (build/lp/gate_closing by default) and is emptied.
# With FAULT_PATCH (applied with -p4) the check must fail on a gate, and the
# script then exits 0. Both paths are taken from the project root.

set -u
export LC_ALL=C
cd "$(dirname "$0")/.."
scratch=${1:-build/lp/gate_closing}
fault=${2:-}

stop() {
    echo "gate closing check: FAIL $*"
    exit 1
}

# tools and inputs
for tool in verilator yosys patch make timeout grep sed awk sort comm; do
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
monitor=tests/cases/gate_monitor.sv
for file in "$kit_model" "$monitor" tb/models/fakeram7_128x64.sv eco/boundary_icg.sv ${fault:+"$fault"}; do
    [ -f "$file" ] || stop "$file is missing"
done

# low-power sources
# The check works on its own copy, because make lp-src empties build/lp/src.
make --no-print-directory -s lp-src || stop "make lp-src failed"
rm -rf "$scratch"
source=$scratch/src
mkdir -p "$source/tests/cases"
cp -r build/lp/src/rtl build/lp/src/tb "$source/" || stop "cannot copy build/lp/src"
cp -r build/lp/src/tests/cases/workload "$source/tests/cases/" || stop "no workload case in build/lp/src"
if [ -n "$fault" ]; then
    patch -d "$source" -p4 --no-backup-if-mismatch < "$fault" > "$scratch/patch.log" 2>&1 \
        || stop "$fault does not apply to the low-power RTL ($scratch/patch.log)"
fi

# line buffer model
# The kit's model ORs the write data into the old word, so the copy writes
# wd_in, as the macro does (see gate_fault_check.sh).
wrong='mem[addr_in] <= (wd_in) | (mem[addr_in]);'
[ "$(grep -cF "$wrong" "$kit_model")" = 1 ] || stop "the write in $kit_model is not the one this copy mends"
sed 's/<= (wd_in) | (mem\[addr_in\]);/<= (wd_in);/' "$kit_model" > "$scratch/fakeram_256x64.v"
models=(tb/models/fakeram7_128x64.sv "$scratch/fakeram_256x64.v" eco/boundary_icg.sv)

# gate instances of the elaborated design
# slang elaborates the hierarchy with the gate wrapper kept as a black box,
# so every instance, generate copies included, is one cell of that type.
yosys -q -l "$scratch/instances.log" -p "read_slang --top kindula_ddc --blackboxed-module ddc_clock_gate \
    ${models[*]} $source/rtl/*.sv; select -write $scratch/instances.raw t:ddc_clock_gate" > /dev/null 2>&1 \
    || stop "yosys could not list the gate instances ($scratch/instances.log)"
grep -v '^kindula_ddc/[^ /]*$' "$scratch/instances.raw" > /dev/null && stop "unexpected name in $scratch/instances.raw"
sed 's#^kindula_ddc/##' "$scratch/instances.raw" | sort > "$scratch/instances.txt"
expected=$(wc -l < "$scratch/instances.txt")
[ "$expected" -gt 0 ] || stop "yosys found no ddc_clock_gate instance"

# bench build and run
verilator --binary --timing -j 4 --assert --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
    -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
    --Mdir "$scratch/obj" --top-module kindula_ddc_tb -o bench \
    -I"$source/tb" -I"$source/rtl" \
    "${models[@]}" "$source"/rtl/*.sv "$source/tb/kindula_ddc_tb.sv" "$monitor" \
    > "$scratch/build.log" 2>&1 && [ -x "$scratch/obj/bench" ] \
    || stop "the bench did not build ($scratch/build.log)"

log=$scratch/run.log
(ulimit -c 0; timeout 600 "$scratch/obj/bench" +verilator+seed+1 +test=workload \
    +case_dir="$source/tests/cases" +period_ns=0.88888) > "$log" 2>&1
status=$?

failed=0
result() {
    echo "$1"
    case "$1" in
        FAIL*) failed=$((failed + 1)) ;;
    esac
}

# bench verdict
# Setup failures end the run here, in either mode, since no gate was judged.
verdict=$(grep '^BENCH ' "$log" | tail -n 1)
[ "$status" -eq 0 ] || stop "the workload run ended with status $status ($log)"
grep -q 'Assertion failed\|%Error' "$log" && stop "$(grep -m 1 'Assertion failed\|%Error' "$log")"
grep -q '^case workload:' "$log" || stop "the workload case did not run ($log)"
[ "$verdict" = "BENCH PASS" ] || stop "the workload run ended in ${verdict:-no BENCH line} ($log)"
result "PASS bench: workload run ends in BENCH PASS"

# scan enable
scan='^SCAN kindula_ddc_tb\.dut\.u_scan_monitor [0-9]+ [0-9]+ [0-9]+$'
[ "$(grep -c '^SCAN' "$log")" = 1 ] && grep -Eq "$scan" "$log" || stop "no single SCAN line in $log"
read -r scan_edges scan_rises all_edges <<< "$(grep '^SCAN' "$log" | cut -d' ' -f3-)"
[ "$scan_edges" = 0 ] && [ "$scan_rises" = 0 ] \
    || stop "scan_en was high on $scan_edges of $all_edges clk edges ($scan_rises rises)"
result "PASS scan_en: low on all $all_edges clk edges"

# gate lines
gate='^GATE kindula_ddc_tb\.dut\.[^ ]+\.u_gate_monitor [0-9]+ [0-9]+ [0-9]+ [0-9]+$'
grep '^GATE' "$log" | grep -Ev "$gate" > /dev/null && stop "unparsed GATE line: $(grep '^GATE' "$log" | grep -Ev -m 1 "$gate")"
grep '^GATE' "$log" | sed 's/^GATE kindula_ddc_tb\.dut\.\([^ ]*\)\.u_gate_monitor /\1 /' \
    | sort > "$scratch/counts.txt"
cut -d' ' -f1 "$scratch/counts.txt" > "$scratch/reported.txt"
found=$(wc -l < "$scratch/reported.txt")

# instance lists
duplicates=$(uniq -d "$scratch/reported.txt")
[ -z "$duplicates" ] || stop "gates reported twice: $duplicates"
while read -r instance; do
    result "FAIL instance $instance: in the design, reported by no monitor"
done < <(comm -23 "$scratch/instances.txt" "$scratch/reported.txt")
while read -r instance; do
    result "FAIL instance $instance: reported by a monitor, not in the design"
done < <(comm -13 "$scratch/instances.txt" "$scratch/reported.txt")
if [ "$found" -eq "$expected" ] && [ "$failed" -eq 0 ]; then
    result "PASS instances: $found gates reported, $expected ddc_clock_gate instances in the design"
else
    result "FAIL instances: $found gates reported, $expected ddc_clock_gate instances in the design"
fi
setup_failed=$failed

# edge counts
# open: clk edges with enable high, closed: with enable low, gated: rising
# edges of gated_clk, wrong: clk edges whose gated edge is missing or extra.
table=$scratch/gate_closing.txt
{
    printf '%-58s %10s %10s %7s %10s %6s\n' instance open closed duty gated wrong
    awk '{ printf "%-58s %10d %10d %7.4f %10d %6d\n", $1, $2, $3, $2 / ($2 + $3 > 0 ? $2 + $3 : 1), $4, $5 }' "$scratch/counts.txt"
} > "$table" || stop "cannot write $table"
while read -r instance open closed gated wrong; do
    if [ $((open + closed)) -eq 0 ]; then
        result "FAIL gate $instance: its clk never rose"
    elif [ "$gated" -ne "$open" ] || [ "$wrong" -ne 0 ]; then
        result "FAIL gate $instance: $gated gated edges for $open enabled and $closed disabled clk edges, $wrong edges wrong"
    fi
done < "$scratch/counts.txt"
gate_failed=$((failed - setup_failed))
never=$(awk '$2 == 0' "$scratch/counts.txt" | wc -l)
echo "note: $never gates never open on the workload, so only their closed edges are judged"
echo "table: $table"

# verdict
if [ "$failed" -eq 0 ]; then
    echo "gate closing check: PASS, $found of $found gates pass exactly their enabled edges (${SECONDS} s)"
else
    echo "gate closing check: FAIL, $failed failures, $gate_failed of $found gates (${SECONDS} s)"
fi
if [ -n "$fault" ]; then
    if [ "$setup_failed" -eq 0 ] && [ "$gate_failed" -gt 0 ]; then
        echo "must-fail run: PASS, the check fails on $fault"
        exit 0
    fi
    echo "must-fail run: FAIL, the check does not fail on a gate with $fault"
    exit 1
fi
[ "$failed" -eq 0 ]
