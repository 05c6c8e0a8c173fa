# ==============================================================================
# cts_repair.tcl : setup and hold repair on the built clock trees
# ==============================================================================

set stage_input 4_1_cts.odb
source $::env(PROJECT_ROOT)/flow/load.tcl
set_thread_count 6
read_sdc $::flow_func_sdc
set_flow_rc
set_flow_dont_use
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Constraints on the tree
# ------------------------------------------------------------------------------
# Port budgets count from the mean clock arrival, which exists only now. The
# enable is released so that the stitched chains get their hold repair.
set ::clock_tree_built 1
source $::flow_func_sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
# The HB delay cells are freed for hold, since each SRAM input needs about
# 50 ps more than its register gives at FF.
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin [flow_setting CTS_SETUP_MARGIN 10] -repair_tns 100 -skip_last_gasp
# A speed grade may keep hold buffers off paths with less than its setup
# margin, which it gives here.
set hold_options {}
if {[flow_setting HOLD_SETUP_MARGIN {}] ne ""} { lappend hold_options -setup_margin [flow_setting HOLD_SETUP_MARGIN {}] }
repair_timing -hold -hold_margin 15 -max_buffer_percent 20 {*}$hold_options

# ------------------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------------------
# The cells are mirrored in a session of its own (flow/cts_mirror.tcl). Run
# here, after the repair's new cells, optimize_mirroring gave one of several
# results from the same input (run r23); from a database read afresh it
# repeats.
detailed_placement
check_placement -verbose
global_connect
write_db $flow_build/4_2_cts_legal.odb
