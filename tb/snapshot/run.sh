#!/bin/sh
# ============================================================================
# run.sh : snapshot copy sweep over minimum core resets
# ============================================================================
# Usage: run.sh [--rtl DIR] [--netlist FILE] [--build DIR]

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=$root/rtl
netlist=""
build=$root/build/snapshot
while [ $# -gt 0 ]; do
  case $1 in
    --rtl)   rtl=$(cd "$2" && pwd) || exit 1; shift 2 ;;
    --netlist)
      [ -f "$2" ] || { echo "BENCH FAIL: netlist $2 is missing"; exit 1; }
      netlist=$(cd "$(dirname "$2")" && pwd)/$(basename "$2"); shift 2 ;;
    --build) mkdir -p "$2" && build=$(cd "$2" && pwd) || exit 1; shift 2 ;;
    *)       echo "BENCH FAIL: unknown option $1"; exit 1 ;;
  esac
done
[ -f "$rtl/kindula_ddc.sv" ] || { echo "BENCH FAIL: no kindula_ddc.sv in $rtl"; exit 1; }

rm -rf "$build/obj" "$build/netlist"
mkdir -p "$build"

# Design sources
# On a netlist the monitor reads the flops found by name, which the probe
# file lists. The RTL top then gives only the expected ports.
if [ -n "$netlist" ]; then
  : "${FLOW_HOME:?FLOW_HOME must name the ORFS flow folder}"
  mkdir -p "$build/netlist"
  python3 "$root/tb/random_start/netlist_models.py" --netlist "$netlist" --build "$build/netlist" \
    --rtl-top "$rtl/kindula_ddc.sv" --icg-model "$root/tb/four_state/icg_model.v" \
    --liberty-dir "$FLOW_HOME/platforms/asap7/lib/NLDM" --probes "$build/netlist/snapshot_probes.svh" \
    || { echo "BENCH FAIL: no models or probes for $netlist"; exit 1; }
  design=$(ls "$build"/netlist/cells.v "$build"/netlist/netlist.v "$build"/netlist/wrapper.v 2>/dev/null)
  defines="-DNETLIST -I$build/netlist"
else
  design=$(ls "$root/tb/four_state/icg_model.v" "$rtl"/*.sv)
  defines=""
fi

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= $defines \
  -j 4 -O1 --Mdir "$build/obj" --top-module snapshot_tb -o snapshot \
  "$root/tb/random_start/fakeram_256x64.sv" \
  "$root"/tb/models/*.sv \
  $design \
  "$root/tb/snapshot/snapshot_tb.sv" > "$build/build.log" 2>&1
if [ ! -x "$build/obj/snapshot" ]; then
  tail -n 20 "$build/build.log"
  echo "BENCH FAIL: bench not built"
  exit 1
fi

"$build/obj/snapshot" > "$build/snapshot.log" 2>&1
grep -v '^- ' "$build/snapshot.log"
grep -q '^BENCH PASS$' "$build/snapshot.log"
