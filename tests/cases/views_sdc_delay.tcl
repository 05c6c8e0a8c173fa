# ==============================================================================
# views_sdc_delay.tcl : drops one output delay from the shift view SDC
# ==============================================================================

# Both output delays of scan_out[2] are removed, which leaves a clocked
# endpoint unconstrained in shift. The check must not count it among the
# registers behind held clock gates. Run with tclsh from the project's root.
set path build/handoff/kindula_ddc_shift.sdc
set port {scan_out[2]}

set channel [open $path]
set lines [split [read $channel] "\n"]
close $channel

set target "\[get_ports \{$port\}\]"
set result [lmap line $lines {
  expr {[string match "set_output_delay *" $line] && [string first $target $line] >= 0 ? [continue] : $line}
}]
set removed [expr {[llength $lines] - [llength $result]}]
if {$removed != 2} { error "views_sdc_delay: removed $removed output delays of $port from $path" }

set channel [open $path w]
puts -nonewline $channel [join $result "\n"]
close $channel
puts "views_sdc_delay: output delays of $port removed from $path"
