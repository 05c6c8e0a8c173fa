# ============================================================================
# kindula_ddc_compact.toml : sign-off configuration of the compact derivative
# ============================================================================
# The compact has the function of release 1.1 and the clocks, ports, modes
# and constraints of the 1,125 MHz grade, in a 3:2 outline of 12,889 um2 with
# its own macro row, grid and feed points. It is a new implementation from
# synthesis on, with a new LEF.
include  = ["signoff/kindula_ddc_compact.limits.toml", "signoff/kindula_ddc.common.toml"]
design   = "eco/design.json"
patience = 3

[files]
synth = "build/$folder/flow/1_synth.v"
odb   = "build/$folder/flow/$layout.odb"
gds   = "build/$folder/flow/6_final.gds"

# The routed database under judgement; a working run may name an earlier
# stage with -D layout=NAME, and a trial build folder with -D folder=NAME.
[vars]
layout = "6_final"
folder = "compact"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
# The modes and constraints of the 1,125 MHz grade.
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# The scan ports carry nothing in func. The SDC gives them the defect
# stream's budget so that the stitched paths stay timed.
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]

# Chain 7 holds the ring_clk registers and ends on whichever of them the
# stitching by placement puts last. Its port is used only in shift, where
# both are on ring_clk, while the functional SDC times the scan ports on
# clk.
[[crossing]]
scheme = "other"
from   = ["u_ring*"]
to     = ["scan_out[7]"]
modes  = ["func"]
reason = "scan_out[7] carries chain 7 in shift only; in func it is a test port that nothing outside samples"

# ----------------------------------------------------------------------------
# Goals of the compact
# ----------------------------------------------------------------------------
# Sign-off's hold bar is zero, so the 10 ps margin that the top expects is
# held here.
[[goal]]
figure = "hold_slack_ns"
min    = 0.010

# ----------------------------------------------------------------------------
# Supply feed points
# ----------------------------------------------------------------------------
# The top's bumps of release 1.0 (16 um, rows 25 um apart, each rail's bumps
# about 50 um apart) set on the compact's M9 straps: the columns of release
# 1.0 that fall on the die, and four rows centred on the straps. 40 points
# on each rail.
# written by compact/feed_points.py --core-y0 2.16 --core-y1 91.26
# bump rows centred at y = 9.2, 34.2, 59.2, 84.2 um
[power]
sources.VDD = [
  ["M9", 14.96, 3.0], ["M9", 14.96, 5.2], ["M9", 14.96, 9.2], ["M9", 14.96, 13.2], ["M9", 14.96, 17.2],
  ["M9", 79.76, 3.0], ["M9", 79.76, 5.2], ["M9", 79.76, 9.2], ["M9", 79.76, 13.2], ["M9", 79.76, 17.2],
  ["M9", 58.16, 26.2], ["M9", 58.16, 30.2], ["M9", 58.16, 34.2], ["M9", 58.16, 38.2], ["M9", 58.16, 42.2],
  ["M9", 122.96, 26.2], ["M9", 122.96, 30.2], ["M9", 122.96, 34.2], ["M9", 122.96, 38.2], ["M9", 122.96, 42.2],
  ["M9", 14.96, 51.2], ["M9", 14.96, 55.2], ["M9", 14.96, 59.2], ["M9", 14.96, 63.2], ["M9", 14.96, 67.2],
  ["M9", 79.76, 51.2], ["M9", 79.76, 55.2], ["M9", 79.76, 59.2], ["M9", 79.76, 63.2], ["M9", 79.76, 67.2],
  ["M9", 58.16, 76.2], ["M9", 58.16, 80.2], ["M9", 58.16, 84.2], ["M9", 58.16, 88.2], ["M9", 58.16, 90.4],
  ["M9", 122.96, 76.2], ["M9", 122.96, 80.2], ["M9", 122.96, 84.2], ["M9", 122.96, 88.2], ["M9", 122.96, 90.4],
]
sources.VSS = [
  ["M9", 47.36, 3.0], ["M9", 47.36, 5.2], ["M9", 47.36, 9.2], ["M9", 47.36, 13.2], ["M9", 47.36, 17.2],
  ["M9", 112.16, 3.0], ["M9", 112.16, 5.2], ["M9", 112.16, 9.2], ["M9", 112.16, 13.2], ["M9", 112.16, 17.2],
  ["M9", 25.76, 26.2], ["M9", 25.76, 30.2], ["M9", 25.76, 34.2], ["M9", 25.76, 38.2], ["M9", 25.76, 42.2],
  ["M9", 90.56, 26.2], ["M9", 90.56, 30.2], ["M9", 90.56, 34.2], ["M9", 90.56, 38.2], ["M9", 90.56, 42.2],
  ["M9", 47.36, 51.2], ["M9", 47.36, 55.2], ["M9", 47.36, 59.2], ["M9", 47.36, 63.2], ["M9", 47.36, 67.2],
  ["M9", 112.16, 51.2], ["M9", 112.16, 55.2], ["M9", 112.16, 59.2], ["M9", 112.16, 63.2], ["M9", 112.16, 67.2],
  ["M9", 25.76, 76.2], ["M9", 25.76, 80.2], ["M9", 25.76, 84.2], ["M9", 25.76, 88.2], ["M9", 25.76, 90.4],
  ["M9", 90.56, 76.2], ["M9", 90.56, 80.2], ["M9", 90.56, 84.2], ["M9", 90.56, 88.2], ["M9", 90.56, 90.4],
]

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
[[rebuilt]]
committed = "views/compact/kindula_ddc.lef"
built     = "build/$folder/handoff/kindula_ddc.lef"

[[rebuilt]]
committed = "views/compact/kindula_ddc_SS.lib"
built     = "build/$folder/handoff/kindula_ddc_SS.lib"

[[rebuilt]]
committed = "views/compact/kindula_ddc_FF.lib"
built     = "build/$folder/handoff/kindula_ddc_FF.lib"

[[rebuilt]]
committed = "views/compact/kindula_ddc_SS_early.lib"
built     = "build/$folder/handoff/kindula_ddc_SS_early.lib"

[[rebuilt]]
committed = "views/compact/kindula_ddc_FF_early.lib"
built     = "build/$folder/handoff/kindula_ddc_FF_early.lib"

# ----------------------------------------------------------------------------
# Fault cases of the compact
# ----------------------------------------------------------------------------
# The bench must fail on the 1.0 threshold test and on one that compares only
# the integer bits of the residual with the threshold.
[[fault]]
name  = "compact_release_1_0"
build = "sh -c 'patch -d build/eco/src -p4 < tests/cases/eco_release_1_0.patch'"
fails = "bench"

[[fault]]
name  = "compact_integer_bits"
build = "sh -c 'patch -d build/eco/src -p4 < tests/cases/eco_integer_bits.patch'"
fails = "bench"

# The compact's floorplan check must fail on a die with the 331st row that
# the flow's nearest-row rule would take (12,962 um2).
[[fault]]
name    = "compact_die_331_rows"
build   = "env CHECK_DB=build/compact/flow/3_1_global_place.odb CHECK_FAULT=die_331_rows FAULT_DB=build/compact/flow/3_1_global_place.odb openroad -exit -no_init tests/cases/floorplan_faults.tcl"
command = "sh -c 'set -a && . ./compact/flow.env && set +a && env FLOW_BUILD=build/compact/flow PROJECT_ROOT=. CHECK_DB=build/compact/flow/3_1_global_place.odb openroad -exit -no_init scripts/check_floorplan.tcl'"
says    = "FAIL  die_area"
needs   = ["build/compact/flow/3_1_global_place.odb", "build/compact/flow/1_synth.v"]
