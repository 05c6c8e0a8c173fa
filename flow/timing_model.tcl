# ==============================================================================
# timing_model.tcl : late and early timing models of one corner
# ==============================================================================

set project_root [file normalize [file dirname [info script]]/..]
source $project_root/flow/boundary.tcl

set corner  $::env(MODEL_CORNER)
set handoff $::env(HANDOFF)
set derated [expr {![info exists ::env(MODEL_CHECK_DERATES)] || $::env(MODEL_CHECK_DERATES)}]

boundary::read_libraries $corner
read_verilog $handoff/kindula_ddc.v
link_design kindula_ddc
read_spef $handoff/kindula_ddc_$corner.spef
boundary::read_sdc $::env(MODEL_SDC)

set clock_ports [boundary::clock_ports]
set late_factor  [dict get $boundary::top_derate late]
set early_factor [dict get $boundary::top_derate early]


proc ps {seconds} { return [sta::time_sta_ui $seconds] }

# A path's points count from its launch edge, which for a hold check can lie
# a cycle after that of setup.
proc path_delay {end} {
  set points [get_property $end points]
  return [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
}

# ==============================================================================
# Input checks
# ==============================================================================
# Each check arc holds D - L + s for setup and L + h - D for hold, with the
# block's derates in D and L, at the end of the transition ranges where it is
# largest: setup with fast clocks and slow data, hold the other way round.
# Check arcs written without the block's derates serve only as a fault case
# of the views check.
# Every input delay is zero, so D is the path's delay from the port.
# {port {clock capture_edge kind data_edge} value}
set checks [dict create]
set data_inputs [lmap port [all_inputs] { expr {[get_full_name $port] in $clock_ports ? [continue] : $port} }]

if {!$derated} { unset_timing_derate }
foreach {kind clock_end data_end delay} {setup low high max hold high low min} {
  boundary::set_slews $clock_end $data_end
  foreach port $data_inputs {
    set name [get_full_name $port]
    foreach data_edge {rise fall} {
      set ends [find_timing_paths -${data_edge}_from $port -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1]
      foreach end $ends {
        if {[$end is_output_delay]} { error "timing_model: $name reaches output [get_full_name [$end pin]], and the model has no input-to-output arc" }
        if {[$end is_latch_check] || ![$end is_check] && ![$end is_gated_clock]} {
          error "timing_model: $name ends at [get_full_name [$end pin]] in a path the model cannot express"
        }
        set role [$end check_role]
        set check [dict get {setup setup hold hold recovery recovery removal removal "clock gating setup" setup "clock gating hold" hold} $role]
        set edge [$end target_clk_edge]
        set clock [get_name [$edge clock]]
        set arrival [path_delay $end]
        set latency [ps [$end target_clk_delay]]
        set margin  [ps [$end margin]]
        set value [expr {$kind eq "setup" ? $arrival - $latency + $margin : $latency + $margin - $arrival}]
        set capture [expr {[$edge transition] in {^ rise} ? "rise" : "fall"}]
        set key [list $name $clock $capture $check $data_edge]
        if {![dict exists $checks $key] || $value > [dict get $checks $key]} { dict set checks $key $value }
      }
    }
  }
}

if {!$derated} { boundary::read_derates $::env(MODEL_SDC) }

# ==============================================================================
# Clock to output
# ==============================================================================
# The late model keeps the latest arrival with slow clocks, the early model
# the earliest with fast clocks, at each load. A top derates these arcs as its
# own cells, so each is divided by that derate. The transitions at the pins
# do not depend on the derates.
# {model {port clock launch_edge data_edge} {delays slews}}
set outputs [dict create]
set clocks [all_clocks]


# OpenSTA keeps the port load that it saw when the SPEF was read, so the SPEF
# is read again after each new load.
foreach load $boundary::table_loads {
  set_load $load [all_outputs]
  read_spef $handoff/kindula_ddc_$corner.spef
  foreach {model clock_end delay factor} [list late high max $late_factor early low min $early_factor] {
    boundary::set_slews $clock_end low
    foreach port [all_outputs] {
      set name [get_full_name $port]
      set port_pin [sta::get_port_pin $port]
      foreach data_edge {rise fall} {
        foreach clock $clocks {
          foreach launch_edge {rise fall} {
            set ends [find_timing_paths -${launch_edge}_from $clock -${data_edge}_to $port -path_delay $delay \
                        -group_path_count 1 -endpoint_path_count 1]
            if {![llength $ends]} continue
            set end [lindex $ends 0]
            set start [get_property $end startpoint]
            if {[llength [get_ports -quiet [get_full_name $start]]]} {
              error "timing_model: $name is reached from input [get_full_name $start], and the model has no input-to-output arc"
            }
            set arrival [expr {[get_property [lindex [get_property $end points] end] arrival] / $factor}]
            set slew [get_property $port_pin slew_${delay}_$data_edge]
            dict lappend outputs [list $model $name [get_name $clock] $launch_edge $data_edge] [list $arrival $slew]
          }
        }
      }
    }
  }
}

# ==============================================================================
# Clock latency
# ==============================================================================
# The clock tree paths hold the shortest and the longest latency to a
# register or memory clock pin, without derates, for a top's tree to balance
# against. They take no part in timing.
set latencies [dict create]
foreach {bound clock_end delay factor} [list min low min $early_factor max high max $late_factor] {
  boundary::set_slews $clock_end low
  foreach clock $clocks {
    set waveform [$clock waveform]
    set name [get_full_name [lindex [get_property $clock sources] 0]]
    foreach edge {rise fall} {
      set times {}
      foreach pin [all_registers -clock_pins -clock $clock] {
        set arrival [get_property $pin arrival_${delay}_$edge]
        if {$arrival eq "INF" || $arrival eq "-INF"} continue
        lappend times [expr {($arrival - [ps [lindex $waveform [expr {$edge eq "fall"}]]]) / $factor}]
      }
      if {![llength $times]} { error "timing_model: no register clock pin of [get_name $clock] has a $edge arrival" }
      dict set latencies $name $bound $edge [tcl::mathfunc::$bound {*}$times]
    }
  }
}

# ==============================================================================
# Pins
# ==============================================================================
# Input capacitance is the port net's, wire included, as report_net gives it.
proc net_capacitance {name} {
  sta::redirect_string_begin
  report_net -digits 4 $name
  set text [sta::redirect_string_end]
  if {![regexp {Total capacitance: ([0-9.e+]+)(?:-([0-9.e+]+))?} $text -> low high]} {
    error "timing_model: no total capacitance in report_net of $name"
  }
  return [expr {$high eq "" ? $low : $high}]
}

# The cell's area is the abstract's.
set channel [open $handoff/kindula_ddc.lef]
set lef [read $channel]
close $channel
if {![regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $lef -> width height]} { error "timing_model: no SIZE in $handoff/kindula_ddc.lef" }
set area [expr {$width * $height}]

set ports {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  set bus ""
  set bit ""
  regexp {^(.*)\[(\d+)\]$} $name -> bus bit
  lappend ports [list $name [get_property $port direction] $bus $bit]
}

# ==============================================================================
# Liberty
# ==============================================================================
proc number {value} { return [format %.5f $value] }
proc join_numbers {values} { return [join [lmap value $values {number $value}] ", "] }

proc write_scalar {channel pad group value} {
  puts $channel "$pad    $group\(scalar\) \{"
  puts $channel "$pad      values(\"[number $value]\");"
  puts $channel "$pad    \}"
}

proc write_pin {channel model record indent} {
  upvar #0 checks checks outputs outputs latencies latencies clock_ports clock_ports
  lassign $record name direction
  set pad [string repeat " " $indent]
  puts $channel "${pad}pin(\"$name\") \{"
  puts $channel "$pad  direction : $direction;"
  if {$direction eq "input"} {
    puts $channel "$pad  capacitance : [format %.4f [net_capacitance $name]];"
    puts $channel "$pad  max_transition : [number [lindex [boundary::slew_range $name $clock_ports] 1]];"
  }

  # Clock latency
  if {$name in $clock_ports} {
    puts $channel "$pad  clock : true;"
    foreach bound {min max} {
      puts $channel "$pad  timing() \{"
      puts $channel "$pad    timing_sense : positive_unate;"
      puts $channel "$pad    timing_type : ${bound}_clock_tree_path;"
      foreach edge {rise fall} {
        write_scalar $channel $pad cell_$edge [dict get $latencies $name $bound $edge]
      }
      puts $channel "$pad  \}"
    }
  }

  # Checks
  set arcs [dict create]
  dict for {key value} $checks {
    lassign $key port clock capture check data_edge
    if {$port eq $name} { dict set arcs [list $clock $capture $check] $data_edge $value }
  }
  foreach arc [lsort [dict keys $arcs]] {
    lassign $arc clock capture check
    set clock_pin [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
    puts $channel "$pad  timing() \{"
    puts $channel "$pad    related_pin : \"$clock_pin\";"
    puts $channel "$pad    timing_type : ${check}_[expr {$capture eq "rise" ? "rising" : "falling"}];"
    foreach data_edge {rise fall} {
      if {![dict exists $arcs $arc $data_edge]} continue
      write_scalar $channel $pad ${data_edge}_constraint [dict get $arcs $arc $data_edge]
    }
    puts $channel "$pad  \}"
  }

  # Clock to output
  set arcs [dict create]
  dict for {key tables} $outputs {
    lassign $key arc_model port clock launch data_edge
    if {$arc_model eq $model && $port eq $name} { dict set arcs [list $clock $launch] $data_edge $tables }
  }
  foreach arc [lsort [dict keys $arcs]] {
    lassign $arc clock launch
    set clock_pin [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
    puts $channel "$pad  timing() \{"
    puts $channel "$pad    related_pin : \"$clock_pin\";"
    puts $channel "$pad    timing_type : [expr {$launch eq "rise" ? "rising_edge" : "falling_edge"}];"
    foreach data_edge {rise fall} {
      if {![dict exists $arcs $arc $data_edge]} continue
      set table [dict get $arcs $arc $data_edge]
      foreach {group column} [list cell_$data_edge 0 ${data_edge}_transition 1] {
        puts $channel "$pad    $group\(loads\) \{"
        puts $channel "$pad      index_1(\"[join_numbers $boundary::table_loads]\");"
        puts $channel "$pad      values(\"[join_numbers [lmap entry $table {lindex $entry $column}]]\");"
        puts $channel "$pad    \}"
      }
    }
    puts $channel "$pad  \}"
  }
  puts $channel "$pad\}"
}

proc write_model {path library model} {
  upvar #0 ports ports corner corner area area
  set channel [open $path w]
  puts $channel "/* written by make handoff (flow/timing_model.tcl), $model model for [expr {$model eq "late" ? "max" : "min"}] analysis */"
  puts $channel "library ($library) \{"
  puts $channel "  delay_model : table_lookup;"
  puts $channel "  time_unit : \"1ps\";"
  puts $channel "  voltage_unit : \"1V\";"
  puts $channel "  current_unit : \"1mA\";"
  puts $channel "  pulling_resistance_unit : \"1kohm\";"
  puts $channel "  leakage_power_unit : \"1pW\";"
  puts $channel "  capacitive_load_unit (1, fF);"
  foreach {key value} {input_threshold_pct_rise 50 input_threshold_pct_fall 50 output_threshold_pct_rise 50
                       output_threshold_pct_fall 50 slew_lower_threshold_pct_rise 10 slew_lower_threshold_pct_fall 10
                       slew_upper_threshold_pct_rise 90 slew_upper_threshold_pct_fall 90 slew_derate_from_library 1.0} {
    puts $channel "  $key : $value;"
  }
  lassign [dict get {SS {1.0 100.0 0.63} FF {1.0 0.0 0.77}} $corner] process temperature voltage
  puts $channel "  nom_process : $process;"
  puts $channel "  nom_temperature : $temperature;"
  puts $channel "  nom_voltage : $voltage;"
  puts $channel "  lu_table_template(loads) \{"
  puts $channel "    variable_1 : total_output_net_capacitance;"
  puts $channel "    index_1(\"[join_numbers $boundary::table_loads]\");"
  puts $channel "  \}"

  # Buses
  set buses [dict create]
  foreach record $ports {
    lassign $record name direction bus bit
    if {$bus ne ""} { dict lappend buses $bus $bit }
  }
  foreach bus [lsort [dict keys $buses]] {
    set bits [dict get $buses $bus]
    set high [tcl::mathfunc::max {*}$bits]
    set low  [tcl::mathfunc::min {*}$bits]
    puts $channel "  type ($bus) \{"
    puts $channel "    base_type : array;"
    puts $channel "    data_type : bit;"
    puts $channel "    bit_width : [expr {$high - $low + 1}];"
    puts $channel "    bit_from : $high;"
    puts $channel "    bit_to : $low;"
    puts $channel "  \}"
  }

  puts $channel "  cell (kindula_ddc) \{"
  puts $channel "    area : [format %.3f $area];"
  puts $channel "    is_macro_cell : true;"
  puts $channel "    dont_use : true;"
  puts $channel "    dont_touch : true;"
  foreach supply {VDD VSS} {
    puts $channel "    pin($supply) \{"
    puts $channel "      direction : input;"
    puts $channel "      capacitance : 0.0;"
    puts $channel "    \}"
  }
  foreach record [lsort -index 0 [lmap record $ports { expr {[lindex $record 2] eq "" ? $record : [continue]} }]] {
    write_pin $channel $model $record 4
  }
  foreach bus [lsort [dict keys $buses]] {
    set members [lsort -integer -decreasing -index 3 [lmap record $ports { expr {[lindex $record 2] eq $bus ? $record : [continue]} }]]
    puts $channel "    bus($bus) \{"
    puts $channel "      bus_type : $bus;"
    puts $channel "      direction : [lindex $members 0 1];"
    foreach record $members { write_pin $channel $model $record 6 }
    puts $channel "    \}"
  }
  puts $channel "  \}"
  puts $channel "\}"
  close $channel
}

write_model $handoff/kindula_ddc_$corner.lib kindula_ddc_$corner late
write_model $handoff/kindula_ddc_${corner}_early.lib kindula_ddc_${corner}_early early
puts "timing_model: [dict size $checks] check figures, [dict size $outputs] output tables, written to $handoff"
