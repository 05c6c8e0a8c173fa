# ==============================================================================
# views.tcl : abstract, timing model and constraints for integration
# ==============================================================================

source $::env(PROJECT_ROOT)/flow/corner.tcl
set_thread_count $::env(VIEW_THREADS)
set view    $::env(VIEW)
set handoff $::env(HANDOFF)
file mkdir $handoff

# The LEF and the Liberty name their maker on the first line, and nothing that
# changes from run to run, so that a clean rebuild gives the same file.
proc prepend_line {path line} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  set channel [open $path w]
  puts $channel $line
  puts -nonewline $channel $text
  close $channel
}

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------
if {$view eq "lef"} {
  set lef $handoff/kindula_ddc.lef
  write_abstract_lef -bloat_occupied_layers $lef
  prepend_line $lef "# written by make handoff (flow/views.tcl)"

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
# Each mode is written after the tree, so that every port delay carries the
# reference pin that the mode's SDC chose on this layout.
} elseif {$view eq "sdc"} {
  set mode $::env(MODE)
  read_mode $mode
  write_sdc -no_timestamp $handoff/kindula_ddc_$mode.sdc

# ------------------------------------------------------------------------------
# Timing model
# ------------------------------------------------------------------------------
# The model is written from the functional SDC without its driving cells,
# since write_timing_model would count the clock port's driver into every
# arc, and the top supplies its own. Its port loads are left out as well.
# write_timing_model keeps an output's load in the base arrival of the
# table, yet indexes the table by the load without it, so the top's load
# would count twice. A set_load given after read_mode changed no arrival
# in OpenROAD, hence the filter. Each arc holds one input slew, taken as
# the views check's 10 ps at every input.
} elseif {$view eq "lib"} {
  set channel [open [mode_sdc func]]
  set text [read $channel]
  close $channel
  set lines [lmap line [split $text "\n"] {
    expr {[regexp {^(set_driving_cell|set_load)\s} [string trim $line]] ? "" : $line}
  }]
  lappend lines "set_input_transition 10.0 \[all_inputs\]"
  set channel [file tempfile ::env(MODE_SDC) views_func.sdc]
  puts $channel [join $lines "\n"]
  close $channel
  read_mode func
  file delete $::env(MODE_SDC)

  set lib $handoff/kindula_ddc_$corner_tag.lib
  write_timing_model -library_name kindula_ddc_$corner_tag -cell_name kindula_ddc $lib
  prepend_line $lib "/* written by make handoff (flow/views.tcl) */"
} else {
  error "views: unknown view $view"
}
