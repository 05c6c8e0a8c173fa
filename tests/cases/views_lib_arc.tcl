# ==============================================================================
# views_lib_arc.tcl : shifts one arc of the FF hand-off Liberty
# ==============================================================================

# The clock-to-output arc of m_defect_tvalid is made 20 ps later, well past
# the boundary timing tolerance. Run with tclsh from the project's root.
set path  build/handoff/kindula_ddc_FF.lib
set pin   m_defect_tvalid
set shift 20.0

set channel [open $path]
set lines [split [read $channel] "\n"]
close $channel

set inside 0
set table ""
set shifted 0
set result {}
foreach line $lines {
  if {[string trim $line] eq "pin(\"$pin\") \{"} { set inside 1 }
  if {$inside && [regexp {^\s+(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table]} {}
  if {$inside && $table in {cell_rise cell_fall} && [regexp {^(\s+values\(")([^"]*)("\);.*)$} $line -> head values tail]} {
    set values [lmap value [split $values ","] {format %.5f [expr {[string trim $value] + $shift}]}]
    set line "$head[join $values ,]$tail"
    incr shifted
    set table ""
  }
  if {$inside && [string trim $line] eq "\}" && [regexp {^    \}} $line]} { set inside 0 }
  lappend result $line
}
if {$shifted != 2} { error "views_lib_arc: shifted $shifted delay tables of $pin in $path" }

set channel [open $path w]
puts -nonewline $channel [join $result "\n"]
close $channel
puts "views_lib_arc: rise and fall delay of $pin shifted by $shift ps in $path"
