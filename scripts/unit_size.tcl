# ============================================================================
# unit_size.tcl : cells and area by unit from hierarchical synthesis
# ============================================================================
# Run as: tclsh scripts/unit_size.tcl synth_stat.txt (make unit-size)

set stat_file [lindex $argv 0]
set channel [open $stat_file]
set text [read $channel]
close $channel

# Local figures of each module
# ORFS gives every instance its own module, named after its instance path.
set local [dict create]
set module ""
set top_cells ""
set top_area ""
foreach line [split $text "\n"] {
  if {[regexp {^=== (.+) ===$} $line -> name]} {
    set module [expr {$name eq "design hierarchy" ? "" : $name}]
    continue
  }
  if {$module ne "" && [regexp {^\s+([0-9]+)\s+([0-9.Ee+-]+) cells$} $line -> count area]} {
    dict set local $module [list $count $area 0 0.0 0]
    continue
  }
  if {$module ne "" && [regexp {^\s+([0-9]+)\s+([0-9.Ee+-]+)\s+(fakeram\S*)$} $line -> count area macro]} {
    lassign [dict get $local $module] cells cell_area macros macro_area flops
    dict set local $module [list $cells $cell_area $count $area $flops]
    continue
  }
  if {$module ne "" && [regexp {^\s+([0-9]+)\s+[0-9.Ee+-]+\s+(DFF|SDF)\S*_ASAP7_\S+$} $line -> count]} {
    lassign [dict get $local $module] cells cell_area macros macro_area flops
    dict set local $module [list $cells $cell_area $macros $macro_area [expr {$flops + $count}]]
    continue
  }
  if {[regexp {^\s+([0-9]+)\s+([0-9.Ee+-]+) kindula_ddc$} $line -> count area]} {
    set top_cells $count
    set top_area  $area
  }
}
if {![dict size $local] || $top_cells eq ""} {
  error "unit_size: no module figures or no design hierarchy total in $stat_file"
}

# Units by instance path
set units {
  {aligner                        {u_frontB.u_aligner}}
  {"edge FIR, taps and control"   {u_frontB.u_fir}}
  {"edge FIR, 2 lanes"            {u_frontB.u_fir.u_lane0 u_frontB.u_fir.u_lane1}}
  {"offset loop"                  {u_frontB.u_loop}}
  {"front pipeline registers"     {u_frontB}}
  {"line buffer control"          {u_backB.u_line_buffer}}
  {comparator                     {u_backB.u_comparator}}
  {"defect packer, record FIFO"   {u_backB.u_packer u_backB.u_record_fifo}}
  {"back pipeline registers"      {u_backB}}
  {"record merge"                 {u_merge}}
  {"kernel table"                 {u_kernel}}
  {"register ring"                {u_ring}}
  {settings                       {u_settings}}
  {"reset synchronizers"          {u_core_reset u_ring_reset}}
  {"top level"                    {""}}
}

# The longest matching root names the unit, so a lane is not counted with its FIR.
proc unit_of {path beam} {
  set best ""
  set best_length -1
  foreach unit $::units {
    lassign $unit title roots
    foreach root $roots {
      set root [string map [list B $beam] $root]
      if {$root eq ""} {
        set match 1
      } else {
        set match [expr {$path eq $root || [string match "$root.*" $path]}]
      }
      if {$match && [string length $root] > $best_length} {
        set best $title
        set best_length [string length $root]
      }
    }
  }
  return $best
}

set totals [dict create]
set sum_cells 0
set sum_macros 0
foreach module [dict keys $local] {
  lassign [dict get $local $module] cells area macros macro_area flops
  set path [expr {[string first "\$kindula_ddc." $module] >= 0 ? [lindex [split $module "\$"] 1] : $module}]
  set path [string range $path [string length "kindula_ddc."] end]
  if {$module eq "kindula_ddc"} { set path "" }
  set beam shared
  if {[regexp {^u_(front|back)([01])} $path -> side number]} { set beam $number }
  set unit [unit_of $path [expr {$beam eq "shared" ? "X" : $beam}]]
  if {$unit eq ""} { error "unit_size: module $module belongs to no unit" }
  dict lappend totals $unit [list $beam [expr {$cells - $macros}] [expr {$area - $macro_area}] $macros $flops]
  incr sum_cells $cells
  incr sum_macros $macros
}
if {$sum_cells != $top_cells} {
  error "unit_size: modules add up to $sum_cells cells, the design hierarchy to $top_cells"
}

# Table
puts [format "%-28s %8s %8s %8s %10s %6s %6s" unit beam0 beam1 cells area_um2 flops macros]
set grand_cells 0
set grand_area 0.0
set grand_flops 0
foreach unit $units {
  set title [lindex $unit 0]
  if {![dict exists $totals $title]} { error "unit_size: no module for unit $title" }
  set per_beam [dict create 0 0 1 0 shared 0]
  set cells 0
  set area 0.0
  set macros 0
  set flops 0
  foreach item [dict get $totals $title] {
    lassign $item beam count item_area item_macros item_flops
    dict incr per_beam $beam $count
    incr cells $count
    set area [expr {$area + $item_area}]
    incr macros $item_macros
    incr flops $item_flops
  }
  set beam0 [expr {[dict get $per_beam shared] ? "." : [dict get $per_beam 0]}]
  set beam1 [expr {[dict get $per_beam shared] ? "." : [dict get $per_beam 1]}]
  puts [format "%-28s %8s %8s %8d %10.1f %6d %6d" $title $beam0 $beam1 $cells $area $flops $macros]
  incr grand_cells $cells
  set grand_area [expr {$grand_area + $area}]
  incr grand_flops $flops
}
puts [format "%-28s %8s %8s %8d %10.1f %6d %6d" "standard cells, total" "" "" $grand_cells $grand_area $grand_flops $sum_macros]
puts [format "unit_size: hierarchical total %d cells with %d macros, %.1f um2 with macros" $top_cells $sum_macros $top_area]
