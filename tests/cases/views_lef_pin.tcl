# ==============================================================================
# views_lef_pin.tcl : moves one pin of the hand-off LEF
# ==============================================================================

# s_capt0_tdata[5] is moved 3.2 um east along the north edge, past three of
# its neighbours. Run with tclsh from the project's root.
set path  build/handoff/kindula_ddc.lef
set pin   {s_capt0_tdata[5]}
set shift 3.2

set channel [open $path]
set lines [split [read $channel] "\n"]
close $channel

set inside 0
set moved 0
set result {}
foreach line $lines {
  if {[string trim $line] eq "PIN $pin"} { set inside 1 }
  if {$inside && [regexp {^(\s+RECT\s+)(\S+) (\S+) (\S+) (\S+)( ;.*)$} $line -> head lx ly ux uy tail]} {
    set line [format "%s%.3f %s %.3f %s%s" $head [expr {$lx + $shift}] $ly [expr {$ux + $shift}] $uy $tail]
    incr moved
  }
  if {[string trim $line] eq "END $pin"} { set inside 0 }
  lappend result $line
}
if {$moved != 1} { error "views_lef_pin: found $moved shapes of $pin in $path" }

set channel [open $path w]
puts -nonewline $channel [join $result "\n"]
close $channel
puts "views_lef_pin: $pin moved $shift um east in $path"
