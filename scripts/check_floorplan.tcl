# ==============================================================================
# check_floorplan.tcl : placed design against the floorplan and scan targets
# ==============================================================================

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set failures 0

proc um {value} {
  upvar #0 dbu dbu
  return [expr {$value / double($dbu)}]
}

proc verdict {name ok detail} {
  upvar #0 failures failures
  puts [format "%-5s %-18s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} { incr failures }
}

# ------------------------------------------------------------------------------
# Outline and utilization
# ------------------------------------------------------------------------------
# The outline is 3:2 and holds the synthesized netlist, macros included, at
# 54% of the core, by footprint.
set netlist_area 0.0
set netlist_cells 0
set source [open $::env(FLOW_BUILD)/1_synth.v]
while {[gets $source line] >= 0} {
  if {![regexp {^\s+([A-Za-z][A-Za-z0-9_]*)\s+\S+\s*\($} $line -> master_name]} continue
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} continue
  set netlist_area [expr {$netlist_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  incr netlist_cells
}
close $source
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set aspect    [expr {[um [$core dx]] / [um [$core dy]]}]
set start_utilization [expr {100.0 * $netlist_area / $core_area}]
# A speed grade that takes another grade's slot, or a derivative with an
# outline of its own, has its core and die at fixed coordinates (CHECK_CORE
# and CHECK_DIE, "x0 y0 x1 y1" in um) and bounds on its synthesized
# utilization (CHECK_UTILIZATION_MAX and, where given, CHECK_UTILIZATION_MIN,
# in %) instead of the 54% that sizes the outline. The aspect may differ from
# 1.5 by 0.01, or by the fraction CHECK_ASPECT_TOLERANCE of 1.5 where given,
# and where CHECK_DIE_AREA_MAX is given (um2) the die may not exceed it.
proc check_setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}
set aspect_tolerance [check_setting CHECK_ASPECT_TOLERANCE ""]
set aspect_ok [expr {$aspect_tolerance eq "" ? abs($aspect - 1.5) < 0.01 : abs($aspect - 1.5) / 1.5 <= $aspect_tolerance}]
if {[info exists ::env(CHECK_CORE)]} {
  set core_um [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {format %.3f [um $value]}]
  set die_um  [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {format %.3f [um $value]}]
  set want_core [lmap value $::env(CHECK_CORE) {format %.3f $value}]
  set want_die  [lmap value $::env(CHECK_DIE) {format %.3f $value}]
  verdict outline [expr {$core_um eq $want_core && $die_um eq $want_die && $aspect_ok}] \
    [format "core %s, die %s um (fixed: core %s, die %s), aspect %.4f" $core_um $die_um $want_core $want_die $aspect]
  set utilization_min [check_setting CHECK_UTILIZATION_MIN 0]
  verdict utilization [expr {$netlist_cells > 0 && $start_utilization <= $::env(CHECK_UTILIZATION_MAX) &&
                             $start_utilization >= $utilization_min}] \
    [format "synthesized netlist %.1f um2 in %d cells, %.2f%% of the core (%s%% to %s%%)" \
      $netlist_area $netlist_cells $start_utilization $utilization_min $::env(CHECK_UTILIZATION_MAX)]
} else {
  verdict outline $aspect_ok [format "core %.3f x %.3f um, aspect %.3f" [um [$core dx]] [um [$core dy]] $aspect]
  verdict utilization [expr {$netlist_cells > 0 && abs($start_utilization - 54.0) <= 0.5}] \
    [format "synthesized netlist %.1f um2 in %d cells, %.2f%% of the core" $netlist_area $netlist_cells $start_utilization]
}
if {[check_setting CHECK_DIE_AREA_MAX ""] ne ""} {
  set die_area [expr {[um [$die dx]] * [um [$die dy]]}]
  verdict die_area [expr {$die_area <= $::env(CHECK_DIE_AREA_MAX)}] \
    [format "die %.3f x %.3f um = %.1f um2 (at most %s um2)" [um [$die dx]] [um [$die dy]] $die_area $::env(CHECK_DIE_AREA_MAX)]
}

set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
puts [format "info  %-18s %.2f%% of the core with scan, taps and repair" placed [expr {100.0 * $placed_area / $core_area}]]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
# Five SRAMs stand flush with the south core edge, N or FN, west to east:
# beam 0 pair, kernel table, beam 1 pair. Each pair faces across 14 um, or
# across the channel that a derivative gives in CHECK_CHANNEL.
set want_channel [check_setting CHECK_CHANNEL 14.0]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros [list [[$inst getBBox] xMin] $inst] }
}
set macros [lmap item [lsort -integer -index 0 $macros] {lindex $item 1}]
set masters [lmap inst $macros {[$inst getMaster] getName}]
set expected {fakeram_256x64 fakeram_256x64 fakeram7_128x64 fakeram_256x64 fakeram_256x64}
verdict macro_order [expr {$masters eq $expected}] "west to east: $masters"

set ok 1
set detail {}
foreach inst $macros {
  set box [$inst getBBox]
  set orient [$inst getOrient]
  set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  if {$orient ni {R0 MY} || [$box yMin] != [$core yMin] || !$inside || !$fixed} {
    set ok 0
    lappend detail "[$inst getName] $orient at [um [$box xMin]] [um [$box yMin]] [$inst getPlacementStatus]"
  }
}
verdict macro_placement $ok [expr {$ok ? "all N or FN, fixed, flush with the south core edge" : [join $detail "; "]}]

set ok [expr {[llength $macros] == 5}]
set detail {}
foreach {first second} [list 0 1 3 4] {
  if {!$ok} break
  set west [lindex $macros $first]
  set east [lindex $macros $second]
  set channel [expr {[um [[$east getBBox] xMin]] - [um [[$west getBBox] xMax]]}]
  lappend detail [format "%.2f um" $channel]
  if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0" || abs($channel - $want_channel) > 0.5} { set ok 0 }
}
for {set i 1} {$i < [llength $macros]} {incr i} {
  if {[[[lindex $macros $i] getBBox] xMin] < [[[lindex $macros [expr {$i - 1}]] getBBox] xMax]} { set ok 0; lappend detail overlap }
}
verdict macro_channels $ok "pairs face each other across [join $detail { and }] (want $want_channel +/- 0.5 um)"

# Beside the kernel table a gap is either the two 2 um halos, with no row,
# or at least 10 um, so that its rows hold a pair of M5 straps.
set ok [expr {[llength $macros] == 5}]
set detail {}
foreach {first second} [list 1 2 2 3] {
  if {!$ok} break
  set gap [expr {[um [[[lindex $macros $second] getBBox] xMin]] - [um [[[lindex $macros $first] getBBox] xMax]]}]
  lappend detail [format "%.2f um" $gap]
  if {abs($gap - 4.0) > 0.06 && $gap < 10.0} { set ok 0 }
}
verdict macro_gaps $ok "beside the kernel table [join $detail { and }] (4 um or at least 10 um)"

# ------------------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------------------
# No row and no standard cell comes within 2 um of a macro, and a hard
# placement blockage covers that ring. Before detailed placement most cells
# stand off the row sites, and only those on a site are judged.
set halo [expr {round(2.0 * $dbu) - 1}]
proc near_macro {box} {
  upvar #0 macros macros halo halo
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
        [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} { return 1 }
  }
  return 0
}

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set intruders {}
set judged 0
set off_site 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  if {([$box yMin] - [$core yMin]) % $row_height || ([$box xMin] - [$core xMin]) % $site_width} { incr off_site; continue }
  incr judged
  if {[near_macro $box]} { lappend intruders [$inst getName] }
}
foreach row [$block getRows] {
  if {[near_macro [$row getBBox]]} { lappend intruders [$row getName] }
}
set uncovered 0
foreach macro $macros {
  set keep [$macro getBBox]
  set covered 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] &&
        [$box xMin] <= max([$keep xMin] - $halo, [$core xMin]) && [$box xMax] >= min([$keep xMax] + $halo, [$core xMax]) &&
        [$box yMin] <= max([$keep yMin] - $halo, [$core yMin]) && [$box yMax] >= min([$keep yMax] + $halo, [$core yMax])} { set covered 1 }
  }
  if {!$covered} { incr uncovered }
}
verdict keepouts [expr {![llength $intruders] && !$uncovered}] \
  [format "%d rows or cells within 2 um of a macro %s; %d macros without a blockage; %d cells judged, %d off the sites" \
     [llength $intruders] [lrange $intruders 0 4] $uncovered $judged $off_site]

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
set north {}
foreach beam {0 1} {
  for {set bit 0} {$bit < 16} {incr bit} { lappend north "s_rend${beam}_tdata\[$bit\]" }
  lappend north s_rend${beam}_tuser s_rend${beam}_tlast s_rend${beam}_tvalid s_rend${beam}_tready
  for {set bit 0} {$bit < 16} {incr bit} { lappend north "s_capt${beam}_tdata\[$bit\]" }
  lappend north s_capt${beam}_tuser s_capt${beam}_tlast s_capt${beam}_tvalid
}
lappend north clk
for {set bit 0} {$bit < 64} {incr bit} { lappend north "m_defect_tdata\[$bit\]" }
lappend north m_defect_tvalid m_defect_tready
set ring  {ring_clk ring_rst_n ring_si ring_shift ring_capture ring_update ring_so}
set south [concat {rst_n scan_en} $ring]
for {set bit 0} {$bit < 8} {incr bit} { lappend south "scan_in\[$bit\]" "scan_out\[$bit\]" }

set on_north {}
set on_south {}
set elsewhere {}
set high_layer {}
set positions [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set pins [$bterm getBPins]
  if {![llength $pins]} { lappend elsewhere [$bterm getName]; continue }
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > 7} { lappend high_layer [$bterm getName] }
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      dict set positions [$bterm getName] $x
      if {[$box yMax] == [$die yMax]} {
        lappend on_north [list $x [$bterm getName]]
      } elseif {[$box yMin] == [$die yMin]} {
        lappend on_south [list $x [$bterm getName]]
      } else {
        lappend elsewhere [$bterm getName]
      }
    }
  }
}
set north_order [lmap item [lsort -integer -index 0 $on_north] {lindex $item 1}]
set south_order [lmap item [lsort -integer -index 0 $on_south] {lindex $item 1}]
set first_wrong ""
foreach want $north have $north_order {
  if {$want ne $have} { set first_wrong "expected $want, found $have"; break }
}
verdict pin_order_north [expr {$first_wrong eq ""}] \
  [expr {$first_wrong eq "" ? "[llength $north_order] pins in the channel order, LSB westmost" : $first_wrong}]
verdict pin_side_south [expr {[lsort $south_order] eq [lsort $south] && ![llength $elsewhere]}] \
  "[llength $south_order] on the south edge; elsewhere: [llength $elsewhere] [lrange $elsewhere 0 4]"

set ring_west [expr {[llength $south_order] - [llength $ring]}]
set east_quarter [expr {[$die xMin] + 0.75 * [$die dx]}]
set ring_ok [expr {[lsort [lrange $south_order $ring_west end]] eq [lsort $ring]}]
foreach name $ring { if {![dict exists $positions $name] || [dict get $positions $name] < $east_quarter} { set ring_ok 0 } }
verdict pin_ring_corner $ring_ok "ring ports eastmost on the south edge, in the east quarter"

set middle [expr {[$die xMin] + [$die dx] / 2.0}]
set clock_x [expr {[dict exists $positions clk] ? [dict get $positions clk] : 0}]
verdict pin_clock [expr {abs($clock_x - $middle) <= 0.1 * [$die dx]}] [format "clk at %.1f um, the middle is %.1f um" [um $clock_x] [um $middle]]

# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------
# Signals use M1 to M7. M8 and M9 carry only the supplies, whose M9 straps are
# the block pins.
verdict pin_layers [expr {![llength $high_layer]}] "signal pins above M7: [llength $high_layer] [lrange $high_layer 0 4]"

set signal_high {}
set supply_pins {}
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set layer [$sbox getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > 7 && !$supply} { lappend signal_high [$net getName] }
    }
  }
  set wire [$net getWire]
  if {!$supply && $wire ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      set layer [$decoder getLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > 7} { lappend signal_high [$net getName]; break }
    }
  }
  if {$supply} {
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] { lappend supply_pins "[$net getName]:[[$box getTechLayer] getName]" }
      }
    }
  }
}
verdict signal_layers [expr {![llength $signal_high]}] "signal wiring on M8 or M9: [llength [lsort -unique $signal_high]]"
set supply_layers [lsort -unique $supply_pins]
verdict supply_pins [expr {$supply_layers eq {VDD:M9 VSS:M9}}] "block supply pins on $supply_layers"

set settings_ok 1
set settings {}
foreach file [glob $::env(PROJECT_ROOT)/flow/*.tcl] {
  set channel [open $file]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {set_routing_layers.*-signal\s+(\S+)-(\S+)} $line -> low high]} {
      lappend settings "[file tail $file]: $low-$high"
      if {[$tech findLayer $high] eq "NULL" || [[$tech findLayer $high] getRoutingLevel] > 7} { set settings_ok 0 }
    }
  }
  close $channel
}
verdict routing_setting [expr {$settings_ok && [llength $settings]}] "flow signal layers [join $settings {, }]"

# ------------------------------------------------------------------------------
# Threshold voltage mix
# ------------------------------------------------------------------------------
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [string match TAPCELL* $name] || [string match FILLER* $name]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL $name]} { incr slvt }
}
set share [expr {$cells ? 100.0 * $slvt / $cells : 100.0}]
verdict slvt_share [expr {$share <= 32.0}] [format "%d of %d cells SLVT, %.1f%%" $slvt $cells $share]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
# Every flop is a scan flop, and every flop and clock gate has its SE on
# scan_en, through the buffers and hold buffers that repair adds. Once the chains are
# stitched, eight run from scan_in to scan_out: 0 to 6 on clk, 7 on ring_clk,
# none ending on a synchronizer's first stage.
proc buffered_port {net} {
  upvar #0 port_of_net port_of_net
  set start $net
  if {[info exists port_of_net($start)]} { return $port_of_net($start) }
  set port ""
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} { set port [[lindex $bterms 0] getName]; break }
    set driver ""
    foreach candidate [$net getITerms] { if {[$candidate isOutputSignal]} { set driver $candidate } }
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} break
    set net [[[$driver getInst] findITerm A] getNet]
  }
  set port_of_net($start) $port
  return $port
}

set flops {}
set gates {}
set plain {}
set loose {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^SDF(H|L)} $name]} {
    lappend flops $inst
    if {[buffered_port [[$inst findITerm SE] getNet]] ne "scan_en" || [[$inst findITerm SI] getNet] eq "NULL"} { lappend loose [$inst getName] }
  } elseif {[regexp {^ICG} $name]} {
    lappend gates $inst
    if {[buffered_port [[$inst findITerm SE] getNet]] ne "scan_en"} { lappend loose [$inst getName] }
  } elseif {[regexp {^(DFF|DHL|DLL)} $name]} {
    lappend plain [$inst getName]
  }
}
verdict scan_flops [expr {[llength $flops] && ![llength $plain] && ![llength $loose]}] \
  "[llength $flops] scan flops, [llength $gates] clock gates; plain [llength $plain] [lrange $plain 0 2]; SE off scan_en or SI open [llength $loose] [lrange $loose 0 2]"

proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach candidate [$net getITerms] { if {[$candidate isOutputSignal]} { set driver $candidate } }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set input [expr {[$inst findITerm CLK] ne "NULL" ? "CLK" : "A"}]
    set net [[$inst findITerm $input] getNet]
  }
  return ""
}

# Each SI pin and each scan_out port is traced back, through buffers and
# inverters, to the flop or scan_in port that feeds it. The chains are then
# walked forward from scan_in, and a source with two successors is a branch.
proc scan_source {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] } }
    set driver ""
    foreach candidate [$net getITerms] { if {[$candidate isOutputSignal]} { set driver $candidate } }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    if {[string match SDF* [[$inst getMaster] getName]]} { return [$inst getName] }
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} { return "" }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

set stitched 0
for {set chain 0} {$chain < 8} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  if {$net ne "NULL" && [llength [$net getITerms]]} { set stitched 1 }
}
if {!$stitched} {
  puts "info  scan_chains        not stitched yet: no scan_in port drives a cell"
} else {
  set successors [dict create]
  set clock_of [dict create]
  foreach flop $flops {
    dict lappend successors [scan_source [[$flop findITerm SI] getNet]] [$flop getName]
    dict set clock_of [$flop getName] [clock_source [$flop findITerm CLK]]
  }
  set on_chain [dict create]
  set detail {}
  set ok 1
  for {set chain 0} {$chain < 8} {incr chain} {
    set tail [scan_source [[$block findBTerm "scan_out\[$chain\]"] getNet]]
    set node "scan_in\[$chain\]"
    set length 0
    set clocks {}
    while {$node ne $tail && [dict exists $successors $node] && $length <= [llength $flops]} {
      set next [dict get $successors $node]
      if {[llength $next] != 1} { set ok 0; lappend detail "branch at $node"; break }
      set node [lindex $next 0]
      dict incr on_chain $node
      lappend clocks [dict get $clock_of $node]
      incr length
    }
    set want [expr {$chain < 7 ? "clk" : "ring_clk"}]
    set domains [lsort -unique $clocks]
    if {$node ne $tail || $domains ne [list $want]} { set ok 0 }
    # The synchronizers' first stages are named stage1_q. A chain that ended
    # there would feed scan_out from a possibly metastable flop.
    if {[string match {*.stage1_q*} $tail]} { set ok 0; lappend detail "$chain ends on a synchronizer's first stage" }
    lappend detail "$chain:$length [join $domains /][expr {$node eq $tail ? "" : " (open at $node)"}]"
  }
  set twice 0
  dict for {name count} $on_chain { if {$count > 1} { incr twice } }
  set missing [expr {[llength $flops] - [dict size $on_chain]}]
  verdict scan_chains [expr {$ok && !$twice && !$missing}] "[join $detail {, }]; off chain $missing, on two $twice"
}

# ------------------------------------------------------------------------------
# Macro clock gates
# ------------------------------------------------------------------------------
# In the low-power build every SRAM clock pin is driven, through clock
# buffers alone, by the clock gate of its own wrapper (u_macro_gate beside
# u_macro), and that gate is clocked from the clk tree.
if {[check_setting CHECK_MACRO_GATES 0]} {
  set detail {}
  set gated 0
  set gates {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set macro [string map {\\ {}} [$inst getName]]
    set net [[$inst findITerm clk] getNet]
    set gate ""
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
      set driver ""
      foreach candidate [$net getITerms] { if {[$candidate isOutputSignal]} { set driver [$candidate getInst] } }
      if {$driver eq "" || ![regexp {^(BUF|ICG)} [[$driver getMaster] getName]]} break
      if {[string match ICG* [[$driver getMaster] getName]]} { set gate $driver; break }
      set net [[$driver findITerm A] getNet]
    }
    set own [regsub {\.u_macro$} $macro .u_macro_gate]
    if {$gate eq ""} {
      lappend detail "$macro not behind a clock gate"
    } elseif {![string match "$own.*" [string map {\\ {}} [$gate getName]]]} {
      lappend detail "$macro behind [$gate getName]"
    } elseif {[clock_source [$gate findITerm CLK]] ne "clk"} {
      lappend detail "[$gate getName] not on the clk tree"
    } else {
      incr gated
      lappend gates [$gate getName]
    }
  }
  set shared [expr {[llength $gates] - [llength [lsort -unique $gates]]}]
  verdict macro_clock_gates [expr {$gated == 5 && ![llength $detail] && !$shared}] \
    "$gated of 5 SRAM clock pins on their own gate[expr {[llength $detail] ? "; [join $detail {; }]" : ""}]"
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
if {$failures} { error "check_floorplan: $failures checks failed" }
puts "check_floorplan: all checks pass"
