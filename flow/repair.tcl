# ==============================================================================
# repair.tcl : electrical and setup repair on the placed netlist
# ==============================================================================

set stage_input 3_1_global_place.odb
source $::env(PROJECT_ROOT)/flow/load.tcl
read_sdc $::flow_func_sdc
set_flow_rc
set_flow_dont_use

# ------------------------------------------------------------------------------
# Electrical
# ------------------------------------------------------------------------------
# The SDC holds scan_en at 0, and the resizer leaves a constant net alone, so
# the enable would drive every SE pin straight from the port. It is released
# here, so that its port gets a buffer and its tree is built like any other.
unset_case_analysis [get_ports scan_en]
buffer_ports -inputs -outputs

# Each tie cell drives one pin from beside it.
repair_tie_fanout -separation 2.0 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 2.0 TIEHIx1_ASAP7_75t_L/H
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10

# ------------------------------------------------------------------------------
# Setup
# ------------------------------------------------------------------------------
# Clocks are still ideal here. Hold waits for the tree.
repair_timing -setup -setup_margin [flow_setting PLACE_SETUP_MARGIN 5] -repair_tns 100 -skip_last_gasp
global_connect

report_worst_slack -max
report_tns
write_db $flow_build/3_2_repair.odb
