# ==============================================================================
# global_place.tcl : timing-driven global placement
# ==============================================================================

set stage_input 2_6_scan.odb
source $::env(PROJECT_ROOT)/flow/load.tcl
read_sdc $::flow_func_sdc
set_flow_rc
set_flow_dont_use

# ------------------------------------------------------------------------------
# Density
# ------------------------------------------------------------------------------
# The target density stays ten points above the standard cells' share of the
# rows, and at least at the platform's 0.60.
set block [ord::get_db_block]
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * double([$box dy])}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
}
set row_share [expr {$cell_area / $row_area}]
set density   [expr {max(0.60, $row_share + 0.10)}]
puts [format "global_place: cells fill %.1f%% of the rows, target density %.2f" [expr {100 * $row_share}] $density]

global_placement -timing_driven -routability_driven -density $density
global_connect

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
estimate_parasitics -placement
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
report_worst_slack -max
report_tns

write_db $flow_build/3_1_global_place.odb
