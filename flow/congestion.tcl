# ==============================================================================
# congestion.tcl : global routing estimate of the placed design
# ==============================================================================

set stage_input 3_3_detail_place.odb
source $::env(PROJECT_ROOT)/flow/load.tcl
set_flow_rc

# The platform's adjustment of 0.25 on every routing layer. The database is
# not written: routing proper starts after the clock tree.
set_global_routing_layer_adjustment M2-M7 0.25
global_route -allow_congestion -verbose \
  -congestion_report_file $flow_build/reports/3_4_congestion.rpt
