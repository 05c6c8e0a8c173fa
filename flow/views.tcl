# ==============================================================================
# views.tcl : abstract and constraints for integration
# ==============================================================================

source $::env(PROJECT_ROOT)/flow/corner.tcl
set_thread_count $::env(VIEW_THREADS)
set view    $::env(VIEW)
set handoff $::env(HANDOFF)
file mkdir $handoff

# The LEF names its maker on the first line, and nothing that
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

} else {
  error "views: unknown view $view"
}
