# ==============================================================================
# floorplan.tcl : die and core outline from the synthesized netlist
# ==============================================================================

set stage_reads_lef 1
source $::env(PROJECT_ROOT)/flow/load.tcl

read_verilog $flow_build/1_synth.v
link_design kindula_ddc
read_sdc $::flow_func_sdc

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------
# The core is a 3:2 rectangle at 54% utilization of the synthesized netlist,
# macros included, counted by footprint. Rows are 0.270 um and sites 0.054 um.
set utilization  0.54
set aspect       1.5
set row_height   0.270
set site_width   0.054
set core_margin  2.160

set netlist_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set netlist_area [expr {$netlist_area + [$master getWidth] * [$master getHeight] / 1e6}]
}
# Of the row counts around the ideal height, the one whose outline comes
# closest to the utilization is taken. A speed grade that takes another
# grade's slot gives that core instead, as "width height" in FLOORPLAN_CORE.
if {[info exists ::env(FLOORPLAN_CORE)] && $::env(FLOORPLAN_CORE) ne ""} {
  lassign $::env(FLOORPLAN_CORE) core_width core_height
  if {abs($core_height / $row_height - round($core_height / $row_height)) > 1e-6 ||
      abs($core_width / $site_width - round($core_width / $site_width)) > 1e-6} {
    error "floorplan: FLOORPLAN_CORE $::env(FLOORPLAN_CORE) is not a whole number of rows and sites"
  }
} else {
  set core_area   [expr {$netlist_area / $utilization}]
  set ideal_rows  [expr {sqrt($core_area / $aspect) / $row_height}]
  set best_error  1.0
  foreach rows [list [expr {int(floor($ideal_rows))}] [expr {int(ceil($ideal_rows))}]] {
    set height [expr {$rows * $row_height}]
    set width  [expr {round($height * $aspect / $site_width) * $site_width}]
    set error  [expr {abs($netlist_area / ($width * $height) - $utilization)}]
    if {$error < $best_error} {
      set best_error  $error
      set core_height $height
      set core_width  $width
    }
  }
}
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: netlist %.1f um2, core %.3f x %.3f um, utilization %.2f%%" \
  $netlist_area $core_width $core_height [expr {100.0 * $netlist_area / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl

write_db $flow_build/2_1_floorplan.odb
