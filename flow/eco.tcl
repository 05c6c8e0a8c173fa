# ==============================================================================
# eco.tcl : hold repair on the routed database
# ==============================================================================

set stage_input 5_2_route.odb
source $::env(PROJECT_ROOT)/flow/load.tcl
set_thread_count 6
set_flow_rc
set_flow_dont_use
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
set block [ord::get_db_block]
file mkdir $flow_build/reports

# ------------------------------------------------------------------------------
# Extracted parasitics
# ------------------------------------------------------------------------------
# The kit has one set of extraction rules, so both corners read one SPEF.
foreach corner {slow fast} {
  read_spef -corner $corner $flow_build/5_2_route.spef
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
# The enable is released, as in the earlier repairs, so that shift paths into
# the scan inputs are repaired too.
set ::clock_tree_built 1
read_sdc $::flow_func_sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min

# ------------------------------------------------------------------------------
# Nets and places before the repair
# ------------------------------------------------------------------------------
proc net_terms {net} {
  set terms {}
  foreach iterm [$net getITerms] {
    lappend terms "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $terms]
}

set net_before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set net_before [$net getName] [net_terms $net]
}
set place_before [dict create]
foreach inst [$block getInsts] {
  dict set place_before [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

# ------------------------------------------------------------------------------
# Hold repair
# ------------------------------------------------------------------------------
# Sign-off reads hold on the extracted layout, where the global route estimate
# had left some port and scan paths at 5 to 8 ps. The margin of 15 ps keeps
# every mode at 10 ps or more with room for the final extraction.
global_route -start_incremental
repair_timing -hold -hold_margin [flow_setting ECO_HOLD_MARGIN 15] -max_buffer_percent 5

# Cells already placed stay where they are, so that only the new buffers move.
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $place_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# ------------------------------------------------------------------------------
# Wires of the changed nets
# ------------------------------------------------------------------------------
# A net loses its wires when its pins changed or one of its cells moved or was
# resized, and is routed again.
set changed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  set redo [expr {![dict exists $net_before $name] || [dict get $net_before $name] ne [net_terms $net]}]
  if {!$redo} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set now [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
      if {![dict exists $place_before [$inst getName]] || [dict get $place_before [$inst getName]] ne $now} {
        set redo 1
        break
      }
    }
  }
  if {$redo} {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr changed
  }
}
puts "eco: $changed nets to route again"

# A build may route every signal net again on its global route
# (ECO_REROUTE_ALL): the router can stop on an untouched net whose old wire
# ends on an access point that the new neighbours have taken (DRT-1231).
if {[flow_setting ECO_REROUTE_ALL 0]} {
  set rerouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
  puts "eco: every signal net routed again, $rerouted more"
}
global_route -end_incremental
global_connect

detailed_route \
  -output_drc $flow_build/reports/5_3_eco_drc.rpt \
  -verbose 1
check_antennas -report_file $flow_build/reports/5_3_antennas.rpt
write_db $flow_build/5_3_eco.odb
