# ==============================================================================
# detail_route.tcl : detailed routing on the global route guides
# ==============================================================================

set stage_input 5_1_global_route.odb
source $::env(PROJECT_ROOT)/flow/load.tcl
set_thread_count 6
set_flow_rc

if {![grt::have_routes]} {
  error "detail_route: $stage_input holds no global route"
}

# The flow's routing layers keep signals on M2 to M7. M8 and M9 carry only
# the supply mesh.
detailed_route \
  -output_drc $flow_build/reports/5_2_route_drc.rpt \
  -drc_report_iter_step 5 \
  -verbose 1

check_antennas -report_file $flow_build/reports/5_2_antennas.rpt
write_db $flow_build/5_2_route.odb
