# ==============================================================================
# final.tcl : fill, final database, DEF, netlist and parasitics
# ==============================================================================

set stage_input [expr {[info exists ::env(FINAL_INPUT)] ? $::env(FINAL_INPUT) : "5_2_route.odb"}]
source $::env(PROJECT_ROOT)/flow/load.tcl
set_thread_count 6

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------
# Plain fillers only: decap cells put in after routing can break the spacing
# to the wires above them. Each threshold voltage's cells get their own fill.
set fillers {}
foreach vt {L SL R} { lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }
filler_placement $fillers
check_placement -verbose
global_connect

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------
# The database and the DEF are written ahead of extraction, which drops the
# router's patches.
write_db  $flow_build/6_final.odb
write_def $flow_build/6_final.def
write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_L] $flow_build/6_final.v

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------
# The platform leaves M8 and M9 without resistance, which stops the power
# grid analysis. They take the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_build/6_final.spef

# ------------------------------------------------------------------------------
# Final report
# ------------------------------------------------------------------------------
set ::clock_tree_built 1
foreach corner {slow fast} {
  read_spef -corner $corner $flow_build/6_final.spef
}
read_sdc $::flow_func_sdc
set_propagated_clock [all_clocks]
set report_stage 6_final
source $::env(PROJECT_ROOT)/flow/report.tcl

foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner slow
}
