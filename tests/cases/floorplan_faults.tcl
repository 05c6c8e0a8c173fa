# ==============================================================================
# floorplan_faults.tcl : damages a scratch copy of a placed database
# ==============================================================================

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set fault $::env(CHECK_FAULT)

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set macro [lindex $macros 0]
$macro setPlacementStatus PLACED

if {$fault ni {macro_orient macro_edge}} { $macro setPlacementStatus LOCKED }

switch $fault {
  macro_orient {
    # an SRAM turned upside down
    $macro setOrient R180
    $macro setPlacementStatus LOCKED
  }
  macro_edge {
    # an SRAM lifted 5 um off the south core edge
    set box [$macro getBBox]
    $macro setLocation [$box xMin] [expr {[$box yMin] + 5 * $dbu}]
    $macro setPlacementStatus LOCKED
  }
  keepout {
    # a standard cell pushed against an SRAM, on the first site east of it
    set box  [$macro getBBox]
    set core [$block getCoreArea]
    set site [[[lindex [$block getRows] 0] getSite] getWidth]
    set x [expr {[$core xMin] + (([$box xMax] - [$core xMin] + $site - 1) / $site) * $site}]
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock] && ![string match TAPCELL* [[$inst getMaster] getName]]} {
        $inst setLocation $x [$core yMin]
        break
      }
    }
  }
  pin_order {
    # two north pins exchanged
    set first  [lindex [[$block findBTerm "s_rend0_tdata\[0\]"] getBPins] 0]
    set second [lindex [[$block findBTerm "s_rend0_tdata\[1\]"] getBPins] 0]
    set a [lindex [$first getBoxes] 0]
    set b [lindex [$second getBoxes] 0]
    set layer [$a getTechLayer]
    set box_a [list [$a xMin] [$a yMin] [$a xMax] [$a yMax]]
    set box_b [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
    odb::dbBPin_destroy $first
    odb::dbBPin_destroy $second
    set pin [odb::dbBPin_create [$block findBTerm "s_rend0_tdata\[0\]"]]
    odb::dbBox_create $pin $layer {*}$box_b
    $pin setPlacementStatus PLACED
    set pin [odb::dbBPin_create [$block findBTerm "s_rend0_tdata\[1\]"]]
    odb::dbBox_create $pin $layer {*}$box_a
    $pin setPlacementStatus PLACED
  }
  pin_side {
    # a scan port moved to the north edge
    set bterm [$block findBTerm scan_en]
    set old [lindex [$bterm getBPins] 0]
    set box [lindex [$old getBoxes] 0]
    set layer [$box getTechLayer]
    set height [expr {[$box yMax] - [$box yMin]}]
    set top [[$block getDieArea] yMax]
    set x0 [$box xMin]
    set x1 [$box xMax]
    odb::dbBPin_destroy $old
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $layer $x0 [expr {$top - $height}] $x1 $top
    $pin setPlacementStatus PLACED
  }
  signal_layer {
    # a data pin drawn on M8
    set bterm [$block findBTerm "m_defect_tdata\[0\]"]
    set old [lindex [$bterm getBPins] 0]
    set box [lindex [$old getBoxes] 0]
    set coords [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbBPin_destroy $old
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin [[$db getTech] findLayer M8] {*}$coords
    $pin setPlacementStatus PLACED
  }
  slvt_share {
    # most LVT gates moved to SLVT
    foreach inst [$block getInsts] {
      set name [[$inst getMaster] getName]
      if {![regexp {^(.*)_ASAP7_75t_L$} $name -> base] || [string match TAPCELL* $name]} continue
      set twin [$db findMaster ${base}_ASAP7_75t_SL]
      if {$twin ne "NULL"} { $inst swapMaster $twin }
    }
  }
  supply_open {
    # one flop cut from VDD
    foreach inst [$block getInsts] {
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        [$inst findITerm VDD] disconnect
        break
      }
    }
  }
  chain_break {
    # a stitched flop whose SI is tied back to its own QN
    foreach inst [$block getInsts] {
      if {![string match SDFH* [[$inst getMaster] getName]]} continue
      set scan_in [$inst findITerm SI]
      $scan_in disconnect
      $scan_in connect [[$inst findITerm QN] getNet]
      break
    }
  }
  chain_cross {
    # a core flop and a ring flop that trade their SI nets
    set core_flop ""
    set ring_flop ""
    foreach inst [$block getInsts] {
      if {![string match SDFH* [[$inst getMaster] getName]]} continue
      if {$ring_flop eq "" && [string match u_ring.* [$inst getName]]} { set ring_flop $inst }
      if {$core_flop eq "" && [string match u_front0.* [$inst getName]]} { set core_flop $inst }
    }
    set core_net [[$core_flop findITerm SI] getNet]
    set ring_net [[$ring_flop findITerm SI] getNet]
    [$core_flop findITerm SI] disconnect
    [$ring_flop findITerm SI] disconnect
    [$core_flop findITerm SI] connect $ring_net
    [$ring_flop findITerm SI] connect $core_net
  }
  plain_flop {
    # a plain flop added beside the scan flops
    odb::dbInst_create $block [$db findMaster DFFHQNx1_ASAP7_75t_L] fault_plain_flop
  }
  die_331_rows {
    # the compact's die with the 331st row that the flow's nearest-row rule
    # would take: a core of 134.028 x 89.370 um (3:2 to the nearest site) and
    # with the 2.16 um margin a die of 138.348 x 93.690 um, 12,962 um2
    $block setDieArea [odb::new_Rect 0 0 [expr {round(138.348 * $dbu)}] [expr {round(93.690 * $dbu)}]]
  }
  macro_ungated {
    # an SRAM clock pin moved from its clock gate to the gate's own clock net,
    # as the released tree stage would leave it
    set pin  [$macro findITerm clk]
    set net  [$pin getNet]
    set gate ""
    while {$gate eq ""} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      }
      if {[string match ICG* [[$driver getMaster] getName]]} {
        set gate $driver
      } else {
        set net [[$driver findITerm A] getNet]
      }
    }
    $pin disconnect
    $pin connect [[$gate findITerm CLK] getNet]
  }
  default {
    error "floorplan_faults: unknown fault $fault"
  }
}

write_db $::env(FAULT_DB)
