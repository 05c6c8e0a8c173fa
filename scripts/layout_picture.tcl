# ============================================================================
# layout_picture.tcl : lists die, macros and cells by unit
# ============================================================================
# Run as: openroad -exit -no_init scripts/layout_picture.tcl with LAYOUT_DB and
# LAYOUT_LIST set; the list feeds scripts/layout_picture.py.
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Cells drawn
set insts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP"} continue
  lappend insts $inst
}

# Clock trees
# Buffers and inverters reached from a clock port, through clock gates, are
# the tree. Every other cell on a tree net is a load of the tree builder.
set clock_nets [dict create]
set clock_cells [dict create]
foreach port {clk ring_clk} {
  set nets [list [[$block findBTerm $port] getNet]]
  while {[llength $nets]} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $clock_nets [$net getName]]} continue
    dict set clock_nets [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|HB)} $master]} {
        dict set clock_cells [$inst getName] 1
        set output [$inst findITerm Y]
      } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        set output [$inst findITerm GCLK]
      } else {
        continue
      }
      if {[$output getNet] ne "NULL"} { lappend nets [$output getNet] }
    }
  }
}

# Units of named cells
# Registers, clock gates and macros keep their instance path through flat
# synthesis. The beams are split one level further, into their units.
set unit [dict create]
foreach inst $insts {
  set name [$inst getName]
  if {[dict exists $clock_cells $name]} {
    dict set unit $name clock
  } elseif {[regexp {^(u_(front|back)[01]\.u_[a-z_0-9]+)\.} $name -> path]} {
    dict set unit $name $path
  } elseif {[regexp {^(u_[a-z_0-9]+)\.} $name -> path]} {
    dict set unit $name $path
  }
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

# Majority of the votes in one dictionary of cell to list of units
proc settle {votes} {
  set chosen [dict create]
  dict for {name units} $votes {
    set counts [dict create]
    foreach item $units { dict incr counts $item }
    set best ""
    set most 0
    dict for {item count} $counts {
      if {$count > $most} {
        set best $item
        set most $count
      }
    }
    dict set chosen $name $best
  }
  return $chosen
}

# Cones, traced back from the units' registers
# Each unnamed cell takes the unit of the nearest registers that it feeds,
# the majority where several are equally near.
set frontier {}
dict for {name item} $unit {
  if {$item ne "clock"} { lappend frontier [$block findInst $name] }
}
while {[llength $frontier]} {
  set votes [dict create]
  foreach inst $frontier {
    set item [dict get $unit [$inst getName]]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [dict exists $clock_nets [$net getName]]} continue
      set driver [driver_of $net]
      if {$driver eq "" || [dict exists $unit [$driver getName]]} continue
      dict lappend votes [$driver getName] $item
    }
  }
  set frontier {}
  dict for {name item} [settle $votes] {
    dict set unit $name $item
    lappend frontier [$block findInst $name]
  }
}

# Cells that feed only ports take the unit of their drivers.
set remaining [lmap inst $insts {expr {[dict exists $unit [$inst getName]] ? [continue] : $inst}}]
while {[llength $remaining]} {
  set votes [dict create]
  foreach inst $remaining {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set driver [driver_of [$iterm getNet]]
      if {$driver ne "" && [dict exists $unit [$driver getName]]} {
        dict lappend votes [$inst getName] [dict get $unit [$driver getName]]
      }
    }
  }
  if {![dict size $votes]} break
  dict for {name item} [settle $votes] { dict set unit $name $item }
  set remaining [lmap inst $remaining {expr {[dict exists $unit [$inst getName]] ? [continue] : $inst}}]
}

# List
set out [open $::env(LAYOUT_LIST) w]
set die [$block getDieArea]
puts $out "die [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]"
set counts [dict create]
foreach inst $insts {
  set box  [$inst getBBox]
  set kind [expr {[[$inst getMaster] isBlock] ? "macro" : "cell"}]
  set item [expr {[dict exists $unit [$inst getName]] ? [dict get $unit [$inst getName]] : "none"}]
  dict incr counts $item
  puts $out "$kind [$inst getName] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] $item"
}
close $out
dict for {item count} $counts { puts "layout_picture: $item $count" }
