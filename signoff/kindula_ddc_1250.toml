# ============================================================================
# kindula_ddc_1250.toml : sign-off configuration of the 1,250 MHz grade
# ============================================================================
# The grade has the function of release 1.1 and takes the slot of the
# 1,125 MHz grade: same ports, outline, pins, macro row and M8/M9 grid. It is
# a new implementation from synthesis on, closed at 800 ps.
include  = ["signoff/kindula_ddc_1250.limits.toml", "signoff/kindula_ddc.common.toml", "signoff/kindula_ddc.supply.toml"]
design   = "grade/design.json"
patience = 3

[files]
synth = "build/$folder/flow/1_synth.v"
odb   = "build/$folder/flow/$layout.odb"
gds   = "build/$folder/flow/6_final.gds"

# The routed database under judgement; a working run may name an earlier
# stage with -D layout=NAME, and a trial build folder with -D folder=NAME.
[vars]
layout = "6_final"
folder = "grade"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
# Scan shift is that of the 1,125 MHz grade.
[[mode]]
name = "func"
sdc  = ["constraints/grade_1250/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# The scan ports carry nothing in func. The SDC gives them the defect
# stream's budget of the grade so that the stitched paths stay timed.
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.360]
output_ns = [0.0, 0.360]

# Chain 7 holds the ring_clk registers and ends on whichever of them the
# stitching by placement puts last (u_ring.shift_q[112] in run r27). Its
# port is used only in shift, where both are on ring_clk, while the
# functional SDC times the scan ports on clk.
[[crossing]]
scheme = "other"
from   = ["u_ring*"]
to     = ["scan_out[7]"]
modes  = ["func"]
reason = "scan_out[7] carries chain 7 in shift only; in func it is a test port that nothing outside samples"

# ----------------------------------------------------------------------------
# Goals of the grade
# ----------------------------------------------------------------------------
# Sign-off's hold bar is zero, so the 10 ps margin that the top expects is
# held here.
[[goal]]
figure = "hold_slack_ns"
min    = 0.010

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# The grade takes the slot of the 1,125 MHz grade, so its abstract is the
# committed 1.0 LEF. Its timing models are its own.
[[rebuilt]]
committed = "views/kindula_ddc.lef"
built     = "build/$folder/handoff/kindula_ddc.lef"

[[rebuilt]]
committed = "views/1250/kindula_ddc_SS.lib"
built     = "build/$folder/handoff/kindula_ddc_SS.lib"

[[rebuilt]]
committed = "views/1250/kindula_ddc_FF.lib"
built     = "build/$folder/handoff/kindula_ddc_FF.lib"

[[rebuilt]]
committed = "views/1250/kindula_ddc_SS_early.lib"
built     = "build/$folder/handoff/kindula_ddc_SS_early.lib"

[[rebuilt]]
committed = "views/1250/kindula_ddc_FF_early.lib"
built     = "build/$folder/handoff/kindula_ddc_FF_early.lib"

# ----------------------------------------------------------------------------
# Fault cases of the grade
# ----------------------------------------------------------------------------
# The bench at the grade's period must fail on the 1.0 threshold test and on
# one that compares only the integer bits of the residual with the threshold.
[[fault]]
name  = "grade_release_1_0"
build = "sh -c 'sed s,build/eco/src/,build/grade/src/, tests/cases/eco_release_1_0.patch | patch -d build/grade/src -p4'"
fails = "bench"

[[fault]]
name  = "grade_integer_bits"
build = "sh -c 'sed s,build/eco/src/,build/grade/src/, tests/cases/eco_integer_bits.patch | patch -d build/grade/src -p4'"
fails = "bench"

# The grade's floorplan check must fail on a synthesized netlist above 56% of
# the fixed core.
[[fault]]
name    = "grade_utilization"
build   = "env GRADE_FLOW=build/grade/flow python3 tests/cases/grade_utilization.py"
command = "env FLOW_BUILD=build/grade/flow PROJECT_ROOT=. CHECK_DB=build/grade/flow/3_1_global_place.odb CHECK_CORE='2.160 2.160 150.012 100.710' CHECK_DIE='0 0 152.172 102.870' CHECK_UTILIZATION_MAX=56 openroad -exit -no_init scripts/check_floorplan.tcl"
says    = "FAIL  utilization"
needs   = ["build/grade/flow/3_1_global_place.odb", "build/grade/flow/1_synth.v"]
