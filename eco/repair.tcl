# ==============================================================================
# repair.tcl : hold and slew repair after the transplant
# ==============================================================================

set stage_input 5_1_transplant.odb
source $::env(PROJECT_ROOT)/flow/load.tcl
set_thread_count 6
set_flow_rc
set_flow_dont_use
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
set block [ord::get_db_block]
source $::env(PROJECT_ROOT)/eco/layout_changes.tcl

# ------------------------------------------------------------------------------
# Extracted parasitics and constraints
# ------------------------------------------------------------------------------
# The enable is released as in the 1.0 repairs, so that shift paths into the
# scan inputs are repaired too.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(FLOW_BUILD)/5_1_transplant.spef
}
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/func.sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

puts "eco: before repair"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay min -through [get_pins -of_objects [get_cells eco11_*]] -format end -group_path_count 8

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
# The new cones come from an unplaced synthesis with no hold padding. Hold
# is repaired to the 1.0 margin of 15 ps.
global_route -start_incremental
record_layout $block
repair_design
repair_timing -hold -hold_margin 15 -max_buffer_percent 5
place_changed_cells $block

puts "eco: after repair, before routing"
report_worst_slack -max
report_worst_slack -min

# ------------------------------------------------------------------------------
# Routing of the changed nets
# ------------------------------------------------------------------------------
reroute_changed_nets $block $::env(FLOW_BUILD)/reports/5_2_repair_drc.rpt
check_antennas -report_file $::env(FLOW_BUILD)/reports/5_2_repair_antennas.rpt
write_db $::env(FLOW_BUILD)/5_2_repair.odb
