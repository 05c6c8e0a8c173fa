# ==============================================================================
# pins.tcl : port order on the north and south edges
# ==============================================================================

set stage_input 2_1_floorplan.odb
source $::env(PROJECT_ROOT)/flow/load.tcl

set block [ord::get_db_block]
set core  [$block getCoreArea]
set die   [$block getDieArea]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Order
# ------------------------------------------------------------------------------
# North edge, west to east and LSB first: beam 0 rendered, beam 0 captured,
# beam 1 rendered, beam 1 captured, clk, defect records.
set north {}
foreach beam {0 1} {
  for {set bit 0} {$bit < 16} {incr bit} { lappend north "s_rend${beam}_tdata\[$bit\]" }
  lappend north s_rend${beam}_tuser s_rend${beam}_tlast s_rend${beam}_tvalid s_rend${beam}_tready
  for {set bit 0} {$bit < 16} {incr bit} { lappend north "s_capt${beam}_tdata\[$bit\]" }
  lappend north s_capt${beam}_tuser s_capt${beam}_tlast s_capt${beam}_tvalid
}
lappend north clk
for {set bit 0} {$bit < 64} {incr bit} { lappend north "m_defect_tdata\[$bit\]" }
lappend north m_defect_tvalid m_defect_tready

# South edge, west to east: core reset and scan, then the ring ports at the
# south-east corner beside the ring logic.
set south {rst_n scan_en}
for {set bit 0} {$bit < 8} {incr bit} { lappend south "scan_in\[$bit\]" }
for {set bit 0} {$bit < 8} {incr bit} { lappend south "scan_out\[$bit\]" }
lappend south ring_rst_n ring_clk ring_si ring_shift ring_capture ring_update ring_so

# ------------------------------------------------------------------------------
# Positions
# ------------------------------------------------------------------------------
# Pins sit on M5 tracks (pitch 0.048 um, offset 0.012 um). The north row spans
# the core width. The south row ends 1 um inside the core's east edge at a
# pitch of 0.576 um, east of the macro row.
set track_pitch  0.048
set track_offset 0.012
set pin_size     {0.024 0.192}
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set die_uy  [expr {[$die yMax] / double($dbu)}]

proc on_track {x} {
  upvar #0 track_pitch pitch track_offset offset
  return [expr {$offset + round(($x - $offset) / $pitch) * $pitch}]
}

proc place_edge {names y first step} {
  upvar #0 pin_size size block block
  set x $first
  foreach name $names {
    if {[$block findBTerm $name] eq "NULL"} { error "pins: port $name not found" }
    place_pin -pin_name $name -layer M5 -location [list [on_track $x] $y] -pin_size $size -force_to_die_boundary
    set x [expr {$x + $step}]
  }
}

set north_first [expr {$core_lx + 1.0}]
set north_step  [expr {($core_ux - $core_lx - 2.0) / ([llength $north] - 1)}]
place_edge $north $die_uy $north_first $north_step

set south_step  0.576
set south_first [expr {$core_ux - 1.0 - $south_step * ([llength $south] - 1)}]
place_edge $south 0.0 $south_first $south_step

# ------------------------------------------------------------------------------
# Completeness
# ------------------------------------------------------------------------------
set placed [concat $north $south]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getName] ni $placed} { error "pins: port [$bterm getName] has no place on either edge" }
}
puts "pins: [llength $north] north, [llength $south] south, north pitch [format %.3f $north_step] um"

write_db $flow_build/2_2_pins.odb
