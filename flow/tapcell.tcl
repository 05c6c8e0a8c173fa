# ==============================================================================
# tapcell.tcl : row halos around the macros, well taps and end caps
# ==============================================================================

set stage_input 2_3_macros.odb
source $::env(PROJECT_ROOT)/flow/load.tcl

# Rows stop 2 um short of every macro. Taps stand at most 25 um apart, inside
# the 30 um that the kit allows from any cell.
tapcell \
  -distance            25 \
  -tapcell_master      TAPCELL_ASAP7_75t_L \
  -endcap_master       TAPCELL_ASAP7_75t_L \
  -halo_width_x        2.0 \
  -halo_width_y        2.0

# The same 2 um ring around each macro is a hard placement blockage, so that
# global placement, which doesn't follow the rows, leaves it empty too.
set block [ord::get_db_block]
set core  [$block getCoreArea]
set halo  [expr {round(2.0 * [$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {max([$box xMin] - $halo, [$core xMin])}] [expr {max([$box yMin] - $halo, [$core yMin])}] \
    [expr {min([$box xMax] + $halo, [$core xMax])}] [expr {min([$box yMax] + $halo, [$core yMax])}]
}

write_db $flow_build/2_4_tapcell.odb
