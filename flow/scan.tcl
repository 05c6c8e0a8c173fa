# ==============================================================================
# scan.tcl : every flop replaced by its scan twin
# ==============================================================================

set stage_input 2_5_pdn.odb
source $::env(PROJECT_ROOT)/flow/load.tcl

set db    [ord::get_db]
set block [ord::get_db_block]

# DFFHQN and SDFH share CLK, D and QN, and SDFH with SE low is the same flop.
# The falling-edge DFFLQN of the ring's update register becomes SDFL alike.
# odb can't swap masters with different pins, so each flop is built anew
# under its own name. SE joins scan_en. Until the chains are stitched, SI
# takes the flop's own QN, so a shift holds the flop's value.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFF(H|L)QNx([0-9])_ASAP7_75t_(L|SL)$} $master -> edge drive vt]} continue
  set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} { error "scan: no scan twin for $master" }
  set name   [$inst getName]
  set clock  [[$inst findITerm CLK] getNet]
  set data   [[$inst findITerm D] getNet]
  set output [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $name]
  [$flop findITerm CLK] connect $clock
  [$flop findITerm D]   connect $data
  [$flop findITerm QN]  connect $output
  [$flop findITerm SE]  connect $scan_enable
  [$flop findITerm SI]  connect $output
  incr swapped
}
global_connect

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
set plain 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(SDFH|SDFL|ICG)} [$master getName]]} continue
  if {[regexp {^(DFF|DHL|DLL|SDF)} [$master getName]]} {
    puts "scan: [$inst getName] ([$master getName]) has no scan twin"
    incr plain
  }
}
if {$plain} { error "scan: $plain flops left without scan" }
puts "scan: $swapped flops replaced by SDFH or SDFL"

write_db $flow_build/2_6_scan.odb
