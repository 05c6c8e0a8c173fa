#!/bin/sh
# ============================================================================
# run.sh : four-state reset check of kindula_ddc in Icarus
# ============================================================================
# Arguments are passed to the simulation as plusargs (+skip_reset shows
# the check failing).

set -e
: "${FLOW_HOME:?FLOW_HOME must name the ORFS flow folder}"
root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/tb/four_state"
mkdir -p "$build"

# Icarus cannot parse the kit model's edge path delay, so its specify block
# is removed in a build copy.
sed '/^ *specify/,/^ *endspecify/d' \
  "$FLOW_HOME/platforms/asap7/verilog/fakeram_256x64.v" > "$build/fakeram_256x64.v"

iverilog -g2012 -o "$build/xcheck.vvp" -s kindula_ddc_xcheck_tb \
  "$root/tb/four_state/kindula_ddc_xcheck_tb.sv" \
  "$root/tb/four_state/icg_model.v" \
  "$root"/rtl/*.sv \
  "$root/tb/models/fakeram7_128x64.sv" \
  "$build/fakeram_256x64.v"

vvp -n "$build/xcheck.vvp" "$@" > "$build/xcheck.log"
cat "$build/xcheck.log"
grep -q "^XCHECK PASS$" "$build/xcheck.log"
