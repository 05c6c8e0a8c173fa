# ==============================================================================
# density_report.tcl : placed density of the FIR columns and the macro channels
# ==============================================================================
# Reads a placed or routed database (DENSITY_DB) and prints, in um2 and % of
# the row area:
#   - each channel between two SRAMs that face each other, and each gap with
#     rows between neighbouring SRAMs: its rows, the standard cells on them,
#     and how many of those are registers and hold buffers;
#   - each beam's FIR column: the 10 x 10 um bins that hold at least four of
#     that beam's FIR registers (the gates have no module name in the flat
#     netlist), with their mean and highest fill;
#   - the highest and the 95th-percentile fill of all bins of the core.
# Taps count as cells; fillers and decaps do not. Fill is cell area over the area of row sites in the
# bin, so a bin over a macro or a halo counts only its rows.

read_db $::env(DENSITY_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

proc um {value} { return [expr {$value / double($::dbu)}] }

# ------------------------------------------------------------------------------
# Rows as intervals, and cells
# ------------------------------------------------------------------------------
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc row_area {x0 y0 x1 y1} {
  set area 0.0
  foreach row $::rows {
    lassign $row rx0 ry0 rx1 ry1
    set dx [expr {min($x1, $rx1) - max($x0, $rx0)}]
    set dy [expr {min($y1, $ry1) - max($y0, $ry0)}]
    if {$dx > 0 && $dy > 0} { set area [expr {$area + $dx * double($dy)}] }
  }
  return [expr {$area / $::dbu / $::dbu}]
}

set cells {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} { lappend macros [list [[$inst getBBox] xMin] $inst]; continue }
  if {![$inst isPlaced]} continue
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
  set box [$inst getBBox]
  lappend cells [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName] [$master getName]]
}
set macros [lmap item [lsort -integer -index 0 $macros] {lindex $item 1}]

# ------------------------------------------------------------------------------
# Channels and gaps between SRAMs of the row
# ------------------------------------------------------------------------------
# Every pair of SRAMs that stand side by side on the south edge with rows
# between them is reported, west to east.
set south [$core yMin]
set row_macros [lmap inst $macros {expr {[[$inst getBBox] yMin] == $south ? $inst : [continue]}}]
for {set i 1} {$i < [llength $row_macros]} {incr i} {
  set west [[lindex $row_macros [expr {$i - 1}]] getBBox]
  set east [[lindex $row_macros $i] getBBox]
  set x0 [$west xMax]
  set x1 [$east xMin]
  set y1 [expr {min([$west yMax], [$east yMax])}]
  set rows_um2 [row_area $x0 $south $x1 $y1]
  set area 0.0
  set count 0
  set registers 0
  set hold 0
  foreach cell $cells {
    lassign $cell cx0 cy0 cx1 cy1 name master
    set cx [expr {($cx0 + $cx1) / 2}]
    set cy [expr {($cy0 + $cy1) / 2}]
    if {$cx < $x0 || $cx > $x1 || $cy < $south || $cy > $y1} continue
    set area [expr {$area + ($cx1 - $cx0) * double($cy1 - $cy0) / $dbu / $dbu}]
    incr count
    if {[regexp {^(SDF|DFF|DHL|DLL|ICG)} $master]} { incr registers }
    if {[string match hold* $name]} { incr hold }
  }
  puts [format "density: channel %s|%s width %.2f um rows %.1f um2 cells %d (%d registers, %d hold buffers) %.1f um2 fill %.1f%%" \
    [[lindex $row_macros [expr {$i - 1}]] getName] [[lindex $row_macros $i] getName] [um [expr {$x1 - $x0}]] \
    $rows_um2 $count $registers $hold $area [expr {$rows_um2 > 0 ? 100.0 * $area / $rows_um2 : 0.0}]]
}

# ------------------------------------------------------------------------------
# Bins
# ------------------------------------------------------------------------------
set bin [expr {round(10.0 * $dbu)}]
set nx [expr {int(ceil(double([$core dx]) / $bin))}]
set ny [expr {int(ceil(double([$core dy]) / $bin))}]
array set bin_area {}
array set bin_fir0 {}
array set bin_fir1 {}
foreach cell $cells {
  lassign $cell cx0 cy0 cx1 cy1 name master
  set ix [expr {min($nx - 1, max(0, (($cx0 + $cx1) / 2 - [$core xMin]) / $bin))}]
  set iy [expr {min($ny - 1, max(0, (($cy0 + $cy1) / 2 - [$core yMin]) / $bin))}]
  set area [expr {($cx1 - $cx0) * double($cy1 - $cy0) / $dbu / $dbu}]
  set key $ix,$iy
  set bin_area($key) [expr {[info exists bin_area($key)] ? $bin_area($key) + $area : $area}]
  foreach beam {0 1} {
    if {[string match "u_front${beam}.u_fir*" $name]} {
      set bin_fir${beam}($key) [expr {[info exists bin_fir${beam}($key)] ? [set bin_fir${beam}($key)] + 1 : 1}]
    }
  }
}

set fills {}
array set fill {}
for {set ix 0} {$ix < $nx} {incr ix} {
  for {set iy 0} {$iy < $ny} {incr iy} {
    set x0 [expr {[$core xMin] + $ix * $bin}]
    set y0 [expr {[$core yMin] + $iy * $bin}]
    set rows_um2 [row_area $x0 $y0 [expr {min($x0 + $bin, [$core xMax])}] [expr {min($y0 + $bin, [$core yMax])}]]
    if {$rows_um2 < 20.0} continue
    set area [expr {[info exists bin_area($ix,$iy)] ? $bin_area($ix,$iy) : 0.0}]
    set fill($ix,$iy) [expr {100.0 * $area / $rows_um2}]
    lappend fills $fill($ix,$iy)
  }
}
set fills [lsort -real $fills]
puts [format "density: bins of 10 um: %d, highest fill %.1f%%, 95th percentile %.1f%%, median %.1f%%" \
  [llength $fills] [lindex $fills end] [lindex $fills [expr {int(0.95 * ([llength $fills] - 1))}]] \
  [lindex $fills [expr {[llength $fills] / 2}]]]

foreach beam {0 1} {
  set keys {}
  foreach key [array names fill] {
    if {![info exists bin_fir${beam}($key)]} continue
    if {[set bin_fir${beam}($key)] >= 4} { lappend keys $key }
  }
  if {![llength $keys]} { puts "density: FIR column of beam $beam: no bin"; continue }
  set total 0.0
  set highest 0.0
  set xs {}
  set ys {}
  foreach key $keys {
    set total [expr {$total + $fill($key)}]
    set highest [expr {max($highest, $fill($key))}]
    lassign [split $key ,] ix iy
    lappend xs $ix
    lappend ys $iy
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  puts [format "density: FIR column of beam %d: %d bins from x %.0f to %.0f um, y %.0f to %.0f um, mean fill %.1f%%, highest %.1f%%" \
    $beam [llength $keys] [expr {[um [$core xMin]] + 10 * [lindex $xs 0]}] [expr {[um [$core xMin]] + 10 * ([lindex $xs end] + 1)}] \
    [expr {[um [$core yMin]] + 10 * [lindex $ys 0]}] [expr {[um [$core yMin]] + 10 * ([lindex $ys end] + 1)}] \
    [expr {$total / [llength $keys]}] $highest]
}
