# ==============================================================================
# clock_report.tcl : skew, insertion delay and slew of the clock trees
# ==============================================================================

source $::env(PROJECT_ROOT)/flow/corner.tcl
set mode $::env(MODE)
read_mode $mode

# ------------------------------------------------------------------------------
# Clock network
# ------------------------------------------------------------------------------
# Walks each clock from its port through buffers, inverters and clock gates,
# and returns the tree's pins and its sinks (flop and macro clock pins).
# Dummy loads of the tree builder are on the tree but are no sinks.
set block [ord::get_db_block]
set registers [dict create]
foreach pin [all_registers -clock_pins] { dict set registers $pin 1 }

proc clock_network {port} {
  set pins  {}
  set sinks {}
  set nets  [list [[$::block findBTerm $port] getNet]]
  while {[llength $nets]} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      set name   "[$inst getName]/[[$iterm getMTerm] getName]"
      lappend pins $name
      if {[regexp {^(BUF|INV|HB)} $master]} {
        set output [$inst findITerm Y]
      } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        set output [$inst findITerm GCLK]
      } else {
        if {[dict exists $::registers [get_pins $name]] || [[$inst getMaster] isBlock]} { lappend sinks $name }
        continue
      }
      lappend pins "[$inst getName]/[[$output getMTerm] getName]"
      if {[$output getNet] ne "NULL"} { lappend nets [$output getNet] }
    }
  }
  return [list $pins $sinks]
}

# The clock-path slew limit, where the mode's SDC sets one.
proc clock_slew_limit {mode} {
  set channel [open [mode_sdc $mode]]
  set text [read $channel]
  close $channel
  set limit ""
  foreach line [split $text "\n"] {
    if {[regexp {^\s*set_max_transition\s+([0-9.]+)\s.*-clock_path} $line -> value]} { set limit $value }
  }
  return $limit
}

# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------
set limit [clock_slew_limit $mode]
set failures 0
set report [open $flow_build/reports/clock_${mode}_${corner}.rpt w]
puts $report [format "%-30s %9s %9s %9s %9s %9s" sink late early mean skew slew]

foreach port {clk ring_clk} {
  lassign [clock_network $port] pins sinks
  # OpenSTA passes no edge through a clock gate whose SE is held at 1, so in
  # shift the gated registers have no arrival here. They are counted apart.
  set latencies {}
  set untimed 0
  foreach sink $sinks {
    set pin   [get_pins $sink]
    set late  [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early] ||
        abs($late) > 1e9 || abs($early) > 1e9} {
      incr untimed
      continue
    }
    lappend latencies [list $sink $late $early [expr {($late + $early) / 2.0}]]
  }
  set means [lsort -real -index 3 $latencies]
  set lows  [lmap item $means {lindex $item 3}]
  set mean  [expr {[tcl::mathop::+ {*}$lows] / [llength $lows]}]
  set first [lindex $means 0]
  set last  [lindex $means end]
  set skew  [expr {[lindex $last 3] - [lindex $first 3]}]

  set worst_slew 0.0
  set worst_pin  ""
  set sink_slew  0.0
  set over 0
  set is_sink [dict create]
  foreach sink $sinks { dict set is_sink $sink 1 }
  foreach name $pins {
    set pin  [get_pins $name]
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin  $name
    }
    if {[dict exists $is_sink $name]} { set sink_slew [expr {max($sink_slew, $slew)}] }
    if {$limit ne "" && $slew > $limit} {
      puts $report [format "over  %-40s %7.1f ps, limit %s ps" $name $slew $limit]
      incr over
    }
  }
  incr failures $over

  foreach item $means {
    lassign $item sink late early middle
    puts $report [format "%-30s %9.1f %9.1f %9.1f %9.1f" $sink $late $early $middle [expr {$middle - $mean}]]
  }
  puts [format "clock_report: %s %s %s sinks=%d pins=%d insertion_min=%.1f insertion_max=%.1f insertion_mean=%.1f skew=%.1f untimed=%d sink_slew=%.1f worst_slew=%.1f at %s limit=%s over=%d" \
    $mode $corner $port [llength $sinks] [llength $pins] [lindex $first 3] [lindex $last 3] $mean $skew \
    $untimed $sink_slew $worst_slew $worst_pin [expr {$limit eq "" ? "none" : $limit}] $over]
  puts [format "clock_report: %s earliest %s, latest %s" $port [lindex $first 0] [lindex $last 0]]
}
close $report

report_clock_skew -setup
report_clock_skew -hold

if {$failures} {
  error "clock_report: $failures clock pins over the clock-path slew limit in $mode at $corner"
}
