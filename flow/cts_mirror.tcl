# ==============================================================================
# cts_mirror.tcl : mirroring of the repaired, legal placement, and its reports
# ==============================================================================

# A session of its own: optimize_mirroring, run in the session that inserted
# the repair's cells, gave one of several results from the same input (run
# r23). From the database read afresh, as at 3_3, it repeats.
set stage_input 4_2_cts_legal.odb
source $::env(PROJECT_ROOT)/flow/load.tcl
set_thread_count 6
set ::clock_tree_built 1
read_sdc $::flow_func_sdc
set_propagated_clock [all_clocks]
set_flow_rc

optimize_mirroring
check_placement -verbose
global_connect
write_db $flow_build/4_2_cts_repair.odb

# The figures are those of the functional mode, with the enable held.
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
report_clock_skew -setup -corner slow
report_clock_skew -hold -corner fast
set report_stage 4_2_cts_repair
source $::env(PROJECT_ROOT)/flow/report.tcl
