#!/bin/sh
# ============================================================================
# run.sh : scan shift simulation of the stitched netlist in Icarus
# ============================================================================
# Usage: run.sh [--fault CHAIN:POSITION]. SCAN_DB names the stitched database
# (its chain list lies beside it, with the suffix .chains).

set -e
: "${FLOW_HOME:?FLOW_HOME must name the ORFS flow folder}"
root=$(cd "$(dirname "$0")/../.." && pwd)
database=${SCAN_DB:-$root/build/flow/3_4_scan_stitch.odb}
chains=${SCAN_CHAINS:-${database%.odb}.chains}
fault=""
if [ "$1" = "--fault" ]; then
  fault=$2
fi
build=$root/build/scan/sim${fault:+_fault_$(echo "$fault" | tr : _)}
rm -rf "$build"
mkdir -p "$build"

for file in "$database" "$chains"; do
  [ -f "$file" ] || { echo "SCAN FAIL: $file is missing"; exit 1; }
done

# Netlist
SCAN_DB=$database SCAN_NETLIST=$build/netlist.v SCAN_FAULT=$fault \
  openroad -exit -no_init -threads 4 "$root/tb/scan/write_netlist.tcl" > "$build/netlist.log" 2>&1 \
  || { tail -n 20 "$build/netlist.log"; echo "SCAN FAIL: netlist not written"; exit 1; }
grep "^write_netlist:" "$build/netlist.log" || true

# Every scan flop of the netlist must be on a chain.
flops=$(grep -cE '^ +SDF[HL]x[0-9]_ASAP7' "$build/netlist.v" || true)
listed=$(awk '{ total += $3 } END { print total + 0 }' "$chains")
if [ "$flops" -ne "$listed" ] || [ "$(wc -l < "$chains")" -ne 8 ]; then
  echo "SCAN FAIL: $flops scan flops in the netlist, $listed on the chains of $chains"
  exit 1
fi

# Cell models
lib=$FLOW_HOME/platforms/asap7/lib/NLDM
liberty=""
for vt in L SL; do
  for file in AO_${vt}VT_SS_nldm_211120.lib.gz INVBUF_${vt}VT_SS_nldm_220122.lib.gz \
              OA_${vt}VT_SS_nldm_211120.lib.gz SIMPLE_${vt}VT_SS_nldm_211120.lib.gz \
              SEQ_${vt}VT_SS_nldm_220123.lib; do
    liberty="$liberty $lib/asap7sc7p5t_$file"
  done
done
liberty="$liberty $lib/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $lib/fakeram_256x64.lib $lib/fakeram7_128x64.lib"
python3 "$root/tb/scan/cells_from_liberty.py" --netlist "$build/netlist.v" --output "$build/cells.v" $liberty

# Simulation
iverilog -g2012 -o "$build/scan.vvp" -s scan_shift_tb \
  "$root/tb/scan/scan_shift_tb.sv" "$build/cells.v" "$build/netlist.v" > "$build/compile.log" 2>&1 \
  || { tail -n 20 "$build/compile.log"; echo "SCAN FAIL: compile"; exit 1; }
lengths=$(awk '{ printf "+length%d=%d ", $1, $3 }' "$chains")
vvp -n "$build/scan.vvp" $lengths > "$build/scan.log" 2>&1 || true
cat "$build/scan.log"
grep -q "^SCAN PASS$" "$build/scan.log"
