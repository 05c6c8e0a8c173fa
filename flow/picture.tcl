# ==============================================================================
# picture.tcl : cell outlines of the placed design for the picture
# ==============================================================================

read_db $::env(FLOW_BUILD)/3_3_detail_place.odb
set block [ord::get_db_block]
set out   [open $::env(FLOW_BUILD)/reports/3_3_outlines.txt w]

set die [$block getDieArea]
puts $out "die - [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set kind [expr {[[$inst getMaster] isBlock] ? "macro" : "cell"}]
  puts $out "$kind [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] { puts $out "pin [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]" }
  }
}
close $out
