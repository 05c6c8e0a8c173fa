# ============================================================================
# kindula_ddc.toml : sign-off configuration of the flat block
# ============================================================================
include  = ["signoff/kindula_ddc.limits.toml", "signoff/kindula_ddc.common.toml",
            "signoff/kindula_ddc.supply.toml", "signoff/kindula_ddc.modes.toml"]
design   = "design.json"
patience = 3

[files]
synth = "build/flow/1_synth.v"
odb   = "build/flow/$layout.odb"
gds   = "build/flow/6_final.gds"

# The routed database under judgement; a working run may name an earlier
# stage with -D layout=NAME.
[vars]
layout = "6_final"

# ----------------------------------------------------------------------------
# Hand-off views and the project's fault cases
# ----------------------------------------------------------------------------
# The committed LEF and Liberty equal those that make handoff writes.
[[rebuilt]]
committed = "views/kindula_ddc.lef"
built     = "build/handoff/kindula_ddc.lef"

[[rebuilt]]
committed = "views/kindula_ddc_SS.lib"
built     = "build/handoff/kindula_ddc_SS.lib"

[[rebuilt]]
committed = "views/kindula_ddc_FF.lib"
built     = "build/handoff/kindula_ddc_FF.lib"

[[rebuilt]]
committed = "views/kindula_ddc_SS_early.lib"
built     = "build/handoff/kindula_ddc_SS_early.lib"

[[rebuilt]]
committed = "views/kindula_ddc_FF_early.lib"
built     = "build/handoff/kindula_ddc_FF_early.lib"

# The views check runs only the part that reads the damaged view. Each
# command calls its tool directly, so that no file date rebuilds the flow.
[[fault]]
name    = "views_lef_pin"
build   = "tclsh tests/cases/views_lef_pin.tcl"
command = "env VIEWS_ITEMS=abstract VIEWS_CHECK=build/views_check openroad -exit -no_init scripts/check_views.tcl"
says    = "FAIL lef_pin_order"
needs   = ["build/flow/6_final.def"]

[[fault]]
name    = "views_lib_arc"
build   = "tclsh tests/cases/views_lib_arc.tcl"
command = "env VIEWS_ITEMS=timing VIEWS_CORNERS=FF VIEWS_KINDS=output_max VIEWS_CHECK=build/views_check openroad -exit -no_init scripts/check_views.tcl"
says    = "FAIL timing_FF"
needs   = ["build/handoff/kindula_ddc.v", "build/handoff/kindula_ddc_FF.spef"]

# An output left without its delay must not pass as a register behind a
# clock gate held open in shift.
[[fault]]
name    = "views_sdc_delay"
build   = "tclsh tests/cases/views_sdc_delay.tcl"
command = "env VIEWS_ITEMS=sdc VIEWS_CHECK=build/views_check openroad -exit -no_init scripts/check_views.tcl"
says    = "finding: unconstrained scan_out[2]"
needs   = ["build/handoff/kindula_ddc.v"]

# Floorplan and chain checks, one fault each, put into the database in place
[[fault]]
name    = "floorplan_pin_order"
build   = "env CHECK_DB=build/flow/3_1_global_place.odb CHECK_FAULT=pin_order FAULT_DB=build/flow/3_1_global_place.odb openroad -exit -no_init tests/cases/floorplan_faults.tcl"
command = "env FLOW_BUILD=build/flow PROJECT_ROOT=. CHECK_DB=build/flow/3_1_global_place.odb openroad -exit -no_init scripts/check_floorplan.tcl"
says    = "FAIL  pin_order_north"
needs   = ["build/flow/3_1_global_place.odb", "build/flow/1_synth.v"]

[[fault]]
name    = "chain_break"
build   = "env CHECK_DB=build/flow/3_4_scan_stitch.odb CHECK_FAULT=chain_break FAULT_DB=build/flow/3_4_scan_stitch.odb openroad -exit -no_init tests/cases/floorplan_faults.tcl"
command = "env FLOW_BUILD=build/flow PROJECT_ROOT=. CHECK_DB=build/flow/3_4_scan_stitch.odb openroad -exit -no_init scripts/check_floorplan.tcl"
says    = "FAIL  scan_chains"
needs   = ["build/flow/3_4_scan_stitch.odb", "build/flow/1_synth.v"]

# CI flow checks: a constraint fault added to the functional SDC of the copy,
# and a cell whose supply pin is cut
[[fault]]
name    = "sdc_unconstrained"
build   = "sh -c 'cat tests/cases/sdc_unconstrained.tcl >> constraints/func.sdc'"
command = "env FLOW_BUILD=build/flow PROJECT_ROOT=. CHECK_STAGE=3_1_global_place.odb CHECK_SDC=constraints/func.sdc openroad -exit -no_init flow/ci_checks.tcl"
says    = "is unconstrained"
needs   = ["build/flow/3_1_global_place.odb"]

# ci_checks.tcl reports an unmatched name only as an STA warning, which the
# flow's make rules turn into a failure. The command does the same.
[[fault]]
name    = "sdc_unmatched"
build   = "sh -c 'cat tests/cases/sdc_unmatched.tcl >> constraints/func.sdc'"
command = "sh -c 'env FLOW_BUILD=build/flow PROJECT_ROOT=. CHECK_STAGE=3_1_global_place.odb CHECK_SDC=constraints/func.sdc openroad -exit -no_init flow/ci_checks.tcl > build/sdc_unmatched.log 2>&1; status=$?; cat build/sdc_unmatched.log; test $status -eq 0 && ! grep -qE \"STA-[0-9]+\\] [a-z ]+ .[^ ]*. not found\" build/sdc_unmatched.log'"
says    = "not found"
needs   = ["build/flow/3_1_global_place.odb"]

[[fault]]
name    = "supply_open"
build   = "env CHECK_DB=build/flow/3_1_global_place.odb CHECK_FAULT=supply_open FAULT_DB=build/flow/3_1_global_place.odb openroad -exit -no_init tests/cases/floorplan_faults.tcl"
command = "env FLOW_BUILD=build/flow PROJECT_ROOT=. CHECK_STAGE=3_1_global_place.odb CHECK_SDC=constraints/func.sdc openroad -exit -no_init flow/ci_checks.tcl"
says    = "is on no supply net"
needs   = ["build/flow/3_1_global_place.odb"]

# Clock report: a clock-path slew limit that the tree misses
[[fault]]
name    = "clock_slew_limit"
build   = "sh -c 'cat tests/cases/clock_slew_limit.tcl >> constraints/func.sdc'"
command = "env FLOW_BUILD=build/flow PROJECT_ROOT=. CORNER_DB=build/flow/6_final.odb CORNER_SPEF=build/flow/6_final.spef MODE=func CORNER=slow openroad -exit -no_init scripts/clock_report.tcl"
says    = "over the clock-path slew limit"
needs   = ["build/flow/6_final.odb", "build/flow/6_final.spef"]
