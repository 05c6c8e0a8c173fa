# ============================================================================
# kindula_ddc_lp.toml : sign-off configuration of the low-power build
# ============================================================================
# The low-power build has the function of release 1.1 with clock gates in
# front of the SRAM clock pins and the register banks, in the outline, pins,
# clocks, modes and feed points of release 1.0. It is a new implementation
# from synthesis on.
include  = ["signoff/kindula_ddc_lp.limits.toml", "signoff/kindula_ddc.common.toml",
            "signoff/kindula_ddc.supply.toml"]
design   = "lp/design.json"
patience = 3

[files]
synth = "build/$folder/flow/1_synth.v"
odb   = "build/$folder/flow/$layout.odb"
gds   = "build/$folder/flow/6_final.gds"

# The routed database under judgement; a working run may name an earlier
# stage with -D layout=NAME, and a trial build folder with -D folder=NAME.
[vars]
layout = "6_final"
folder = "lp"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
# The modes and constraints of release 1.0.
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
# stitching by placement puts last: u_ring.update_step_q in the low-power
# build (run r44). Its port is used only in shift, where both are on
# ring_clk, while the functional SDC times the scan ports on clk.
[[crossing]]
scheme = "other"
from   = ["u_ring*"]
to     = ["scan_out[7]"]
modes  = ["func"]
reason = "scan_out[7] carries chain 7 in shift only; in func it is a test port that nothing outside samples"

# ----------------------------------------------------------------------------
# Goals of the low-power build
# ----------------------------------------------------------------------------
# Sign-off's hold bar is zero, so the 10 ps margin that the top expects is
# held here.
[[goal]]
figure = "hold_slack_ns"
min    = 0.010

# ----------------------------------------------------------------------------
# Fault cases of the low-power build
# ----------------------------------------------------------------------------
# The bench must fail on the 1.0 threshold test and on one that compares only
# the integer bits of the residual with the threshold.
[[fault]]
name  = "lp_release_1_0"
build = "sh -c 'patch -d build/lp/src -p4 < tests/cases/eco_release_1_0.patch'"
fails = "bench"

[[fault]]
name  = "lp_integer_bits"
build = "sh -c 'patch -d build/lp/src -p4 < tests/cases/eco_integer_bits.patch'"
fails = "bench"

# The bench must fail when a line buffer's macro clock gate opens one cycle
# late, so that the macro misses the edge of each access.
[[fault]]
name  = "lp_gate_late"
build = "sh -c 'patch -d build/lp/src -p4 < tests/cases/lp_gate_late.patch'"
fails = "bench"

# The floorplan check must fail on a placed database where one SRAM clock
# pin is moved from its gate to the gate's own clock net.
[[fault]]
name    = "lp_macro_ungated"
build   = "env CHECK_DB=build/lp/flow/3_1_global_place.odb CHECK_FAULT=macro_ungated FAULT_DB=build/lp/flow/3_1_global_place.odb openroad -exit -no_init tests/cases/floorplan_faults.tcl"
command = "sh -c 'set -a && . ./lp/flow.env && set +a && env FLOW_BUILD=build/lp/flow PROJECT_ROOT=. CHECK_DB=build/lp/flow/3_1_global_place.odb openroad -exit -no_init scripts/check_floorplan.tcl'"
says    = "FAIL  macro_clock_gates"
needs   = ["build/lp/flow/3_1_global_place.odb", "build/lp/flow/1_synth.v"]

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# The abstract is that of release 1.0, byte for byte. The timing models are
# the low-power build's own.
[[rebuilt]]
committed = "views/kindula_ddc.lef"
built     = "build/$folder/handoff/kindula_ddc.lef"

[[rebuilt]]
committed = "views/lp/kindula_ddc_SS.lib"
built     = "build/$folder/handoff/kindula_ddc_SS.lib"

[[rebuilt]]
committed = "views/lp/kindula_ddc_FF.lib"
built     = "build/$folder/handoff/kindula_ddc_FF.lib"

[[rebuilt]]
committed = "views/lp/kindula_ddc_SS_early.lib"
built     = "build/$folder/handoff/kindula_ddc_SS_early.lib"

[[rebuilt]]
committed = "views/lp/kindula_ddc_FF_early.lib"
built     = "build/$folder/handoff/kindula_ddc_FF_early.lib"
