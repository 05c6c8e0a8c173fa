# ==============================================================================
# loop_report.tcl : offset loop path groups at one corner
# ==============================================================================

source $::env(PROJECT_ROOT)/flow/corner.tcl
read_mode func

# ------------------------------------------------------------------------------
# Slack of each group
# ------------------------------------------------------------------------------
# Both groups must show positive setup and hold slack at SS and at FF.
proc group_slack {group min_max} {
  set paths [find_timing_paths -path_group $group -path_delay $min_max -group_path_count 1]
  if {![llength $paths]} { error "loop_report: path group $group has no $min_max path" }
  return [sta::time_sta_ui [[lindex $paths 0] slack]]
}

set report_file $flow_build/reports/loop_$corner.rpt
file delete $report_file
set failures {}
foreach group {loop_beam0 loop_beam1} {
  foreach {check min_max} {setup max hold min} {
    set slack [group_slack $group $min_max]
    puts [format "loop_report: %s %s %s slack=%.1f ps" $group $corner $check $slack]
    if {$slack <= 0} { lappend failures "$group $check [format %.1f $slack]" }
  }
  report_checks -path_group $group -path_delay max -fields {slew cap fanout} -digits 1 >> $report_file
  report_checks -path_group $group -path_delay min -digits 1 >> $report_file
}

if {[llength $failures]} {
  error "loop_report: [join $failures {, }] ps at $corner"
}
