# ==============================================================================
# report.tcl : timing, area and Vt figures of a placed stage
# ==============================================================================

set report_file $flow_build/reports/$report_stage.rpt
file mkdir $flow_build/reports

# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------
proc group_slack {group min_max corner} {
  set ends [find_timing_paths -path_group $group -path_delay $min_max -corner $corner -group_path_count 1]
  if {![llength $ends]} { return "none" }
  return [format %.1f [sta::time_sta_ui [[lindex $ends 0] slack]]]
}

set block      [ord::get_db_block]
set cells      0
set slvt       0
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / 1e6}]
  if {[$master isBlock]} { set macro_area [expr {$macro_area + $area}]; continue }
  if {[string match TAPCELL* [$master getName]]} continue
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / 1e6}]

set figures [dict create \
  stage           $report_stage \
  cells           $cells \
  cell_area_um2   [format %.1f $cell_area] \
  utilization_pct [format %.1f [expr {100 * ($cell_area + $macro_area) / $core_area}]] \
  slvt_pct        [format %.1f [expr {100.0 * $slvt / $cells}]] \
  wns_ps          [format %.1f [worst_slack -max -corner slow]] \
  tns_ps          [format %.1f [total_negative_slack -max -corner slow]] \
  hold_ps         [format %.1f [worst_slack -min -corner fast]] \
  loop_beam0_ss   [group_slack loop_beam0 max slow] \
  loop_beam1_ss   [group_slack loop_beam1 max slow] \
  loop_beam0_ff   [group_slack loop_beam0 max fast] \
  loop_beam1_ff   [group_slack loop_beam1 max fast] \
  loop_beam0_hold [group_slack loop_beam0 min fast] \
  loop_beam1_hold [group_slack loop_beam1 min fast]]

set summary {}
dict for {key value} $figures { lappend summary "$key=$value" }
puts "figures: [join $summary { }]"

# ------------------------------------------------------------------------------
# Paths
# ------------------------------------------------------------------------------
set channel [open $report_file w]
puts $channel "figures: [join $summary { }]"
close $channel
report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $report_file
foreach group {loop_beam0 loop_beam1} {
  foreach corner {slow fast} {
    report_checks -path_group $group -path_delay max -corner $corner -digits 1 >> $report_file
  }
}
report_checks -path_delay min -corner fast -digits 1 >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file
