# ==============================================================================
# layout_changes.tcl : legalize and reroute only what an ECO changed
# ==============================================================================

proc net_terms {net} {
  set terms {}
  foreach iterm [$net getITerms] {
    lappend terms "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $terms]
}

proc inst_place {inst} {
  return [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

# Pins of every net and place of every cell before the change
proc record_layout {block} {
  set ::eco_net_before [dict create]
  set ::eco_place_before [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set ::eco_net_before [$net getName] [net_terms $net]
  }
  foreach inst [$block getInsts] {
    dict set ::eco_place_before [$inst getName] [inst_place $inst]
  }
}

# Cells that were placed before stay locked, so that only new cells move.
proc place_changed_cells {block} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $::eco_place_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement -verbose
}

# A net loses its wires when its pins changed or one of its cells moved or
# was resized, and is routed again.
proc reroute_changed_nets {block drc_report} {
  set changed 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    set redo [expr {![dict exists $::eco_net_before $name] || [dict get $::eco_net_before $name] ne [net_terms $net]}]
    foreach iterm [$net getITerms] {
      if {$redo} break
      set inst [$iterm getInst]
      if {![dict exists $::eco_place_before [$inst getName]] || [dict get $::eco_place_before [$inst getName]] ne [inst_place $inst]} {
        set redo 1
      }
    }
    if {$redo} {
      set wire [$net getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
      incr changed
    }
  }
  puts "eco: $changed nets to route again"
  global_route -end_incremental
  global_connect
  detailed_route -output_drc $drc_report -verbose 1
}
