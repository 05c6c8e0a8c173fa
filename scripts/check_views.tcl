# ==============================================================================
# check_views.tcl : hand-off views read back against the layout
# ==============================================================================

# Paths are taken from the project's root. The timing and constraint sessions run this file again under sta, one
# design and one corner each, selected by VIEWS_PART.
set script_path [file normalize [info script]]
cd [file dirname $script_path]/..
set handoff     [expr {[info exists ::env(HANDOFF)] ? $::env(HANDOFF) : "build/handoff"}]
set scratch     [expr {[info exists ::env(VIEWS_CHECK)] ? $::env(VIEWS_CHECK) : "build/views_check"}]
set flow_build  [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set threads     [expr {[info exists ::env(VIEW_THREADS)] ? $::env(VIEW_THREADS) : 4}]
set part        [expr {[info exists ::env(VIEWS_PART)] ? $::env(VIEWS_PART) : "views"}]

# A fault case may run some groups, corners and kinds alone.
set groups  [expr {[info exists ::env(VIEWS_ITEMS)] ? $::env(VIEWS_ITEMS) : {abstract liberty timing sdc}}]
set corners [expr {[info exists ::env(VIEWS_CORNERS)] ? $::env(VIEWS_CORNERS) : {SS FF}}]
set kinds   [expr {[info exists ::env(VIEWS_KINDS)] ? $::env(VIEWS_KINDS) : {setup hold output_max output_min}}]
set platform    $::env(FLOW_HOME)/platforms/asap7

source flow/boundary.tcl

# A model may be pessimistic by the larger of 3 ps and 2% of the flat figure
# where its arc was written, and optimistic by 0.5 ps nowhere.
set tolerance_ps  3.0
set tolerance_pct 2.0
set optimism_ps   0.5

proc read_corner_libraries {corner_tag} { boundary::read_libraries $corner_tag }

# ==============================================================================
# Timing session: one side, one corner
# ==============================================================================
# Each line holds a condition (clock and data transition ends and load), a
# port, its edge and kind, the figure compared (slack of the worst setup or
# hold path from the port, latest or earliest arrival at it) and the figure
# that the tolerance scales with (the check arc's value, or the arrival).
if {$part eq "timing"} {
  set side   $::env(VIEWS_SIDE)
  set corner $::env(VIEWS_CORNER)
  read_corner_libraries $corner
  if {$side eq "flat"} {
    read_verilog $handoff/kindula_ddc.v
    link_design kindula_ddc
    read_spef $handoff/kindula_ddc_$corner.spef
    report_parasitic_annotation
    boundary::read_sdc $::env(VIEWS_SDC)
  } else {
    read_liberty -max $handoff/kindula_ddc_$corner.lib
    read_liberty -min $handoff/kindula_ddc_${corner}_early.lib
    read_verilog $scratch/boundary_wrapper.v
    link_design boundary_wrapper
    boundary::read_sdc $::env(VIEWS_SDC)

    # The top's derates reach the model's delay arcs as any cell's. Its check
    # arcs take none.
    unset_timing_derate
    foreach {side_name factor} $boundary::top_derate {
      set_timing_derate -$side_name $factor -cell_delay
      set_timing_derate -$side_name $factor -net_delay
    }
  }

  set clock_ports [boundary::clock_ports]
  proc path_delay {end} {
    set points [get_property $end points]
    return [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
  }
  set output [open $scratch/timing_${side}_$corner.txt w]
  # OpenSTA keeps the port load that it saw when the SPEF was read, so the
  # flat side reads it again after each new load.
  foreach load $boundary::check_loads {
    set_load $load [all_outputs]
    if {$side eq "flat"} { read_spef $handoff/kindula_ddc_$corner.spef }
    foreach clock_end {low high} {
      foreach data_end {low high} {
        boundary::set_slews $clock_end $data_end
        set condition [list $clock_end $data_end $load]
        foreach port [get_ports *] {
          set name [get_full_name $port]
          if {$name in $clock_ports} continue
          set input [expr {[get_property $port direction] eq "input"}]

          # Inputs do not depend on the load
          if {$input && $load != [lindex $boundary::check_loads 0]} continue
          foreach edge {rise fall} {
            foreach {delay kind} [expr {$input ? {max setup min hold} : {max output_max min output_min}}] {
              set ends [expr {$input ?
                [find_timing_paths -${edge}_from $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1] :
                [find_timing_paths -${edge}_to $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]}]
              if {![llength $ends]} {
                puts $output [list $condition $name $edge $kind none 0 0]
                continue
              }
              set end [lindex $ends 0]
              if {$input} {
                set latency [sta::time_sta_ui [$end target_clk_delay]]
                set margin  [sta::time_sta_ui [$end margin]]
                set value   [sta::time_sta_ui [$end slack]]
                set figure  [expr {$kind eq "setup" ? [path_delay $end] - $latency + $margin : $latency + $margin - [path_delay $end]}]
              } else {
                set value  [get_property [lindex [get_property $end points] end] arrival]
                set figure $value
              }
              puts $output [list $condition $name $edge $kind check [format %.3f $value] [format %.3f $figure]]
            }
          }
        }
      }
    }
  }
  close $output
  exit 0
}

# ==============================================================================
# Constraint session: one mode's SDC on the final netlist
# ==============================================================================
if {$part eq "sdc"} {
  read_corner_libraries SS
  read_verilog $handoff/kindula_ddc.v
  link_design kindula_ddc
  read_sdc $handoff/kindula_ddc_$::env(VIEWS_MODE).sdc
  with_output_to_variable report {
    check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -no_clock -loops -generated_clocks
  }
  foreach line [split [string trim $report] "\n"] {
    if {[string trim $line] ne ""} { puts "check_setup: $line" }
  }

  # The cell that drives a pin or net, through buffers and inverters
  proc driving_cell {net} {
    for {set step 0} {$step < 64} {incr step} {
      set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
      if {[llength $driver] != 1} { return {} }
      set cell [get_cells -of_objects $driver]
      set inputs [get_pins -of_objects $cell -filter "direction==input"]
      if {[llength $inputs] != 1 || [llength [get_pins -quiet -of_objects $cell -filter "is_clock==1"]]} { return $cell }
      set net [get_nets -quiet -of_objects $inputs]
      if {![llength $net]} { return {} }
    }
    return {}
  }

  # OpenSTA passes no rising edge through an ICG whose ENA or SE is held at
  # 1, so the registers that such a gate clocks are neither launched nor
  # captured in shift. A register counts here only when its clock pin is
  # driven, through buffers and inverters, by such a gate and no rising edge
  # arrives at the pin. The sign-off command times these registers itself.
  proc held_open {cell} {
    if {![llength $cell]} { return 0 }
    set clock_pin [get_pins -quiet -of_objects $cell -filter "is_clock==1"]
    if {[llength $clock_pin] != 1 || [get_property $clock_pin arrival_max_rise] ne "-INF"} { return 0 }
    set net [get_nets -quiet -of_objects $clock_pin]
    set gate [expr {[llength $net] ? [driving_cell $net] : {}}]
    if {![llength $gate] || ![string match ICG* [get_property $gate ref_name]]} { return 0 }
    foreach enable {SE ENA} {
      if {[sta::pin_sim_logic_value [get_pins [get_full_name $gate]/$enable]] eq "1"} { return 1 }
    }
    return 0
  }

  # Whether every start of the data cone behind a net is such a register:
  # the cone is walked back through combinational cells to registers and
  # ports, and a port, a constant or a cone too large to walk is a start of
  # another kind.
  proc cone_held_open {net} {
    set pending [list $net]
    set seen [dict create]
    set starts 0
    while {[llength $pending]} {
      set pending [lassign $pending net]
      if {[dict exists $seen [get_full_name $net]]} continue
      dict set seen [get_full_name $net] 1
      if {[dict size $seen] > 5000} { return 0 }
      set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
      if {[llength $driver] != 1} { return 0 }
      set cell [get_cells -of_objects $driver]
      if {[llength [get_pins -quiet -of_objects $cell -filter "is_clock==1"]]} {
        if {![held_open $cell]} { return 0 }
        incr starts
        continue
      }
      set inputs [get_pins -quiet -of_objects $cell -filter "direction==input"]
      if {![llength $inputs]} { return 0 }
      foreach input $inputs {
        set input_net [get_nets -quiet -of_objects $input]
        if {![llength $input_net]} { return 0 }
        lappend pending $input_net
      }
    }
    return [expr {$starts > 0}]
  }

  # Each unconstrained endpoint is excluded when its own register is held
  # open (capture), or when every start of its data cone is such a register
  # (launch). Every other one is a finding.
  with_output_to_variable report { check_setup -verbose -unconstrained_endpoints }
  set lines [split [string trim $report] "\n"]
  set count 0
  if {[llength $lines] && ![regexp {There are (\d+) unconstrained endpoints} [lindex $lines 0] -> count]} {
    puts "check_setup: unparsed: [lindex $lines 0]"
  }
  set endpoints [lmap line [lrange $lines 1 end] {string trim $line}]
  if {[llength $endpoints] != $count} { puts "check_setup: $count unconstrained endpoints reported, [llength $endpoints] listed" }
  set capture 0
  set launch 0
  foreach name $endpoints {
    set pin [get_pins -quiet $name]
    if {[llength $pin]} {
      set net [get_nets -quiet -of_objects $pin]
      set cell [get_cells -of_objects $pin]
    } elseif {[llength [get_ports -quiet $name]]} {
      set net [get_nets -quiet $name]
      set cell {}
    } else {
      puts "check_setup: unconstrained endpoint $name not found in the netlist"
      continue
    }
    if {[held_open $cell]} {
      incr capture
    } elseif {[llength $net] && [cone_held_open $net]} {
      incr launch
    } else {
      puts "check_setup: unconstrained $name"
    }
  }
  set gates [llength [lmap gate [get_cells -quiet -hierarchical -filter "ref_name=~ICG*"] {
    expr {[sta::pin_sim_logic_value [get_pins [get_full_name $gate]/SE]] eq "1" ? $gate : [continue]}
  }]]
  puts "check_setup done: $count unconstrained endpoints, $capture excluded as captured and $launch as launched by registers behind the $gates clock gates whose SE is held at 1"
  exit 0
}

# ==============================================================================
# Views session
# ==============================================================================
set failures 0

proc verdict {name ok detail} {
  upvar #0 failures failures
  puts [format "%-4s %-20s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} { incr failures }
}

proc finish {} {
  upvar #0 failures failures
  puts "check_views: $failures failed"
  exit [expr {$failures ? 1 : 0}]
}

proc read_file {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

proc write_file {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

# The ports of a Yosys 'portlist', bit by bit: {name direction ...}.
proc portlist_bits {text} {
  set bits {}
  foreach line [split $text "\n"] {
    if {![regexp {^(input|output|inout) \[(\d+):(\d+)\] (\S+)$} [string trim $line] -> direction high low name]} continue
    if {$high == 0 && $low == 0 && ![string match *\[* $name]} {
      dict set bits $name $direction
      continue
    }
    for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} { dict set bits "$name\[$bit\]" $direction }
  }
  return $bits
}

# Differences between two {name direction} dictionaries, at most five shown.
proc port_difference {want have} {
  set missing [lmap name [dict keys $want] { expr {[dict exists $have $name] ? [continue] : $name} }]
  set extra   [lmap name [dict keys $have] { expr {[dict exists $want $name] ? [continue] : $name} }]
  set turned  [lmap name [dict keys $want] {
    expr {[dict exists $have $name] && [dict get $have $name] ne [dict get $want $name] ? $name : [continue]}
  }]
  set text {}
  if {[llength $missing]} { lappend text "missing [llength $missing]: [lrange $missing 0 4]" }
  if {[llength $extra]}   { lappend text "extra [llength $extra]: [lrange $extra 0 4]" }
  if {[llength $turned]}  { lappend text "direction differs [llength $turned]: [lrange $turned 0 4]" }
  return [join $text "; "]
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
set needed {rtl/kindula_ddc.sv}
if {"abstract" in $groups} { lappend needed $handoff/kindula_ddc.lef $flow_build/6_final.def flow/pins.tcl }
if {"liberty" in $groups} { lappend needed $flow_build/6_final.def }
if {"liberty" in $groups}  { foreach corner $corners { lappend needed $handoff/kindula_ddc_$corner.lib $handoff/kindula_ddc_${corner}_early.lib } }
if {"timing" in $groups} {
  lappend needed $handoff/kindula_ddc.v [expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "constraints/func.sdc"}]
  foreach corner $corners {
    lappend needed $handoff/kindula_ddc_$corner.lib $handoff/kindula_ddc_${corner}_early.lib $handoff/kindula_ddc_$corner.spef
  }
}
if {"sdc" in $groups} { lappend needed $handoff/kindula_ddc.v $handoff/kindula_ddc_func.sdc $handoff/kindula_ddc_shift.sdc }
if {[llength $groups] == 4} { lappend needed $handoff/kindula_ddc.gds }
set needed [lsort -unique $needed]
set absent [lmap file $needed { expr {[file exists $file] ? [continue] : $file} }]
verdict inputs [expr {![llength $absent]}] [expr {[llength $absent] ? "absent: $absent" : "[llength $needed] files for $groups"}]
if {[llength $absent]} finish
file mkdir $scratch

# ------------------------------------------------------------------------------
# RTL top's ports
# ------------------------------------------------------------------------------
set nldm $platform/lib/NLDM
set script "read_liberty -lib $nldm/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $nldm/fakeram_256x64.lib $nldm/fakeram7_128x64.lib;\
            read_slang [lsort [glob rtl/*.sv]] --top kindula_ddc; tee -q -o $scratch/rtl_ports.txt portlist kindula_ddc"
if {[catch {exec yosys -q -p $script 2>@1} message]} {
  verdict rtl_ports 0 "yosys could not read the RTL: [lindex [split $message \n] 0]"
  finish
}
set rtl_ports [portlist_bits [read_file $scratch/rtl_ports.txt]]
verdict rtl_ports [expr {[dict size $rtl_ports] > 0}] "[dict size $rtl_ports] port bits of kindula_ddc read by yosys read_slang"

set lef_ports {}
set supplies {}
if {"abstract" in $groups} {
  # ------------------------------------------------------------------------------
  # Pin plan of the floorplan scripts
  # ------------------------------------------------------------------------------
  # The order lists of flow/pins.tcl are evaluated on their own, and the layer
  # is the one its place_pin calls name.
  set plan_text [read_file flow/pins.tcl]
  set first [string first "set north \{\}" $plan_text]
  set last  [string first "# Positions" $plan_text]
  set layers [lsort -unique [lmap {match layer} [regexp -all -inline -- {place_pin [^\n]*-layer (\S+)} $plan_text] {set layer}]]
  set plan_ok [expr {$first >= 0 && $last > $first && [llength $layers] == 1 && [string match M* $layers]}]
  if {$plan_ok} {
    set reader [interp create -safe]
    set plan_ok [expr {![catch {$reader eval [string range $plan_text $first $last-1]} message]}]
    if {$plan_ok} {
      set plan_north [$reader eval {set north}]
      set plan_south [$reader eval {set south}]
    }
    interp delete $reader
  }
  if {!$plan_ok} {
    verdict pin_plan 0 "flow/pins.tcl gives no readable north and south lists and one layer"
    finish
  }
  set plan_layer $layers

  # The plan itself keeps the channel order: beam 0 rendered, beam 0 captured,
  # beam 1 rendered, beam 1 captured, clk, defect records, each bus LSB first.
  set channels {}
  set buses_ok 1
  set last_bit [dict create]
  foreach name $plan_north {
    regexp {^(s_rend0|s_capt0|s_rend1|s_capt1|clk|m_defect)?} $name -> group
    if {$group eq ""} { set group $name }
    if {[lindex $channels end] ne $group} { lappend channels $group }
    if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
      if {[dict exists $last_bit $bus] && $bit != [dict get $last_bit $bus] + 1} { set buses_ok 0 }
      if {![dict exists $last_bit $bus] && $bit != 0} { set buses_ok 0 }
      dict set last_bit $bus $bit
    }
  }
  set plan_ports [lsort [concat $plan_north $plan_south]]
  set plan_ok [expr {$channels eq {s_rend0 s_capt0 s_rend1 s_capt1 clk m_defect} && $buses_ok &&
                     $plan_ports eq [lsort [dict keys $rtl_ports]]}]
  verdict pin_plan $plan_ok "north groups: $channels, buses LSB westmost: [expr {$buses_ok ? "yes" : "no"}],\
    [llength $plan_north] north and [llength $plan_south] south on $plan_layer,\
    [expr {$plan_ports eq [lsort [dict keys $rtl_ports]] ? "every RTL port placed once" : "not the RTL's ports"}]"

  # ------------------------------------------------------------------------------
  # Layout: die, rows and pins of the final DEF
  # ------------------------------------------------------------------------------
  set channel [open $flow_build/6_final.def]
  set def_pins [dict create]
  set rows {}
  set pin ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_units]} continue
    if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> die_lx die_ly die_ux die_uy]} continue
    if {[regexp {^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)} $line -> x y count step]} {
      lappend rows [list $x $y [expr {$x + $count * $step}]]
      continue
    }
    if {[regexp {^\s+- (\S+) \+ NET \S+ .*\+ USE SIGNAL} $line -> name]} { set pin $name; continue }
    if {$pin ne "" && [regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer lx ly ux uy]} {
      dict set def_pins $pin [list $layer $lx $ly $ux $uy]
      continue
    }
    if {$pin ne "" && [regexp {\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)} $line -> x y orient]} {
      lassign [dict get $def_pins $pin] layer lx ly ux uy
      switch $orient {
        N  { set box [list $lx $ly $ux $uy] }
        S  { set box [list [expr {-$ux}] [expr {-$uy}] [expr {-$lx}] [expr {-$ly}]] }
        FN { set box [list [expr {-$ux}] $ly [expr {-$lx}] $uy] }
        FS { set box [list $lx [expr {-$uy}] $ux [expr {-$ly}]] }
        default { set box {} }
      }
      if {[llength $box]} {
        lassign $box lx ly ux uy
        set box [lmap value [list [expr {$x + $lx}] [expr {$y + $ly}] [expr {$x + $ux}] [expr {$y + $uy}]] {expr {$value / double($def_units)}}]
      }
      dict set def_pins $pin [list $layer {*}$box]
      set pin ""
    }
    if {[string match "END PINS*" $line]} break
  }
  close $channel
  set layout_ok [expr {[info exists die_ux] && [llength $rows] && [dict size $def_pins]}]
  if {!$layout_ok} {
    verdict layout 0 "$flow_build/6_final.def gives no die area, rows or pins"
    finish
  }
  set die_width  [expr {($die_ux - $die_lx) / double($def_units)}]
  set die_height [expr {($die_uy - $die_ly) / double($def_units)}]
  set row_ys [lsort -integer -unique [lmap row $rows {lindex $row 1}]]
  set row_height [expr {[lindex $row_ys 1] - [lindex $row_ys 0]}]
  set core [list [expr {[tcl::mathfunc::min {*}[lmap row $rows {lindex $row 0}]] / double($def_units)}] \
                 [expr {[lindex $row_ys 0] / double($def_units)}] \
                 [expr {[tcl::mathfunc::max {*}[lmap row $rows {lindex $row 2}]] / double($def_units)}] \
                 [expr {([lindex $row_ys end] + $row_height) / double($def_units)}]]

  # ==============================================================================
  # (a) Abstract
  # ==============================================================================
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  if {[catch {read_lef $handoff/kindula_ddc.lef} message]} {
    verdict lef_read 0 "OpenROAD could not read $handoff/kindula_ddc.lef: $message"
    finish
  }
  set master [[ord::get_db] findMaster kindula_ddc]
  if {$master eq "NULL"} {
    verdict lef_read 0 "$handoff/kindula_ddc.lef defines no macro kindula_ddc"
    finish
  }
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  proc um {value} {
    upvar #0 dbu dbu
    return [expr {$value / double($dbu)}]
  }
  set width  [um [$master getWidth]]
  set height [um [$master getHeight]]
  verdict lef_outline [expr {abs($width - $die_width) < 0.001 && abs($height - $die_height) < 0.001}] \
    [format "SIZE %.3f x %.3f um, die %.3f x %.3f um" $width $height $die_width $die_height]

  # Ports and directions
  set lef_ports [dict create]
  set supplies {}
  set shapes [dict create]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} { lappend supplies [$mterm getName]; continue }
    dict set lef_ports [$mterm getName] [string tolower [$mterm getIoType]]
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        dict lappend shapes [$mterm getName] [list [[$box getTechLayer] getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
      }
    }
  }
  set difference [port_difference $rtl_ports $lef_ports]
  verdict lef_ports [expr {$difference eq ""}] \
    [expr {$difference eq "" ? "[dict size $lef_ports] signal pins with the RTL's directions, supplies [lsort $supplies]" : $difference}]

  # Edges, layer, order and place
  set on_edge {north {} south {} west {} east {} none {}}
  set wrong_layer {}
  set moved {}
  dict for {name boxes} $shapes {
    if {[llength $boxes] != 1} { dict lappend on_edge none $name; continue }
    lassign [lindex $boxes 0] layer lx ly ux uy
    if {$layer ne $plan_layer} { lappend wrong_layer "$name on $layer" }
    set centre [expr {($lx + $ux) / 2.0}]
    if {abs($uy - $height) < 0.0005}   { dict lappend on_edge north [list $centre $name]
    } elseif {abs($ly) < 0.0005}       { dict lappend on_edge south [list $centre $name]
    } elseif {abs($lx) < 0.0005}       { dict lappend on_edge west $name
    } elseif {abs($ux - $width) < 0.0005} { dict lappend on_edge east $name
    } else                             { dict lappend on_edge none $name }
    set placed [expr {[dict exists $def_pins $name] ? [dict get $def_pins $name] : {}}]
    if {[llength $placed] != 5 || [lindex $placed 0] ne $layer ||
        max(abs([lindex $placed 1] - $lx), abs([lindex $placed 2] - $ly), abs([lindex $placed 3] - $ux), abs([lindex $placed 4] - $uy)) > 0.0005} {
      lappend moved $name
    }
  }
  set north_order [lmap item [lsort -real -index 0 [dict get $on_edge north]] {lindex $item 1}]
  set south_order [lmap item [lsort -real -index 0 [dict get $on_edge south]] {lindex $item 1}]
  set first_wrong ""
  foreach edge {north south} {
    set plan [set plan_$edge]
    set have [set ${edge}_order]
    for {set index 0} {$index < max([llength $plan], [llength $have])} {incr index} {
      if {[lindex $plan $index] ne [lindex $have $index]} {
        set first_wrong "$edge pin [expr {$index + 1}] is [lindex $have $index], planned [lindex $plan $index]"
        break
      }
    }
    if {$first_wrong ne ""} break
  }
  set elsewhere [concat [dict get $on_edge west] [dict get $on_edge east] [dict get $on_edge none]]
  set pins_ok [expr {$first_wrong eq "" && ![llength $elsewhere] && ![llength $wrong_layer]}]
  verdict lef_pin_order $pins_ok [expr {$pins_ok ?
    "[llength $north_order] north and [llength $south_order] south, in the plan's order west to east, all on $plan_layer" :
    [string trim "$first_wrong [expr {[llength $elsewhere] ? "off the plan's edges: [lrange $elsewhere 0 4]" : ""}] [lrange $wrong_layer 0 4]"]}]
  verdict lef_pin_place [expr {![llength $moved]}] [expr {[llength $moved] ?
    "[llength $moved] pins not where the final layout has them: [lrange $moved 0 4]" :
    "every pin shape equals the final layout's"}]

  # Obstructions: each of M1 to M7 must be closed over the whole core.
  set covered {}
  set open {}
  foreach level {1 2 3 4 5 6 7} {
    set layer M$level
    set closed 0
    foreach box [$master getObstructions] {
      if {[[$box getTechLayer] getName] ne $layer} continue
      if {[um [$box xMin]] <= [lindex $core 0] + 0.0005 && [um [$box yMin]] <= [lindex $core 1] + 0.0005 &&
          [um [$box xMax]] >= [lindex $core 2] - 0.0005 && [um [$box yMax]] >= [lindex $core 3] - 0.0005} { set closed 1 }
    }
    if {$closed} { lappend covered $layer } else { lappend open $layer }
  }
  verdict lef_obstructions [expr {![llength $open]}] [expr {[llength $open] ?
    "core [format "%.3f %.3f %.3f %.3f" {*}$core] not closed on $open" :
    "M1 to M7 closed over the core [format "%.3f %.3f %.3f %.3f" {*}$core]"}]
}

# ==============================================================================
# (b) Liberty in OpenSTA and Yosys
# ==============================================================================
set models [concat {*}[lmap corner $corners {list $corner ${corner}_early}]]
foreach corner [expr {"liberty" in $groups ? $models : {}}] {
  set path $handoff/kindula_ddc_$corner.lib
  if {[catch {read_liberty $path} message] || [catch {get_lib_cells kindula_ddc_$corner/kindula_ddc} cell] || ![llength $cell]} {
    verdict liberty_sta_$corner 0 "OpenSTA could not read kindula_ddc from $path"
    continue
  }
  # The model lists the supplies as plain inputs. Without the abstract they
  # are taken from the final layout's supply nets.
  if {"abstract" ni $groups && ![llength $supplies]} {
    set channel [open $flow_build/6_final.def]
    while {[gets $channel line] >= 0} {
      if {[regexp {^\s*- (\S+) .*\+ USE (POWER|GROUND)} $line match name]} { lappend supplies $name }
      if {[string match "END SPECIALNETS*" $line]} break
    }
    close $channel
  }
  set sta_ports [dict create]
  foreach pin [get_lib_pins kindula_ddc_$corner/kindula_ddc/*] {
    set direction [get_property $pin direction]
    if {[$pin is_bus] || [get_full_name $pin] in $supplies} continue
    dict set sta_ports [get_full_name $pin] $direction
  }
  set supplies [lsort -unique $supplies]
  if {"abstract" ni $groups} { set lef_ports $rtl_ports }
  set difference [string trim "[port_difference $rtl_ports $sta_ports] [port_difference $lef_ports $sta_ports]"]
  verdict liberty_sta_$corner [expr {$difference eq ""}] \
    [expr {$difference eq "" ? "[dict size $sta_ports] pins, as in the RTL and the LEF" : $difference}]

  set script "read_liberty -lib $path; setattr -mod -unset blackbox =kindula_ddc; tee -q -o $scratch/liberty_ports_$corner.txt portlist kindula_ddc"
  if {[catch {exec yosys -q -p $script 2>@1} message]} {
    verdict liberty_yosys_$corner 0 "yosys could not read $path: [lindex [split $message \n] 0]"
    continue
  }
  set yosys_ports [portlist_bits [read_file $scratch/liberty_ports_$corner.txt]]
  set yosys_supplies [lsort [lmap name $supplies { expr {[dict exists $yosys_ports $name] ? $name : [continue]} }]]
  foreach name $supplies { dict unset yosys_ports $name }
  set difference [string trim "[port_difference $rtl_ports $yosys_ports] [port_difference $lef_ports $yosys_ports]"]
  verdict liberty_yosys_$corner [expr {$difference eq "" && $yosys_supplies eq [lsort $supplies]}] \
    [expr {$difference eq "" ? "[dict size $yosys_ports] pins, as in the RTL and the LEF, supplies $yosys_supplies" : $difference}]
}

# ==============================================================================
# (c) Boundary timing: the model pair against the flat netlist
# ==============================================================================
# Both sides read the boundary constraints: the clocks, case analysis and
# derates of the functional SDC, with a zero delay at every port on each
# clock. The flat side keeps the block's derates. The wrapper has the block's
# ports around one instance of the model, read as the late model for max and
# the early one for min analysis, and takes the derates that a top applies.
# Each port is compared at both ends of each transition range and at three
# loads, rise and fall apart.
set sdc_path [expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "constraints/func.sdc"}]

set declarations {}
set connections {}
foreach line [split [read_file $scratch/rtl_ports.txt] "\n"] {
  if {![regexp {^(input|output|inout) \[(\d+):(\d+)\] (\S+)$} [string trim $line] -> direction high low name]} continue
  lappend declarations [expr {$high == 0 && $low == 0 ? "  $direction $name;" : "  $direction \[$high:$low\] $name;"}]
  lappend connections ".$name\($name\)"
}
write_file $scratch/boundary_wrapper.v [join [list \
  "module boundary_wrapper ([join [lmap item $connections {regsub {^\.(\S+)\(.*$} $item {\1}}] {, }]);" \
  {*}$declarations \
  "  kindula_ddc u_block ([join $connections {, }]);" \
  "endmodule" ""] "\n"]

proc run_session {log args} {
  upvar #0 threads threads
  foreach {key value} $args { set ::env($key) $value }
  set failed [catch {exec sta -no_init -exit -threads $threads $::script_path > $log 2>@1}]
  foreach {key value} $args { unset ::env($key) }
  return [expr {!$failed}]
}

proc read_figures {path} {
  set figures [dict create]
  foreach line [split [string trim [read_file $path]] "\n"] {
    lassign $line condition name edge kind type value figure
    dict set figures [list $condition $name $edge $kind] [list $type $value $figure]
  }
  return $figures
}

# Where each kind of arc was written: {clock end, data end}, "any" for either
proc written {kind} {
  return [dict get {setup {low high} hold {high low} output_max {high any} output_min {low any}} $kind]
}

foreach corner [expr {"timing" in $groups ? $corners : {}}] {
  set ran 1
  foreach side {flat wrapper} {
    file delete $scratch/timing_${side}_$corner.txt
    if {![run_session $scratch/timing_${side}_$corner.log VIEWS_PART timing VIEWS_SIDE $side VIEWS_CORNER $corner VIEWS_SDC $sdc_path] ||
        ![file exists $scratch/timing_${side}_$corner.txt]} {
      verdict timing_$corner 0 "the $side session failed: [lindex [split [string trim [read_file $scratch/timing_${side}_$corner.log]] \n] end]"
      set ran 0
      break
    }
  }
  if {!$ran} continue
  set flat    [read_figures $scratch/timing_flat_$corner.txt]
  set wrapper [read_figures $scratch/timing_wrapper_$corner.txt]
  set annotation [regexp -inline {Found \d+ unannotated drivers} [read_file $scratch/timing_flat_$corner.log]]

  # Optimism is how much better the model makes a top's figure than flat
  # timing: more slack, or a later or earlier output change.
  set compared 0
  set optimistic {}
  set pessimistic {}
  set one_side {}
  set unconstrained 0
  set worst [dict create]
  dict for {key record} $flat {
    lassign $key condition name edge kind
    lassign $record type value figure
    if {$kind ni $kinds} continue
    set other [expr {[dict exists $wrapper $key] ? [dict get $wrapper $key] : {missing}}]
    if {$type eq "none" || [lindex $other 0] ne "check"} {
      if {$type eq "none" && [lindex $other 0] eq "none"} { incr unconstrained; continue }
      lappend one_side "$name $edge $kind flat $type wrapper [lindex $other 0]"
      continue
    }
    set model [lindex $other 1]
    set optimism [switch $kind {
      setup - hold { expr {$model - $value} }
      output_max   { expr {$value - $model} }
      output_min   { expr {$model - $value} }
    }]
    lassign $condition clock_end data_end load
    lassign [written $kind] written_clock written_data
    set at_written [expr {$clock_end eq $written_clock && ($written_data eq "any" || $data_end eq $written_data)}]
    set allowed [expr {max($tolerance_ps, $tolerance_pct / 100.0 * abs($figure))}]
    incr compared
    if {$optimism > $optimism_ps} { lappend optimistic [list $optimism $key] }
    if {$at_written && -$optimism > $allowed} { lappend pessimistic [list [expr {-$optimism}] $key $allowed] }
    if {![dict exists $worst $kind optimism] || $optimism > [lindex [dict get $worst $kind optimism] 0]} {
      dict set worst $kind optimism [list $optimism $key]
    }
    if {$at_written && (![dict exists $worst $kind pessimism] || -$optimism > [lindex [dict get $worst $kind pessimism] 0])} {
      dict set worst $kind pessimism [list [expr {-$optimism}] $key $allowed]
    }
  }
  foreach key [dict keys $wrapper] {
    if {[lindex $key 3] in $kinds && ![dict exists $flat $key] && [lindex [dict get $wrapper $key] 0] ne "none"} { lappend one_side "$key wrapper only" }
  }
  proc describe {key} {
    lassign $key condition name edge kind
    lassign $condition clock_end data_end load
    return "$name $edge (clock $clock_end, data $data_end, $load fF)"
  }
  foreach kind {setup hold output_max output_min} {
    if {![dict exists $worst $kind]} continue
    lassign [dict get $worst $kind optimism] figure key
    set line [format "info timing_%s %-10s most optimistic %+7.2f ps at %s" $corner $kind $figure [describe $key]]
    if {[dict exists $worst $kind pessimism]} {
      lassign [dict get $worst $kind pessimism] figure key allowed
      append line [format ", most pessimistic where written %+7.2f ps (allowed %.2f) at %s" $figure $allowed [describe $key]]
    }
    puts $line
  }
  puts "info timing_$corner flat SPEF: [expr {[llength $annotation] ? [lindex $annotation 0] : "annotation report not found"}]"
  if {$unconstrained} { puts "info timing_$corner no path on either side: $unconstrained figures" }
  foreach {list label} [list $optimistic "optimistic beyond $optimism_ps ps" $pessimistic "pessimistic beyond the tolerance"] {
    foreach entry [lrange [lsort -real -decreasing -index 0 $list] 0 4] {
      puts [format "info timing_%s %s: %+.2f ps at %s %s" $corner $label [lindex $entry 0] [lindex $entry 1 3] [describe [lindex $entry 1]]]
    }
  }
  set ok [expr {$compared > 0 && ![llength $optimistic] && ![llength $pessimistic] && ![llength $one_side]}]
  set detail "$compared figures compared, [llength $optimistic] optimistic, [llength $pessimistic] too pessimistic"
  if {[llength $one_side]} { append detail ", [llength $one_side] on one side only: [lrange $one_side 0 2]" }
  verdict timing_$corner $ok $detail
}

# ==============================================================================
# (d) Constraints on the final netlist
# ==============================================================================
foreach mode [expr {"sdc" in $groups ? {func shift} : {}}] {
  set log $scratch/sdc_$mode.log
  set ran [run_session $log VIEWS_PART sdc VIEWS_MODE $mode]
  set text [read_file $log]
  set unmatched [regexp -all -inline -line {^.*not found.*$} $text]
  set findings  [regexp -all -inline -line {^check_setup: .*$} $text]
  set done [regexp -line {^check_setup done: (.*)$} $text -> count]
  if {$done} { puts "info sdc_$mode $count" }
  foreach line [lrange [concat $unmatched $findings] 0 9] { puts "info sdc_$mode finding: [regsub {^check_setup: } $line {}]" }
  set ok [expr {$ran && $done && ![llength $unmatched] && ![llength $findings]}]
  verdict sdc_$mode $ok [expr {$ok ? "$handoff/kindula_ddc_$mode.sdc matches every object, check_setup clean apart from the excluded" :
    !$ran || !$done ? "the session failed: [lindex [split [string trim $text] \n] end]" :
    "[llength $unmatched] unmatched, [llength $findings] check_setup lines ($count): [lindex [concat $unmatched $findings] 0]"}]
}

finish
