# ==============================================================================
# views.tcl : abstract, timing model and constraints for integration
# ==============================================================================

source $::env(PROJECT_ROOT)/flow/corner.tcl
set view    $::env(VIEW)
set handoff $::env(HANDOFF)
file mkdir $handoff

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $handoff/kindula_ddc.lef

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
} elseif {$view eq "sdc"} {
  read_mode func
  write_sdc -no_timestamp $handoff/kindula_ddc.sdc

# ------------------------------------------------------------------------------
# Timing model
# ------------------------------------------------------------------------------
# The model is written from the functional SDC without its driving cells,
# since write_timing_model would count the clock port's driver into every
# arc, and the top supplies its own.
} elseif {$view eq "lib"} {
  set channel [open $::env(PROJECT_ROOT)/constraints/func.sdc]
  set text [read $channel]
  close $channel
  set lines [lmap line [split $text "\n"] {
    expr {[string match "set_driving_cell *" [string trim $line]] ? "" : $line}
  }]
  set ::env(MODE_SDC) $flow_build/views_$corner.sdc
  set channel [open $::env(MODE_SDC) w]
  puts $channel [join $lines "\n"]
  close $channel
  read_mode func
  write_timing_model -library_name kindula_ddc_$corner_tag -cell_name kindula_ddc \
    $handoff/kindula_ddc_$corner_tag.lib
} else {
  error "views: unknown view $view"
}
