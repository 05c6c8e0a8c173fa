# ==============================================================================
# detail_place.tcl : legal placement and the placement reports
# ==============================================================================

set stage_input 3_2_repair.odb
source $::env(PROJECT_ROOT)/flow/load.tcl
read_sdc $::flow_func_sdc
set_flow_rc

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

write_db $flow_build/3_3_detail_place.odb

estimate_parasitics -placement
set report_stage 3_3_detail_place
source $::env(PROJECT_ROOT)/flow/report.tcl
