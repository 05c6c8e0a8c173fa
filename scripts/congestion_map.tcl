# ==============================================================================
# congestion_map.tcl : global-route demand per bin, from the routing guides
# ==============================================================================
# Reads a globally routed database (CONGESTION_DB), whose nets keep the
# global router's guides, and prints for each 10 x 10 um bin of the core the
# highest share of a layer's tracks that the guides take, over M2 to M7, as
# a text map, north row first, and the highest bin of each layer. A guide on
# a layer takes one track along its length; a layer's tracks in a bin are
# the bin's width across them over the layer's pitch. Power straps are not
# taken off the tracks, so a bin under straps reads low against what the
# router had; the global router's own report gives each layer's total.

read_db $::env(CONGESTION_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set bin   [expr {round(10.0 * $dbu)}]
set nx    [expr {int(ceil(double([$core dx]) / $bin))}]
set ny    [expr {int(ceil(double([$core dy]) / $bin))}]
set layers {M2 M3 M4 M5 M6 M7}

array set demand {}
set guides 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach guide [$net getGuides] {
    set layer [[$guide getLayer] getName]
    if {$layer ni $layers} continue
    set box [$guide getBox]
    set horizontal [expr {[[$guide getLayer] getDirection] eq "HORIZONTAL"}]
    # Along the track, the guide's length; across it, one track.
    set across [expr {$horizontal ? [$box dy] : [$box dx]}]
    incr guides
    set ix0 [expr {max(0, ([$box xMin] - [$core xMin]) / $bin)}]
    set ix1 [expr {min($nx - 1, ([$box xMax] - 1 - [$core xMin]) / $bin)}]
    set iy0 [expr {max(0, ([$box yMin] - [$core yMin]) / $bin)}]
    set iy1 [expr {min($ny - 1, ([$box yMax] - 1 - [$core yMin]) / $bin)}]
    for {set ix $ix0} {$ix <= $ix1} {incr ix} {
      for {set iy $iy0} {$iy <= $iy1} {incr iy} {
        set bx0 [expr {[$core xMin] + $ix * $bin}]
        set by0 [expr {[$core yMin] + $iy * $bin}]
        set dx [expr {min([$box xMax], $bx0 + $bin) - max([$box xMin], $bx0)}]
        set dy [expr {min([$box yMax], $by0 + $bin) - max([$box yMin], $by0)}]
        if {$dx <= 0 || $dy <= 0} continue
        set key $layer,$ix,$iy
        set tracks [expr {double($dx) * $dy / $across / $bin}]
        set demand($key) [expr {[info exists demand($key)] ? $demand($key) + $tracks : $tracks}]
      }
    }
  }
}
if {!$guides} { error "congestion_map: no routing guides in $::env(CONGESTION_DB)" }

set tech [ord::get_db_tech]
array set capacity {}
foreach layer $layers { set capacity($layer) [expr {double($bin) / [[$tech findLayer $layer] getPitch]}] }

array set layer_worst {}
puts "congestion_map: highest share of a layer's tracks per 10 um bin in %, north row first"
for {set iy [expr {$ny - 1}]} {$iy >= 0} {incr iy -1} {
  set cells {}
  for {set ix 0} {$ix < $nx} {incr ix} {
    set worst 0.0
    foreach layer $layers {
      if {![info exists demand($layer,$ix,$iy)]} continue
      set share [expr {100.0 * $demand($layer,$ix,$iy) / $capacity($layer)}]
      set worst [expr {max($worst, $share)}]
      if {![info exists layer_worst($layer)] || $share > [lindex $layer_worst($layer) 0]} {
        set layer_worst($layer) [list $share [expr {10 * $ix}] [expr {10 * $iy}]]
      }
    }
    lappend cells [format %3.0f $worst]
  }
  puts [format "y %5.0f | %s" [expr {10.0 * $iy}] [join $cells " "]]
}
foreach layer $layers {
  if {![info exists layer_worst($layer)]} { puts "congestion_map: $layer no guide"; continue }
  lassign $layer_worst($layer) share x y
  puts [format "congestion_map: %s highest bin %.0f%% at x %d to %d, y %d to %d um of the core" $layer $share $x [expr {$x + 10}] $y [expr {$y + 10}]]
}
