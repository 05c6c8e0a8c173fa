# ==============================================================================
# macros.tcl : SRAMs along the south edge, west to east
# ==============================================================================

set stage_input 2_2_pins.odb
source $::env(PROJECT_ROOT)/flow/load.tcl

set block [ord::get_db_block]
set core  [$block getCoreArea]
set dbu   [$block getDbUnitsPerMicron]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]

# ------------------------------------------------------------------------------
# Macros by master and name
# ------------------------------------------------------------------------------
# West to east: beam 0 buffers A and B, the kernel table, beam 1 buffers A and
# B. Each entry is the master, a pattern on the instance name and the
# orientation. Buffer A is mirrored (FN) so that its pins, on the west edge of
# the N view, face buffer B across the channel.
set order {
  {fakeram_256x64  {^u_back0.*buffer_a} FN}
  {fakeram_256x64  {^u_back0.*buffer_b} N}
  {fakeram7_128x64 {^u_kernel}          N}
  {fakeram_256x64  {^u_back1.*buffer_a} FN}
  {fakeram_256x64  {^u_back1.*buffer_b} N}
}

set macros {}
foreach entry $order {
  lassign $entry master_name pattern orient
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [regexp $pattern [$inst getName]]} { lappend found $inst }
  }
  if {[llength $found] != 1} { error "macros: [llength $found] instances of $master_name match {$pattern}" }
  lappend macros [list [lindex $found 0] $orient]
}
set block_count 0
foreach inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { incr block_count } }
if {$block_count != [llength $macros]} { error "macros: $block_count macros in the netlist, [llength $macros] placed" }

# ------------------------------------------------------------------------------
# Positions
# ------------------------------------------------------------------------------
# Buffer pairs face each other across a 14 um channel. The kernel table sits
# between the pairs, 10 um from each, so that the rows between macros, 6 um
# wide after the halos, always hold a pair of the 5.4 um M5 straps. The rest
# of the width, at the east end, is left to the ring and its pins, and must
# hold such rows too.
#
# A derivative gives its own channel (MACRO_CHANNEL) and gap beside the
# kernel table (MACRO_GAP), in um. A gap is either the two halos (4 um, no
# row) or at least 10 um: a narrower row gets no M5 strap pair, and the grid
# stage then fails its connectivity check. With MACRO_KERNEL = above_gap the
# kernel table leaves the row: the pairs stand MACRO_GAP apart, and the table
# stands over that gap, centred between the beams, 4 um above the buffers.
set channel      [flow_setting MACRO_CHANNEL 14.0]
set gap          [flow_setting MACRO_GAP 10.0]
set kernel_place [flow_setting MACRO_KERNEL row]
set halo         2.0
set site_width   0.054
if {$gap < 10.0 && abs($gap - 2 * $halo) > 0.06} {
  error "macros: a gap of $gap um is neither the two halos ([expr {2 * $halo}] um) nor 10 um or more"
}
if {$kernel_place ni {row above_gap}} { error "macros: MACRO_KERNEL is $kernel_place, not row or above_gap" }

set row_macros $macros
set kernel {}
if {$kernel_place eq "above_gap"} {
  set kernel [lindex $macros 2]
  set row_macros [lreplace $macros 2 2]
  set spacing [list $channel $gap $channel]
} else {
  set spacing [list $channel $gap $gap $channel]
}
set macro_widths 0.0
foreach item $row_macros { set macro_widths [expr {$macro_widths + [[[lindex $item 0] getMaster] getWidth] / double($dbu)}] }
set core_width   [expr {$core_ux - $core_lx}]
set east_reserve [expr {$core_width - $macro_widths - [tcl::mathop::+ {*}$spacing]}]
if {$east_reserve < 8.0} { error "macros: the core is [format %.1f $core_width] um wide, too narrow for the macro row" }
puts [format "macros: channel %.2f um, gap %.2f um, kernel table %s, east strip %.2f um" $channel $gap $kernel_place $east_reserve]

set x $core_lx
set row_top $core_ly
set ends {}
foreach item $row_macros space [concat $spacing 0] {
  lassign $item inst orient
  set name  [$inst getName]
  set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  set x     [expr {$core_lx + round(($x - $core_lx) / $site_width) * $site_width}]
  place_macro -macro_name $name -location [list $x $core_ly] -orientation [expr {$orient eq "FN" ? "MY" : "R0"}]
  puts [format "macros: %-40s %-16s %s at %.3f %.3f" $name [[$inst getMaster] getName] $orient $x $core_ly]
  lappend ends $x [expr {$x + $width}]
  set row_top [expr {max($row_top, $core_ly + [[$inst getMaster] getHeight] / double($dbu))}]
  set x [expr {$x + $width + $space}]
}

# Over the gap between the pairs: between the east end of the second buffer
# and the west end of the third, on a whole row, two halos above the row.
if {$kernel ne ""} {
  lassign $kernel inst orient
  set width  [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  set middle [expr {([lindex $ends 3] + [lindex $ends 4]) / 2.0}]
  set x      [expr {$core_lx + round(($middle - $width / 2.0 - $core_lx) / $site_width) * $site_width}]
  set row_height 0.270
  set y      [expr {$core_ly + ceil(($row_top + 2 * $halo - $core_ly) / $row_height) * $row_height}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation [expr {$orient eq "FN" ? "MY" : "R0"}]
  puts [format "macros: %-40s %-16s %s at %.3f %.3f, over the gap" [$inst getName] [[$inst getMaster] getName] $orient $x $y]
}

write_db $flow_build/2_3_macros.odb
