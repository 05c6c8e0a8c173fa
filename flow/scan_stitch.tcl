# ==============================================================================
# scan_stitch.tcl : eight scan chains stitched by placement
# ==============================================================================

read_db $::env(IN_DB)
set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# ------------------------------------------------------------------------------
# Net tracing
# ------------------------------------------------------------------------------
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# Returns the input port behind a clock pin and whether the path inverts.
# Clock gates pass CLK to GCLK, buffers A to Y, inverters A to Y inverted.
proc clock_source {iterm} {
  set net [$iterm getNet]
  set inverted 0
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list [$bterm getName] $inverted] }
    }
    set driver [net_driver $net]
    if {$driver eq ""} break
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match INV* $master]} {
      set net [[$inst findITerm A] getNet]
      set inverted [expr {!$inverted}]
    } else {
      break
    }
  }
  error "scan_stitch: no clock port found behind [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Returns the input port behind a data pin, through buffers only.
proc data_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver [net_driver $net]
    if {$driver eq ""} break
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} break
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# ------------------------------------------------------------------------------
# Scan flops and clock gates
# ------------------------------------------------------------------------------
# Every flop must be a scan flop, and every SE pin must reach scan_en.
set domains [dict create clk {} ring_clk {}]
set loose {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $master]} {
    error "scan_stitch: [$inst getName] ($master) is not a scan flop"
  }
  if {[string match ICG* $master]} {
    if {[data_source [$inst findITerm SE]] ne "scan_en"} { lappend loose [$inst getName] }
    continue
  }
  if {![regexp {^SDF(H|L)} $master -> edge]} continue
  if {[data_source [$inst findITerm SE]] ne "scan_en"} { lappend loose [$inst getName] }
  lassign [clock_source [$inst findITerm CLK]] port inverted
  if {![dict exists $domains $port]} {
    error "scan_stitch: [$inst getName] is clocked from $port, which has no chain"
  }
  set falling [expr {($edge eq "L") != $inverted}]
  dict lappend domains $port [list $inst $falling]
}
if {[llength $loose]} {
  error "scan_stitch: [llength $loose] SE pins do not reach scan_en, e.g. [lrange $loose 0 4]"
}

# ------------------------------------------------------------------------------
# Ordering by placement
# ------------------------------------------------------------------------------
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Serpentine through horizontal bands, northward or southward. The band
# height that keeps the wire shortest is about sqrt(2 * area / flops).
proc serpentine {insts northward} {
  if {![llength $insts]} { return {} }
  set points {}
  foreach inst $insts { lappend points [concat $inst [center $inst]] }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width  [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set band   [expr {max($::row_height, sqrt(2.0 * $width * $height / [llength $insts]))}]
  set bottom [tcl::mathfunc::min {*}$ys]
  set keyed {}
  foreach point $points {
    lassign $point inst x y
    set row [expr {int(($y - $bottom) / $band)}]
    if {!$northward} { set row [expr {-$row}] }
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $inst $row $key]
  }
  return [lmap item [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {lindex $item 0}]
}

# A chain runs north through the west half of its area and back south
# through the east half, so that it starts and ends near the south edge,
# where the scan ports are.
proc loop_order {insts} {
  set byx [lsort -integer -index 1 [lmap inst $insts {list $inst [lindex [center $inst] 0]}]]
  set half [expr {[llength $byx] / 2}]
  set west [lmap item [lrange $byx 0 [expr {$half - 1}]] {lindex $item 0}]
  set east [lmap item [lrange $byx $half end] {lindex $item 0}]
  return [concat [serpentine $west 1] [serpentine $east 0]]
}

# Within a chain the falling-edge flops come first. A rising-edge flop that
# follows a falling-edge one samples half a cycle after it changes, so the
# chain shifts one place per cycle. The opposite order would pass a bit
# through two flops in one cycle, which only a lockup latch would prevent, so
# this order needs no DLLx1.
proc chain_order {flops} {
  set falling {}
  set rising  {}
  foreach flop $flops {
    lassign $flop inst fall
    if {$fall} { lappend falling $inst } else { lappend rising $inst }
  }
  return [concat [loop_order $falling] [loop_order $rising]]
}

# The clk flops are split west to east into seven stripes of equal count.
set core_flops [lsort -integer -index 1 [lmap flop [dict get $domains clk] \
  {list $flop [lindex [center [lindex $flop 0]] 0]}]]
set core_count [llength $core_flops]
set chains {}
for {set chain 0} {$chain < 7} {incr chain} {
  set first [expr {$chain * $core_count / 7}]
  set last  [expr {($chain + 1) * $core_count / 7 - 1}]
  lappend chains [chain_order [lmap item [lrange $core_flops $first $last] {lindex $item 0}]]
}
lappend chains [chain_order [dict get $domains ring_clk]]

# A chain must not end on the first stage of a synchronizer, where scan_out
# would load the metastable node. The last two flops change places instead.
set reordered 0
for {set chain 0} {$chain < 8} {incr chain} {
  set order [lindex $chains $chain]
  if {[llength $order] < 2} { error "scan_stitch: chain $chain has [llength $order] flops" }
  if {![string match *stage1_q* [[lindex $order end] getName]]} continue
  set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
  if {[string match *stage1_q* [[lindex $order end] getName]]} {
    error "scan_stitch: chain $chain ends on two synchronizer first stages"
  }
  lset chains $chain $order
  incr reordered
}

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------
# SDFH and SDFL have only QN, so each stage inverts and a chain of odd length
# inverts from scan_in to scan_out. The RTL's tie-low of scan_out reaches the
# port through its output buffer, whose input takes the last QN instead.
proc distance {from to} {
  lassign $from x0 y0
  lassign $to x1 y1
  return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

proc port_center {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set report {}
for {set chain 0} {$chain < 8} {incr chain} {
  set order [lindex $chains $chain]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net     [$scan_in getNet]
  if {$net eq "NULL"} { error "scan_stitch: scan_in\[$chain\] has no net" }
  set wire  0
  set previous ""
  set falling 0
  foreach inst $order {
    set pin [$inst findITerm SI]
    $pin disconnect
    $pin connect $net
    set net [[$inst findITerm QN] getNet]
    if {$previous ne ""} { set wire [expr {$wire + [distance [center $previous] [center $inst]]}] }
    if {[string match SDFL* [[$inst getMaster] getName]]} { incr falling }
    set previous $inst
  }

  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$scan_out getNet]
  set driver   [net_driver $port_net]
  if {$driver eq "" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
    error "scan_stitch: scan_out\[$chain\] is not driven by an output buffer"
  }
  set buffer_input [[$driver getInst] findITerm A]
  $buffer_input disconnect
  $buffer_input connect $net

  set clock [expr {$chain < 7 ? "clk" : "ring_clk"}]
  set ports [expr {[distance [port_center $scan_in] [center [lindex $order 0]]] + \
                   [distance [center [lindex $order end]] [port_center $scan_out]]}]
  lappend report [list $chain $clock [llength $order] $falling [expr {[llength $order] % 2}] \
    [expr {$wire / double($dbu)}] [expr {$ports / double($dbu)}] \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
}

# A tie cell left without a load by the old scan_out ties is removed.
foreach inst [$block getInsts] {
  if {![regexp {^TIE} [[$inst getMaster] getName]]} continue
  set loads 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set loads [expr {[llength [[$iterm getNet] getITerms]] + [llength [[$iterm getNet] getBTerms]] - 1}]
    }
  }
  if {$loads == 0} { odb::dbInst_destroy $inst }
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
puts [format "%-5s %-8s %6s %7s %9s %8s %8s  %s" chain clock flops falling inverting "hops um" "ports um" "first / last"]
set total 0
foreach row $report {
  lassign $row chain clock length falling inverting wire ports first last
  puts [format "%-5d %-8s %6d %7d %9s %8.0f %8.0f  %s / %s" $chain $clock $length $falling \
    [expr {$inverting ? "yes" : "no"}] $wire $ports $first $last]
  incr total $length
}
puts "scan_stitch: $total flops on 8 chains, $reordered chain ends moved off a synchronizer"

# The chain list serves the shift simulation.
set listing [open [file rootname $::env(OUT_DB)].chains w]
foreach row $report { puts $listing [join [lrange $row 0 4] " "] }
close $listing

write_db $::env(OUT_DB)
