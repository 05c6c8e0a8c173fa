# ==============================================================================
# cts.tcl : scan net repair and the two clock trees
# ==============================================================================

set stage_input 3_4_scan_stitch.odb
source $::env(PROJECT_ROOT)/flow/load.tcl
set_thread_count 6
read_sdc $::flow_func_sdc
set_flow_rc
set_flow_dont_use

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Scan nets
# ------------------------------------------------------------------------------
# Stitching joined each QN to the next SI by placement. The enable is released
# as in the placement repair, so that the chains are timed in this session.
unset_case_analysis [get_ports scan_en]

# The scan inputs had no load before stitching, so the placement repair gave
# them no port buffer. Each gets one now.
for {set chain 0} {$chain < 8} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets [$net getName]] \
    -buffer_name scan_in_buffer$chain
}

estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
check_placement -verbose
global_connect
write_db $flow_build/3_5_scan_repair.odb

# ------------------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------------------
# The tree builder gives macros a tree of their own, which clocks them well
# ahead of their port registers. Their clock pins are taken off the root
# before the tree is built and joined to the nearest register leaf after it.
#
# Where each SRAM has a clock gate of its own (CTS_MACRO_GATES), the pin
# stays on the gate, and the gate's clock pin is taken off instead.
set sram_clock_pins {}
set sram_gates {}
set macro_gates [flow_setting CTS_MACRO_GATES 0]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  if {$macro_gates} {
    set gate ""
    foreach iterm [[$pin getNet] getITerms] {
      if {[$iterm isOutputSignal]} { set gate [$iterm getInst] }
    }
    if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
      error "cts: [$inst getName]/clk is not driven by a clock gate"
    }
    lappend sram_gates [list $pin $gate]
    [$gate findITerm CLK] disconnect
    continue
  }
  lappend sram_clock_pins [list $pin [[$pin getNet] getName]]
  $pin disconnect
}

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------
# BUFx12 throughout keeps the leaf slew low on the M5 wire model. A build
# may give the tree other buffers and clusters (CTS_BUFFERS,
# CTS_CLUSTER_SIZE).
repair_clock_inverters
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list [flow_setting CTS_BUFFERS BUFx12_ASAP7_75t_L] \
  -sink_clustering_enable \
  -sink_clustering_size [flow_setting CTS_CLUSTER_SIZE 20] \
  -sink_clustering_max_diameter 40 \
  -balance_levels \
  -apply_ndr none \
  -repair_clock_nets

# ------------------------------------------------------------------------------
# SRAM clock pins on the register tree
# ------------------------------------------------------------------------------
proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A leaf of the register tree is a tree buffer whose output reaches flops
# directly, on the clk tree and not below a clock gate. The leaves that feed
# the clock gates arrive earlier.
set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_* [$inst getName]]} continue
  set output [$inst findITerm Y]
  set net [$output getNet]
  set above [[$inst findITerm A] getNet]
  set root ""
  while {$root eq ""} {
    set driver ""
    foreach iterm [$above getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} {
      foreach bterm [$above getBTerms] { set root [$bterm getName] }
      if {$root eq ""} { set root none }
    } elseif {[string match ICG* [[$driver getMaster] getName]]} {
      set root gated
    } else {
      set above [[$driver findITerm A] getNet]
    }
  }
  set flops 0
  foreach iterm [$net getITerms] {
    if {[string match SDF* [[[$iterm getInst] getMaster] getName]]} { incr flops }
  }
  if {$root eq "clk" && $flops} { lappend leaves [list $inst $net] }
}
puts "cts: [llength $leaves] leaves of clk"

# Each SRAM clock pin loads as much as 40 flops, so it gets a leaf buffer of
# its own, beside the nearest register leaf and driven from the same net.
set dbu [$block getDbUnitsPerMicron]
foreach entry $sram_clock_pins {
  lassign $entry pin old_net
  lassign [center [$pin getBBox]] x y
  set best ""
  set best_distance 1e18
  foreach leaf $leaves {
    lassign $leaf inst net
    lassign [center [$inst getBBox]] lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $leaf
    }
  }
  lassign $best inst net
  set parent [[$inst findITerm A] getNet]
  set sram [[$pin getInst] getName]
  $pin connect $parent
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net [get_nets [$parent getName]] \
    -load_pins [get_pins $sram/clk] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name clkbuf_sram_[regsub -all {[^A-Za-z0-9]} $sram _] \
    -net_name clknet_sram_[regsub -all {[^A-Za-z0-9]} $sram _]
  puts [format "cts: %s/clk on its own buffer from %s, beside %s (%.1f um)" $sram [$parent getName] \
    [$inst getName] [expr {$best_distance / double($dbu)}]]
}

# A gated SRAM's gate is clocked from the net CTS_MACRO_GATE_LEVELS tree
# levels above the nearest register leaf, so that the gate's delay is made
# up, and drives a clock buffer beside the macro's pin, since the gate cell
# alone would give the 25 fF pin a slew of about 220 ps at TT.
foreach entry $sram_gates {
  lassign $entry pin gate
  lassign [center [$pin getBBox]] x y
  set best ""
  set best_distance 1e18
  foreach leaf $leaves {
    lassign $leaf inst net
    lassign [center [$inst getBBox]] lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $leaf
    }
  }
  lassign $best inst net
  set tap [[$inst findITerm A] getNet]
  for {set level 1} {$level < [flow_setting CTS_MACRO_GATE_LEVELS 1]} {incr level} {
    set driver ""
    foreach iterm [$tap getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
    set tap [[$driver findITerm A] getNet]
  }
  set sram [[$pin getInst] getName]
  set name [regsub -all {[^A-Za-z0-9]} $sram _]
  [$gate findITerm CLK] connect $tap
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net [get_nets [[$pin getNet] getName]] \
    -load_pins [get_pins $sram/clk] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name clkbuf_sram_$name -net_name clknet_sram_$name
  puts [format "cts: %s/clk on its gate %s, clocked from %s near %s (%.1f um), and a buffer of its own" \
    $sram [$gate getName] [$tap getName] [$inst getName] [expr {$best_distance / double($dbu)}]]
}

# The tree builder takes the register clock gates as sinks with insertion
# delay and clocks the registers behind them about 45 ps ahead of the
# ungated ones. With most registers gated, the mean arrival then moves so far
# ahead that the port registers, which are ungated, fall outside the port
# budgets' skew. A build may give each register clock gate a clock buffer of
# its own (CTS_GATE_BUFFER) in front of its clock pin.
set gate_buffer [flow_setting CTS_GATE_BUFFER {}]
if {$gate_buffer ne ""} {
  set sram_gate_names [lmap entry $sram_gates {[lindex $entry 1] getName}]
  set buffered 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [$inst getName] in $sram_gate_names} continue
    set clock [$inst findITerm CLK]
    lassign [$clock getAvgXY] found x y
    set name [regsub -all {[^A-Za-z0-9]} [$inst getName] _]
    insert_buffer -buffer_cell $gate_buffer -net [get_nets [[$clock getNet] getName]] \
      -load_pins [get_pins [$inst getName]/CLK] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name clkbuf_gate_$name -net_name clknet_gate_$name
    incr buffered
  }
  puts "cts: $buffered register clock gates on a $gate_buffer of their own"
}

# ------------------------------------------------------------------------------
# Registers on one leaf
# ------------------------------------------------------------------------------
# A speed grade may list register groups whose members must share a leaf,
# such as the bias registers of an offset loop, where the tree's spread
# between leaves falls on every path of the loop. Each group joins the leaf
# net that already clocks most of it.
foreach pattern [flow_setting CTS_SHARED_LEAF {}] {
  set clock_pins [lmap cell [get_cells $pattern] {[sta::sta_to_db_inst $cell] findITerm CLK}]
  set counts [dict create]
  foreach pin $clock_pins { dict incr counts [[$pin getNet] getName] }
  set shared [lindex [lsort -stride 2 -index 1 -integer -decreasing [lsort -stride 2 -index 0 $counts]] 0]
  set moved 0
  foreach pin $clock_pins {
    if {[[$pin getNet] getName] eq $shared} continue
    $pin disconnect
    $pin connect [$block findNet $shared]
    incr moved
  }
  puts "cts: [llength $clock_pins] registers of $pattern on leaf net $shared, $moved moved from [expr {[dict size $counts] - 1}] other leaves"
}

# ------------------------------------------------------------------------------
# Registers on a buffer of their own
# ------------------------------------------------------------------------------
# A speed grade may list registers that get a clock buffer of their own
# beside them, driven from their leaf net, such as a lone register by a pin
# whose long wire would slow its leaf.
foreach pattern [flow_setting CTS_OWN_BUFFER {}] {
  foreach cell [get_cells $pattern] {
    set iterm [[sta::sta_to_db_inst $cell] findITerm CLK]
    set net [$iterm getNet]
    lassign [$iterm getAvgXY] found x y
    set sink [[$iterm getInst] getName]
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net [get_nets [$net getName]] -load_pins [get_pins $sink/CLK] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name clkbuf_own_[regsub -all {[^A-Za-z0-9]} $sink _] \
      -net_name clknet_own_[regsub -all {[^A-Za-z0-9]} $sink _]
    puts "cts: $sink/CLK on its own buffer from [$net getName]"
  }
}

# ------------------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------------------
detailed_placement
check_placement -verbose
global_connect
write_db $flow_build/4_1_cts.odb

set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -setup -corner slow
report_clock_skew -hold -corner fast
report_worst_slack -max
report_worst_slack -min
