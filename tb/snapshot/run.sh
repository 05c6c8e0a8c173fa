#!/bin/sh
# ============================================================================
# run.sh : snapshot copy sweep over minimum core resets
# ============================================================================
# Usage: run.sh [--rtl DIR] [--build DIR]

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=$root/rtl
build=$root/build/snapshot
while [ $# -gt 0 ]; do
  case $1 in
    --rtl)   rtl=$(cd "$2" && pwd) || exit 1; shift 2 ;;
    --build) mkdir -p "$2" && build=$(cd "$2" && pwd) || exit 1; shift 2 ;;
    *)       echo "BENCH FAIL: unknown option $1"; exit 1 ;;
  esac
done
[ -f "$rtl/kindula_ddc.sv" ] || { echo "BENCH FAIL: no kindula_ddc.sv in $rtl"; exit 1; }

rm -rf "$build/obj"
mkdir -p "$build"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
  -j 4 -O1 --Mdir "$build/obj" --top-module snapshot_tb -o snapshot \
  "$root/tb/four_state/icg_model.v" \
  "$root/tb/random_start/fakeram_256x64.sv" \
  "$root"/tb/models/*.sv \
  "$rtl"/*.sv \
  "$root/tb/snapshot/snapshot_tb.sv" > "$build/build.log" 2>&1
if [ ! -x "$build/obj/snapshot" ]; then
  tail -n 20 "$build/build.log"
  echo "BENCH FAIL: bench not built"
  exit 1
fi

"$build/obj/snapshot" > "$build/snapshot.log" 2>&1
grep -v '^- ' "$build/snapshot.log"
grep -q '^BENCH PASS$' "$build/snapshot.log"
