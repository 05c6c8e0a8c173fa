# ==============================================================================
# eco.tcl : reroute of the nets named in a routing marker
# ==============================================================================

set stage_input 5_2_route.odb
source $::env(PROJECT_ROOT)/flow/load.tcl
set_thread_count 6
set_flow_rc

# ------------------------------------------------------------------------------
# Nets to reroute
# ------------------------------------------------------------------------------
# Sign-off's fresh check found a corner spacing marker on M3 that the
# router's own last check had missed (r12). Both nets lose their wires and
# are routed again on their global route guides.
set block [ord::get_db_block]
foreach name $::env(ECO_NETS) {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "eco: no net $name" }
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  puts "eco: $name unrouted"
}

detailed_route \
  -output_drc $flow_build/reports/5_3_eco_drc.rpt \
  -verbose 1
write_db $flow_build/5_3_eco.odb
