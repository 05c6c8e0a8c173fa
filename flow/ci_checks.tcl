# ==============================================================================
# ci_checks.tcl : constraints and supplies of the placed design
# ==============================================================================

set stage_input $::env(CHECK_STAGE)
source $::env(PROJECT_ROOT)/flow/load.tcl
read_sdc $::env(CHECK_SDC)
set_flow_rc
estimate_parasitics -placement

set failures 0

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
if {![check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks]} {
  puts "ci: the constraints leave endpoints or registers untimed"
  incr failures
}

# check_setup passes an output whose delay has been removed, so every output
# that some path reaches must have a constrained one. Constant outputs have
# no path at all.
foreach port [all_outputs] {
  if {[llength [find_timing_paths -to $port -path_delay max]]} continue
  if {![llength [find_timing_paths -to $port -path_delay max -unconstrained]]} continue
  puts "ci: output [get_full_name $port] is unconstrained"
  incr failures
}

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      puts "ci: [$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
      incr failures
    }
  }
}
# Before detailed placement cells stand off the rows, so the grid is checked
# for its own continuity to the M9 pins, and the cells by their supply pins.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    puts "ci: $net grid: $message"
    incr failures
  }
}

if {$failures} { error "ci: $failures failures" }
puts "ci: constraints and supplies pass"
