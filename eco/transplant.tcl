# ==============================================================================
# transplant.tcl : new threshold cones into the release 1.0 layout
# ==============================================================================

set stage_input 5_0_start.odb
source $::env(PROJECT_ROOT)/flow/load.tcl
set_thread_count 6
set_flow_rc
set_flow_dont_use
set block [ord::get_db_block]
source $::env(ECO_DATA)
source $::env(PROJECT_ROOT)/eco/layout_changes.tcl

proc odb_name {name} {
  return [string map {[ \\[ ] \\]} [string trimleft [string trim $name] \\]]
}

# ------------------------------------------------------------------------------
# Start state
# ------------------------------------------------------------------------------
remove_fillers
global_route -start_incremental
record_layout $block

# ------------------------------------------------------------------------------
# New cells and nets
# ------------------------------------------------------------------------------
# Nets of the new cones get names of their own. A leaf is the existing net on
# a register's or macro's output pin, or on a port.
set net_of [dict create]
foreach entry $eco_nets {
  lassign $entry key kind name pin
  if {$kind eq "new"} {
    set net [odb::dbNet_create $block $key]
  } elseif {$kind eq "seq"} {
    set inst [$block findInst [odb_name $name]]
    if {$inst eq "NULL"} { error "eco: register $name is not in the layout" }
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $key]
      $iterm connect $net
    }
  } elseif {$kind eq "port"} {
    set bterm [$block findBTerm [string map {" " ""} $name]]
    if {$bterm eq "NULL"} { error "eco: port $name is not in the layout" }
    set net [$bterm getNet]
  } else {
    error "eco: constant leaf $key is not supported"
  }
  dict set net_of $key $net
}

set added {}
foreach entry $eco_cells {
  lassign $entry name master_name connections
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} { error "eco: cell $master_name is not in the libraries" }
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin key} $connections {
    [$inst findITerm $pin] connect [dict get $net_of $key]
  }
  lappend added $inst
}

# ------------------------------------------------------------------------------
# Old cones
# ------------------------------------------------------------------------------
# Each changed register's D pin moves to its new cone. Gates of the old cone
# that then drive nothing are removed, hold buffers among them.
proc net_loads {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr loads }
  }
  return $loads
}

proc sweep {block net} {
  set removed {}
  set pending [list [$net getName]]
  while {[llength $pending] > 0} {
    set net [$block findNet [lindex $pending 0]]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [net_loads $net] > 0} continue
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] }
    }
    foreach inst $drivers {
      set master [$inst getMaster]
      if {[$master isSequential] || [$master isBlock] || [string match eco11_* [$inst getName]]} continue
      set busy 0
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [net_loads [$iterm getNet]] > 0} { set busy 1 }
      }
      if {$busy} continue
      set inputs {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [[$iterm getNet] getName] }
      }
      puts "eco: removed [$inst getName] ([$master getName])"
      lappend removed [$inst getName]
      odb::dbInst_destroy $inst
      lappend pending {*}$inputs
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  return $removed
}

set removed {}
foreach target $eco_targets {
  lassign $target name pin key
  set inst [$block findInst [odb_name $name]]
  if {$inst eq "NULL"} { error "eco: register $name is not in the layout" }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [dict get $net_of $key]
  puts "eco: [$inst getName]/$pin now on [[dict get $net_of $key] getName]"
  lappend removed {*}[sweep $block $old]
}
set channel [open $::env(FLOW_BUILD)/removed.txt w]
puts $channel [join [lsort $removed] "\n"]
close $channel
puts "eco: [llength $added] cells added, [llength $removed] removed"

# ------------------------------------------------------------------------------
# Placement of the new cells
# ------------------------------------------------------------------------------
# Each new cell starts at the mean place of the placed cells on its nets,
# found over a few rounds because new cells feed each other. Only the new
# cells move when the placement is legalized.
foreach round {1 2 3 4} {
  foreach inst $added {
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst || [$neighbour getPlacementStatus] eq "NONE"} continue
        lassign [$neighbour getLocation] nx ny
        incr x $nx
        incr y $ny
        incr count
      }
    }
    if {$count > 0} {
      $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
      $inst setPlacementStatus PLACED
    }
  }
}
foreach inst $added {
  if {[$inst getPlacementStatus] eq "NONE"} { error "eco: [$inst getName] has no placed neighbour" }
}
global_connect
place_changed_cells $block

# ------------------------------------------------------------------------------
# Routing of the changed nets
# ------------------------------------------------------------------------------
reroute_changed_nets $block $::env(FLOW_BUILD)/reports/5_1_transplant_drc.rpt
check_antennas -report_file $::env(FLOW_BUILD)/reports/5_1_transplant_antennas.rpt
write_db $::env(FLOW_BUILD)/5_1_transplant.odb
