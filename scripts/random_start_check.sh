#!/bin/sh
# ============================================================================
# random_start_check.sh : bench run from 64 random start states
# ============================================================================
# Usage: random_start_check.sh [--rtl DIR] [--netlist FILE] [--cases DIR] [--build DIR] RUN

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
rtl=$root/rtl
netlist=""
cases=$root/tests/cases
build=$root/build/random_start
while [ $# -gt 1 ]; do
  case $1 in
    --rtl)   rtl=$(cd "$2" && pwd) || exit 1; shift 2 ;;
    --netlist)
      [ -f "$2" ] || { echo "RANDOM START FAIL: netlist $2 is missing"; exit 1; }
      netlist=$(cd "$(dirname "$2")" && pwd)/$(basename "$2"); shift 2 ;;
    --cases) cases=$(cd "$2" && pwd) || exit 1; shift 2 ;;
    --build) mkdir -p "$2" && build=$(cd "$2" && pwd) || exit 1; shift 2 ;;
    *)       echo "RANDOM START FAIL: unknown option $1"; exit 1 ;;
  esac
done
run=${1:?usage: random_start_check.sh [--rtl DIR] [--netlist FILE] [--cases DIR] [--build DIR] RUN}
seeds=64
jobs=4

for file in "$cases/$run/stim.txt" "$rtl/kindula_ddc.sv"; do
  [ -f "$file" ] || { echo "RANDOM START FAIL: $file is missing"; exit 1; }
done

rm -rf "$build/obj" "$build/runs" "$build/netlist"
mkdir -p "$build/runs"

# Design sources
# A netlist is simulated with cell models from the slow ASAP7 Liberty and
# without delays. The RTL top then gives only the expected ports.
if [ -n "$netlist" ]; then
  : "${FLOW_HOME:?FLOW_HOME must name the ORFS flow folder}"
  mkdir -p "$build/netlist"
  python3 "$root/tb/random_start/netlist_models.py" --netlist "$netlist" --build "$build/netlist" \
    --rtl-top "$rtl/kindula_ddc.sv" --icg-model "$root/tb/four_state/icg_model.v" \
    --liberty-dir "$FLOW_HOME/platforms/asap7/lib/NLDM" \
    || { echo "RANDOM START FAIL: no models for $netlist"; exit 1; }
  design=$(ls "$build"/netlist/cells.v "$build"/netlist/netlist.v "$build"/netlist/wrapper.v 2>/dev/null)
else
  design=$(ls "$root/tb/four_state/icg_model.v" "$rtl"/*.sv)
fi

# Bench build
# The flags follow the sign-off bench build. Every variable without an
# initial value starts from the seed's random value, not from zero.
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
  --x-assign unique --x-initial unique -j "$jobs" -O1 \
  --Mdir "$build/obj" --top-module kindula_ddc_tb -o bench \
  "$root/tb/random_start/fakeram_256x64.sv" \
  "$root"/tb/models/*.sv \
  $design \
  "$root/tb/kindula_ddc_tb.sv" > "$build/build.log" 2>&1
if [ ! -x "$build/obj/bench" ]; then
  tail -n 20 "$build/build.log"
  echo "RANDOM START FAIL: bench not built"
  exit 1
fi

# Runs
# The bench opens its case files from the project root.
cd "$root" || exit 1
seq 1 "$seeds" | xargs -P "$jobs" -I SEED sh -c \
  '"$1/obj/bench" +verilator+rand+reset+2 +verilator+seed+SEED +test="$2" +case_dir="$3" \
     +period_ns=0.88888 > "$1/runs/seed_SEED.log" 2>&1' sh "$build" "$run" "$cases"

# Summary
passed=0
failed=0
seed=1
while [ "$seed" -le "$seeds" ]; do
  log=$build/runs/seed_$seed.log
  verdict=$(grep -E '^BENCH (PASS|FAIL)$' "$log" | tail -n 1)
  if [ "$verdict" = "BENCH PASS" ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    [ -n "$verdict" ] || verdict="no BENCH line: $(tail -n 1 "$log")"
    first_error=$(grep -m 1 '^ERROR' "$log")
    [ -z "$first_error" ] || verdict="$verdict, $first_error"
  fi
  echo "seed $seed: $verdict"
  seed=$((seed + 1))
done

echo "random starts: $passed passed, $failed failed of $seeds"
[ "$failed" -eq 0 ]
