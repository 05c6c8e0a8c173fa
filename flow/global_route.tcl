# ==============================================================================
# global_route.tcl : global routing and repair on its parasitics
# ==============================================================================

set stage_input 4_2_cts_repair.odb
source $::env(PROJECT_ROOT)/flow/load.tcl
set_thread_count 6
set ::clock_tree_built 1
read_sdc $::flow_func_sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
set_flow_rc
set_flow_dont_use
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
# The platform's adjustment of 0.25 on every signal layer.
set_global_routing_layer_adjustment M2-M7 0.25
pin_access
global_route -congestion_iterations 50 -verbose \
  -congestion_report_file $flow_build/reports/5_1_congestion.rpt

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin [flow_setting GRT_SETUP_MARGIN 5] -repair_tns 100 -skip_last_gasp
set hold_options {}
if {[flow_setting HOLD_SETUP_MARGIN {}] ne ""} { lappend hold_options -setup_margin [flow_setting HOLD_SETUP_MARGIN {}] }
repair_timing -hold -hold_margin 10 -max_buffer_percent 20 {*}$hold_options

# Gate cloning and hold buffers load nets that were repaired before them. The
# scan_en tree then lay 10% over the slew limit once extracted, so the margin
# is wider here.
repair_design -slew_margin 20 -cap_margin 20

global_route -start_incremental
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $flow_build/reports/5_1_congestion_repair.rpt
global_connect

write_db $flow_build/5_1_global_route.odb

# The figures are those of the functional mode, with the enable held.
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -global_routing
report_clock_skew -setup -corner slow
report_clock_skew -hold -corner fast
set report_stage 5_1_global_route
source $::env(PROJECT_ROOT)/flow/report.tcl
