# ==============================================================================
# ir_estimate.tcl : static drop of a placed trial, for choosing an outline
# ==============================================================================
# An estimate for trial placements, which have no routing and so no sign-off
# power or IR figure; the sign-off command's ir check on the routed layout
# decides. It reads a placed database (IR_DB) with its grid, and:
#   - takes each standard cell's power from OpenSTA at TT with one toggle
#     rate on every net (IR_ACTIVITY, default 0.1) and the clock at its
#     period, then scales the cells' total to IR_CELL_MW, the standard cells'
#     share of the workload power at sign-off;
#   - gives each SRAM its power from IR_MACRO_MW ("master mW ...");
#   - feeds each supply net only at the points of IR_SOURCES, a file of
#     lines "NET x y" (um) on the M9 straps, 1.6 um squares;
#   - prints the worst drop of each net in mV and % of 0.7 V, and writes the
#     voltage map (IR_OUT/NET.voltage.csv).
# M8 and M9 have no resistance in the platform; they get that of M7, whose
# strap width and sheet they share in this grid.

set platform $::env(FLOW_HOME)/platforms/asap7
set out      $::env(IR_OUT)
file mkdir $out
set activity [expr {[info exists ::env(IR_ACTIVITY)] ? $::env(IR_ACTIVITY) : 0.1}]

foreach vt {L SL R} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set date [dict get {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} $group]
    set file $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_TT_nldm_${date}.lib
    if {[file exists $file.gz]} { set file $file.gz }
    read_liberty $file
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeram7_128x64.lib
read_db $::env(IR_DB)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set m7    [[$tech findLayer M7] getResistance]
foreach layer {M8 M9} { [$tech findLayer $layer] setResistance $m7 }

create_clock -name clk -period 888 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_power_activity -global -activity $activity
set_power_activity -input -activity $activity

# ------------------------------------------------------------------------------
# Instance power
# ------------------------------------------------------------------------------
set macro_mw [dict create {*}$::env(IR_MACRO_MW)]
set cell_total 0.0
set powers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set sta_inst [sta::find_instance [$inst getName]]
  if {$sta_inst eq "NULL"} continue
  set watts [lindex [sta::instance_power $sta_inst [sta::cmd_scene]] 3]
  lappend powers $inst $watts
  set cell_total [expr {$cell_total + $watts}]
}
set scale [expr {$::env(IR_CELL_MW) * 1e-3 / $cell_total}]
foreach {inst watts} $powers { psm::set_inst_power $inst [sta::cmd_scene] [expr {$watts * $scale}] }
set macros 0.0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} continue
  if {![dict exists $macro_mw $master]} { error "ir_estimate: no power for $master" }
  psm::set_inst_power $inst [sta::cmd_scene] [expr {[dict get $macro_mw $master] * 1e-3}]
  set macros [expr {$macros + [dict get $macro_mw $master]}]
}
puts [format "ir_estimate: cells %.2f mW at activity %s scaled by %.3f to %.2f mW, SRAMs %.2f mW" \
  [expr {$cell_total * 1e3}] $activity $scale $::env(IR_CELL_MW) $macros]

# ------------------------------------------------------------------------------
# Feed points
# ------------------------------------------------------------------------------
# The solver feeds a net over its pins, so each net's M9 pins become plain
# straps and a new pin holds the feed points.
set sources [dict create]
set file [open $::env(IR_SOURCES)]
foreach line [split [read $file] "\n"] {
  if {[llength $line] != 3} continue
  lassign $line net x y
  dict lappend sources $net [list $x $y]
}
close $file

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net_name eq "VDD"} {
    set_pdnsim_net_voltage -net VDD -voltage 0.7
  } else {
    set_pdnsim_net_voltage -net VSS -voltage 0
  }
  set wire [odb::dbSWire_create $net ROUTED]
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $pin
    }
  }
  set port [lindex [$net getBTerms] 0]
  set pin [odb::dbBPin_create $port]
  set half [expr {round(0.8 * $dbu)}]
  foreach point [dict get $sources $net_name] {
    lassign $point x y
    set cx [expr {round($x * $dbu)}]
    set cy [expr {round($y * $dbu)}]
    odb::dbBox_create $pin [$tech findLayer M9] [expr {$cx - $half}] [expr {$cy - $half}] [expr {$cx + $half}] [expr {$cy + $half}]
  }
  $pin setPlacementStatus FIRM
  puts "ir_estimate: $net_name fed at [llength [dict get $sources $net_name]] points"
}

foreach net_name {VDD VSS} {
  analyze_power_grid -net $net_name -voltage_file $out/$net_name.voltage.csv
  set worst 0.0
  set worst_at ""
  set file [open $out/$net_name.voltage.csv]
  gets $file
  while {[gets $file line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] < 5} continue
    set volts [lindex $fields end]
    set drop [expr {$net_name eq "VDD" ? 0.7 - $volts : $volts}]
    if {$drop > $worst} { set worst $drop; set worst_at [format "%s (%s, %s um)" [lindex $fields 0] [lindex $fields 3] [lindex $fields 4]] }
  }
  close $file
  puts [format "ir_estimate: %s worst drop %.2f mV, %.2f%% of 0.7 V, at %s" $net_name [expr {$worst * 1e3}] \
    [expr {100 * $worst / 0.7}] $worst_at]
}
