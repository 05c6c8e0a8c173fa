# ==============================================================================
# top_clock.tcl : internal slack behind a top clock path
# ==============================================================================

# Paths are taken from the project's root. One sta session times one layout at
# one corner, either alone (TOP_CLOCK_PART alone) or behind the top clock path
# (top). A last session (report) reads the four results of a layout.
set script_path [file normalize [info script]]
cd [file dirname $script_path]/..
set part     $::env(TOP_CLOCK_PART)
set handoff  [expr {[info exists ::env(TOP_CLOCK_HANDOFF)] ? $::env(TOP_CLOCK_HANDOFF) : "build/handoff"}]
set sdc      [expr {[info exists ::env(TOP_CLOCK_SDC)] ? $::env(TOP_CLOCK_SDC) : "constraints/func.sdc"}]
set out      [expr {[info exists ::env(TOP_CLOCK_DIR)] ? $::env(TOP_CLOCK_DIR) : "build/top_clock"}]
set design   [expr {[info exists ::env(TOP_CLOCK_NAME)] ? $::env(TOP_CLOCK_NAME) : "kindula_ddc"}]
set fault    [expr {[info exists ::env(TOP_CLOCK_FAULT)] ? $::env(TOP_CLOCK_FAULT) : ""}]
set platform $::env(FLOW_HOME)/platforms/asap7

# Top clock path in front of clk
# Nine BUFx12 stages, each driving 90 um of M7 (12.5 ohm and 0.147 fF per um)
# to the next. The last stage sits at the block and drives its clk pin with
# 42 fF of the top's route there, which gives the 60 ps clock-slew limit at
# SS. Since the pin is on that stage's output, the transition at its output
# is the one at the pin. TOP_CLOCK_PIN_FF sets another load there (94 fF
# gives 60 ps at FF).
set stage_cell   BUFx12_ASAP7_75t_L
set stage_count  9
set stage_ohms   1128.0
set stage_ff     13.2
set source_ohms  10.0
set source_ff    1.0
set last_cell    BUFx12_ASAP7_75t_L
set pin_ff       [expr {[info exists ::env(TOP_CLOCK_PIN_FF)] ? $::env(TOP_CLOCK_PIN_FF) : 42.0}]

# A figure of the alone session agrees with the sign-off's within this margin.
set agree_ps     0.05

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

proc ps {seconds} { expr {$seconds * 1e12} }
proc user_ps {value} { ps [sta::time_ui_sta $value] }

proc need_file {path} {
  if {![file readable $path]} { fail "missing file $path" }
  return $path
}

proc read_corner_libraries {corner_tag} {
  upvar #0 platform platform
  foreach vt {L SL} {
    foreach file [list AO_${vt}VT_${corner_tag}_nldm_211120.lib.gz INVBUF_${vt}VT_${corner_tag}_nldm_220122.lib.gz \
                       OA_${vt}VT_${corner_tag}_nldm_211120.lib.gz SIMPLE_${vt}VT_${corner_tag}_nldm_211120.lib.gz \
                       SEQ_${vt}VT_${corner_tag}_nldm_220123.lib] {
      read_liberty [need_file $platform/lib/NLDM/asap7sc7p5t_$file]
    }
  }
  read_liberty [need_file $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_${corner_tag}_nldm_220123.lib]
  read_liberty [need_file $platform/lib/NLDM/fakeram_256x64.lib]
  read_liberty [need_file $platform/lib/NLDM/fakeram7_128x64.lib]
}

# ==============================================================================
# Wrapper netlist
# ==============================================================================
# The wrapper has the block's ports under the same names. Every port but clk
# goes straight to the block; clk passes the stages first.
proc block_ports {netlist} {
  set channel [open $netlist]
  set ports {}
  set inside 0
  while {[gets $channel line] >= 0} {
    if {!$inside} {
      set inside [regexp {^module kindula_ddc \(} $line]
      continue
    }
    if {[regexp {^\s*(input|output)\s+(\[[0-9]+:[0-9]+\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;\s*$} $line -> direction range name]} {
      lappend ports [list $direction [string trim $range] $name]
    } elseif {[regexp {^\s*(wire|[A-Za-z0-9_]+\s+[\\A-Za-z0-9_])} $line] && [llength $ports]} {
      break
    } elseif {[string trim $line] ne "" && ![regexp {^\s*[A-Za-z0-9_\[\]]+[,);]*\s*$} $line]} {
      close $channel
      fail "unparsed line in the port list of $netlist: $line"
    }
  }
  close $channel
  if {![llength $ports] || ![llength [lsearch -all -index 2 -exact $ports clk]]} { fail "no port list with clk in $netlist" }
  return $ports
}

proc write_wrapper {ports path} {
  upvar #0 stage_cell stage_cell stage_count stage_count last_cell last_cell
  set channel [open $path w]
  puts $channel "// Written by scripts/top_clock.tcl: the block behind a top clock path."
  puts $channel "module kindula_ddc_top ([join [lmap port $ports { lindex $port 2 }] {, }]);"
  foreach port $ports { puts $channel "  [lindex $port 0] [lindex $port 1] [lindex $port 2];" }
  for {set stage 1} {$stage <= $stage_count} {incr stage} { puts $channel "  wire top_clock_$stage;" }
  for {set stage 1} {$stage <= $stage_count} {incr stage} {
    set cell  [expr {$stage == $stage_count ? $last_cell : $stage_cell}]
    set input [expr {$stage == 1 ? "clk" : "top_clock_[expr {$stage - 1}]"}]
    puts $channel "  $cell top_clock_buffer_$stage (.A($input), .Y(top_clock_$stage));"
  }
  set connections [lmap port $ports {
    set name [lindex $port 2]
    format ".%s(%s)" $name [expr {$name eq "clk" ? "top_clock_$stage_count" : $name}]
  }]
  puts $channel "  kindula_ddc u_block ([join $connections {, }]);"
  puts $channel "endmodule"
  close $channel
}

# ==============================================================================
# Wrapper parasitics
# ==============================================================================
# read_spef -path gives the block's nets, but a net that crosses the block's
# boundary is left partly annotated, because its driver or its port is
# outside. Each such net is written again here at the wrapper's level with the
# block's own resistors and capacitors, its port node joined to the wrapper's
# port, or for clk to the last stage's output. Coupling capacitors to other
# nets count as grounded, as the timer counts them in the block alone.
proc pf {femtofarads} { format %.6g [expr {$femtofarads * 1e-3}] }

proc write_stage_net {channel net driver driver_cell load load_cell ohms femtofarads} {
  set driver_kind [expr {$driver_cell eq "" ? "*P $driver I" : "*I $driver O *D $driver_cell"}]
  puts $channel "\n*D_NET $net [pf $femtofarads]"
  puts $channel "*CONN\n$driver_kind\n*I $load I *D $load_cell"
  puts $channel "*CAP\n1 $driver [pf [expr {$femtofarads / 2}]]\n2 $load [pf [expr {$femtofarads / 2}]]"
  puts $channel "*RES\n1 $driver $load $ohms\n*END"
}

proc write_port_net {channel lines names} {
  upvar #0 stage_count stage_count last_cell last_cell pin_ff pin_ff
  regexp {^\*D_NET \*([0-9]+) } [lindex $lines 0] -> own
  set port {}
  set pins {}
  foreach line $lines {
    if {[regexp {^\*P (\S+) ([IOB])$} $line -> name direction]} {
      if {$port ne ""} { fail "the block's net *$own reaches two ports" }
      set port $name
    }
    if {[regexp {^\*I (\*[0-9]+:\S+) } $line -> token]} { dict set pins $token 1 }
  }
  if {$port eq ""} { fail "no port in the block's net *$own" }
  set clock [expr {$port eq "clk"}]
  set net   [expr {$clock ? "top_clock_$stage_count" : $port}]
  set pin   [expr {$clock ? "top_clock_buffer_$stage_count:Y" : $port}]

  # one node of the block's net, or {} for a node of another net
  set node_name {{token} {
    upvar own own net net pin pin port port pins pins names names
    if {$token eq $port} { return $pin }
    if {![string match {\**} $token]} { return {} }
    if {![regexp {^\*([0-9]+):(\S+)$} $token -> id index]} { return -code error "node $token" }
    if {$id eq $own} { return $net:$index }
    if {[dict exists $pins $token]} { return u_block/[dict get $names $id]:$index }
    return {}
  }}

  set section {}
  set connections {}
  set capacitors {}
  set resistors {}
  set total 0.0
  foreach line [lrange $lines 1 end] {
    if {$line in {*CONN *CAP *RES}} { set section $line; continue }
    if {$line eq "" || $line eq "*END"} continue
    set fields [regexp -all -inline {\S+} $line]
    switch -- $section/[llength $fields] {
      *CONN/3 {
        if {[lindex $fields 0] ne "*P"} { return -code error $line }
        if {$clock} { lappend connections "*I $pin O *D $last_cell" } else { lappend connections $line }
      }
      *CONN/5 {
        lassign $fields kind token direction mark cell
        if {$kind ne "*I" || $mark ne "*D"} { return -code error $line }
        lappend connections "*I [apply $node_name $token] $direction *D $cell"
      }
      *CAP/3 - *CAP/4 {
        set value [lindex $fields end]
        set nodes [lmap token [lrange $fields 1 end-1] { apply $node_name $token }]
        set node [lindex [lsearch -all -inline -not -exact $nodes {}] 0]
        if {$node eq ""} { return -code error $line }
        lappend capacitors [list $node $value]
        set total [expr {$total + $value}]
      }
      *RES/4 {
        lassign $fields index first second value
        set nodes [list [apply $node_name $first] [apply $node_name $second]]
        if {{} in $nodes} { return -code error $line }
        lappend resistors [list {*}$nodes $value]
      }
      default { return -code error $line }
    }
  }
  if {$clock} {
    lappend capacitors [list $pin [pf $pin_ff]]
    set total [expr {$total + [pf $pin_ff]}]
  }

  puts $channel "\n*D_NET $net [format %.6g $total]"
  puts $channel "*CONN\n[join $connections \n]\n*CAP"
  set index 0
  foreach capacitor $capacitors { puts $channel "[incr index] [join $capacitor]" }
  puts $channel "*RES"
  set index 0
  foreach resistor $resistors { puts $channel "[incr index] [join $resistor]" }
  puts $channel "*END"
  return $clock
}

proc write_wrapper_parasitics {block_spef path} {
  upvar #0 stage_cell stage_cell stage_count stage_count stage_ohms stage_ohms stage_ff stage_ff \
           source_ohms source_ohms source_ff source_ff last_cell last_cell
  set input  [open $block_spef]
  set output [open $path w]

  # header
  set units {}
  while {[gets $input line] >= 0 && $line ne "*NAME_MAP"} {
    if {[regexp {^\*(C_UNIT|R_UNIT|DIVIDER|DELIMITER|BUS_DELIMITER)\s+(.*)$} $line -> key value]} { dict set units $key [string trim $value] }
    puts $output [expr {[regexp {^\*DESIGN\s} $line] ? "*DESIGN \"kindula_ddc_top\"" : $line}]
  }
  set expected {C_UNIT {1 PF} R_UNIT {1 OHM} DIVIDER / DELIMITER : BUS_DELIMITER {[]}}
  dict for {key value} $expected {
    if {![dict exists $units $key] || [dict get $units $key] ne $value} { fail "$block_spef: *$key is not $value" }
  }

  # names
  set names {}
  while {[gets $input line] >= 0 && $line ne "*PORTS"} {
    if {[regexp {^\*([0-9]+) (\S+)$} $line -> id name]} {
      dict set names $id $name
    } elseif {$line ne ""} {
      fail "$block_spef: unparsed name line: $line"
    }
  }

  # stages of the top clock path
  write_stage_net $output clk clk "" top_clock_buffer_1:A $stage_cell $source_ohms $source_ff
  for {set stage 1} {$stage < $stage_count} {incr stage} {
    set load_cell [expr {$stage + 1 == $stage_count ? $last_cell : $stage_cell}]
    write_stage_net $output top_clock_$stage top_clock_buffer_$stage:Y $stage_cell \
      top_clock_buffer_[expr {$stage + 1}]:A $load_cell $stage_ohms $stage_ff
  }

  # block nets that reach a port
  set written 0
  set clock_written 0
  set lines {}
  set has_port 0
  while {[gets $input line] >= 0} {
    if {[regexp {^\*D_NET\s} $line]} {
      set lines [list $line]
      set has_port 0
      continue
    }
    if {![llength $lines]} continue
    lappend lines $line
    if {[regexp {^\*P\s} $line]} { set has_port 1 }
    if {$line ne "*END"} continue
    if {$has_port} {
      if {[catch { write_port_net $output $lines $names } clock]} { fail "$block_spef: unparsed line in a port net: $clock" }
      incr written
      incr clock_written $clock
    }
    set lines {}
  }
  close $input
  close $output
  if {!$clock_written} { fail "$block_spef: no net of the clk port" }
  return $written
}

# ==============================================================================
# Report session
# ==============================================================================
# Reads the four results of one layout, prints them with the difference and
# the sign-off's recorded figures, and fails on a missing figure or on
# negative internal slack behind the top path.
if {$part eq "report"} {
  set keys {part corner netlist annotation endpoints worst insertion transition}
  foreach corner {SS FF} {
    foreach side {alone top} {
      set path [need_file $out/${side}_$corner.txt]
      set channel [open $path]
      while {[gets $channel line] >= 0} {
        if {[catch {llength $line}] || [lindex $line 0] ni $keys} { close $channel; fail "unparsed line in $path: $line" }
        switch [lindex $line 0] {
          worst     { dict set result $side $corner worst [lindex $line 1] [lrange $line 2 end] }
          endpoints { dict set result $side $corner endpoints [lindex $line 1] [lindex $line 2] }
          default   { dict set result $side $corner [lindex $line 0] [lrange $line 1 end] }
        }
      }
      close $channel
      foreach key {netlist annotation worst endpoints} {
        if {![dict exists $result $side $corner $key]} { fail "no $key in $path" }
      }
      foreach check {setup hold} {
        if {![dict exists $result $side $corner worst $check]} { fail "no worst $check in $path" }
      }
    }
  }

  # sign-off's recorded figures of this layout
  set recorded {}
  set channel [open [need_file runs/signoff.csv]]
  while {[gets $channel line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] != 3} { close $channel; fail "unparsed line in runs/signoff.csv: $line" }
    lassign $fields name figure value
    if {$name eq $design} { dict set recorded $figure $value }
  }
  close $channel
  foreach figure {setup_slack_ns hold_slack_ns} {
    if {![dict exists $recorded $figure] || ![string is double -strict [dict get $recorded $figure]]} {
      fail "no $figure of $design in runs/signoff.csv"
    }
  }

  puts "Top clock path of $design, views in $handoff"
  puts ""
  set failed {}
  foreach corner {SS FF} {
    foreach key {netlist annotation} {
      if {[dict get $result alone $corner $key] ne [dict get $result top $corner $key]} {
        lappend failed "$corner: $key differs between alone ([dict get $result alone $corner $key]) and top ([dict get $result top $corner $key])"
      }
    }
    foreach check {setup hold} {
      if {[dict get $result alone $corner endpoints $check] != [dict get $result top $corner endpoints $check]} {
        lappend failed "$corner: internal $check endpoints alone [dict get $result alone $corner endpoints $check], top [dict get $result top $corner endpoints $check]"
      }
    }
    foreach key {insertion transition} {
      if {![dict exists $result top $corner $key]} { fail "no $key in $out/top_$corner.txt" }
    }
    lassign [dict get $result top $corner insertion] late early
    lassign [dict get $result top $corner transition] pin_rise pin_fall inside
    puts [format "%s: top path insertion %.1f ps late, %.1f ps early; transition at the clk pin %.1f ps rise, %.1f ps fall, %.1f ps at the block's first clock cells" \
      $corner $late $early $pin_rise $pin_fall $inside]
    lassign [dict get $result alone $corner transition] pin_rise pin_fall inside
    puts [format "%s: alone, transition at the clk port %.1f ps rise, %.1f ps fall, %.1f ps at the block's first clock cells" \
      $corner $pin_rise $pin_fall $inside]
  }
  puts ""
  puts [format "%-6s %-6s %10s %10s %10s  %-8s %s" corner check "alone ps" "top ps" "top-alone" check endpoint]
  foreach corner {SS FF} {
    foreach check {setup hold} {
      lassign [dict get $result alone $corner worst $check] alone_slack role endpoint start
      lassign [dict get $result top $corner worst $check] top_slack top_role top_endpoint top_start
      puts [format "%-6s %-6s %10.3f %10.3f %+10.3f  %-8s %s" $corner $check $alone_slack $top_slack \
        [expr {$top_slack - $alone_slack}] $role "$endpoint (alone), from $start"]
      puts [format "%-6s %-6s %10s %10s %10s  %-8s %s" "" "" "" "" "" $top_role "$top_endpoint (top), from $top_start"]
      if {$top_slack < 0} { lappend failed "$corner: internal $check slack behind the top path is [format %.3f $top_slack] ps" }
    }
  }

  # change of each endpoint
  # Paths that part at the clk port, between the gated and the register
  # branches of the tree, gain behind the top path. Alone the timer removes
  # no pessimism at a clock port, so the derated driving cell there counts as
  # skew; behind the top path they part at the last stage's output.
  puts ""
  foreach corner {SS FF} {
    foreach check {setup hold} {
      foreach side {alone top} {
        set slacks($side) {}
        set channel [open [need_file $out/${side}_${corner}_$check.tsv]]
        while {[gets $channel line] >= 0} {
          set fields [split $line \t]
          if {[llength $fields] != 3 || ![string is double -strict [lindex $fields 1]]} { close $channel; fail "unparsed line in ${side}_${corner}_$check.tsv: $line" }
          dict set slacks($side) [lindex $fields 0] [lindex $fields 1]
        }
        close $channel
      }
      set worse 0
      set better 0
      set least {}
      set most {}
      dict for {endpoint slack} $slacks(alone) {
        if {![dict exists $slacks(top) $endpoint]} { lappend failed "$corner $check: $endpoint is timed alone only"; continue }
        set change [expr {[dict get $slacks(top) $endpoint] - $slack}]
        if {$change < -0.1} { incr worse }
        if {$change > 1.0} { incr better }
        if {$least eq "" || $change < [lindex $least 0]} { set least [list $change $endpoint] }
        if {$most eq "" || $change > [lindex $most 0]} { set most [list $change $endpoint] }
      }
      puts [format "%s %-5s over %d endpoints: top-alone from %+.3f ps (%s) to %+.3f ps (%s); %d lose more than 0.1 ps, %d gain more than 1 ps" \
        $corner $check [dict size $slacks(alone)] {*}$least {*}$most $worse $better]
    }
  }

  # agreement with the sign-off
  # The recorded figure is the worst of every path, mode and corner, so the
  # worst internal path alone can only be equal or better. Better means that
  # the recorded worst path starts or ends at a port, or lies in shift mode.
  puts ""
  foreach {check figure} {setup setup_slack_ns hold hold_slack_ns} {
    set recorded_ps [expr {[dict get $recorded $figure] * 1000.0}]
    set alone_ps [tcl::mathfunc::min [lindex [dict get $result alone SS worst $check] 0] [lindex [dict get $result alone FF worst $check] 0]]
    set difference [expr {$alone_ps - $recorded_ps}]
    if {abs($difference) <= $agree_ps} {
      set verdict agrees
    } elseif {$difference > 0} {
      set verdict [format "%+.3f ps better: the recorded worst path is one that this measurement leaves out" $difference]
    } else {
      set verdict [format "%+.3f ps worse than the sign-off" $difference]
      lappend failed "alone $check does not reproduce the sign-off's $figure"
    }
    puts [format "sign-off %s of %s: %.3f ps recorded, %.3f ps alone (worst internal of SS and FF): %s" \
      $figure $design $recorded_ps $alone_ps $verdict]
  }

  puts ""
  if {[llength $failed]} {
    foreach message $failed { puts "FAIL $message" }
    exit 1
  }
  puts "PASS internal setup and hold behind the top clock path are met at SS and FF"
  exit 0
}

# ==============================================================================
# Timing sessions
# ==============================================================================
if {$part ni {alone top}} { fail "TOP_CLOCK_PART is $part, not alone, top or report" }
set corner $::env(TOP_CLOCK_CORNER)
if {$corner ni {SS FF}} { fail "TOP_CLOCK_CORNER is $corner, not SS or FF" }
file mkdir $out
set netlist [need_file $handoff/kindula_ddc.v]
set spef    [need_file $handoff/kindula_ddc_$corner.spef]
need_file $sdc
if {$fault ne ""} { need_file $fault }

if {[catch {
  read_corner_libraries $corner
  read_verilog $netlist
  if {$part eq "alone"} {
    link_design kindula_ddc
    read_spef $spef
  } else {
    set ports [block_ports $netlist]
    write_wrapper $ports $out/wrapper_$corner.v
    set written [write_wrapper_parasitics $spef $out/wrapper_$corner.spef]
    puts "wrapper: [llength $ports] ports, $stage_count stages, $written port nets written again"
    read_verilog $out/wrapper_$corner.v
    link_design kindula_ddc_top
    read_spef -path u_block $spef
    read_spef $out/wrapper_$corner.spef
  }
} message]} { fail "reading the design: $message" }

# ------------------------------------------------------------------------------
# Annotation
# ------------------------------------------------------------------------------
# The block's unannotated drivers are the outputs of its clock-tree load cells,
# which drive nothing. Alone and behind the top path the count must be equal.
with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  fail "unparsed report_parasitic_annotation: $annotation"
}
if {$partial > 0} { fail "$partial partially annotated drivers" }

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
# As in the sign-off, the SDC is read with the tree built, so that the port
# budgets count from the mean clock arrival. Behind the top path it is read with
# the block as current instance, so that its cell names resolve, while its
# ports are the wrapper's, which have the block's names: the clock is created
# at the wrapper's clk port, in front of the stages.
set ::clock_tree_built 1
if {[catch {
  if {$part eq "top"} { current_instance u_block }
  source $sdc
  current_instance
} message]} { fail "reading $sdc: $message" }
foreach group {loop_beam0 loop_beam1} {
  if {![info exists $group] || ![llength [set $group]]} { fail "$sdc: path group $group has no registers" }
}
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
sta::set_crpr_enabled 1
sta::set_crpr_mode same_pin
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
if {$fault ne ""} { source $fault }

# Port paths are left out: no path from a data input or to an output.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set data_inputs [lmap port [all_inputs] { expr {[get_full_name $port] in $clock_ports ? [continue] : $port} }]
set_false_path -from $data_inputs
set_false_path -to [all_outputs]

# ------------------------------------------------------------------------------
# Clock pin
# ------------------------------------------------------------------------------
# Transition at the clk pin and at the block's first clock cells behind it
set pin [expr {$part eq "top" ? [get_pins top_clock_buffer_$stage_count/Y] : [get_ports clk]}]
set block_net [expr {$part eq "top" ? "u_block/clk" : "clk"}]
set first_cells [get_pins -of_objects [get_nets $block_net] -filter "direction==input"]
if {![llength $first_cells]} { fail "no clock cell on the net of the clk pin" }
set inside [tcl::mathfunc::max {*}[lmap cell_pin $first_cells { user_ps [get_property $cell_pin slew_max] }]]
set transition [list [user_ps [get_property $pin slew_max_rise]] [user_ps [get_property $pin slew_max_fall]] $inside]

# ------------------------------------------------------------------------------
# Internal endpoints
# ------------------------------------------------------------------------------
proc internal_ends {delay path} {
  set slacks {}
  set starts {}
  set roles {}
  set ends [find_timing_paths -path_delay $delay -group_path_count 100000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  foreach end $ends {
    set start [get_property $end startpoint]
    if {[[$end pin] is_top_level_port] || [$start is_top_level_port]} continue
    set name [regsub {^u_block/} [get_full_name [$end pin]] {}]
    set slack [ps [$end slack]]
    if {![dict exists $slacks $name] || $slack < [dict get $slacks $name]} {
      dict set slacks $name $slack
      dict set starts $name [regsub {^u_block/} [get_full_name $start] {}]
      dict set roles $name [string map {" " _} [$end check_role]]
    }
  }
  if {![dict size $slacks]} { fail "no internal $delay path" }
  set channel [open $path w]
  set worst {}
  dict for {name slack} $slacks {
    puts $channel [join [list $name [format %.4f $slack] [dict get $roles $name]] \t]
    if {$worst eq "" || $slack < [lindex $worst 0]} { set worst [list $slack $name] }
  }
  close $channel
  lassign $worst slack name
  return [list [dict size $slacks] [format %.4f $slack] [dict get $roles $name] $name [dict get $starts $name]]
}

set setup [internal_ends max $out/${part}_${corner}_setup.tsv]
set hold  [internal_ends min $out/${part}_${corner}_hold.tsv]

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------
set channel [open $out/${part}_$corner.txt w]
puts $channel [list part $part]
puts $channel [list corner $corner]
puts $channel [list netlist [file normalize $netlist]]
puts $channel [list annotation $unannotated]
puts $channel [list endpoints setup [lindex $setup 0]]
puts $channel [list endpoints hold [lindex $hold 0]]
puts $channel [list worst setup {*}[lrange $setup 1 end]]
puts $channel [list worst hold {*}[lrange $hold 1 end]]
puts $channel [list transition {*}[lmap value $transition { format %.2f $value }]]
if {$part eq "top"} {
  set late  [user_ps [get_property $pin arrival_max_rise]]
  set early [user_ps [get_property $pin arrival_min_rise]]
  puts $channel [list insertion [format %.2f $late] [format %.2f $early]]
}
close $channel

puts [format "%s %s: worst internal setup %.3f ps at %s, hold %.3f ps at %s" \
  $part $corner [lindex $setup 1] [lindex $setup 3] [lindex $hold 1] [lindex $hold 3]]
if {$part eq "top"} {
  puts [format "%s %s: top path insertion %.1f ps late, %.1f ps early; transition at the clk pin %.1f ps rise, %.1f ps fall" \
    $part $corner $late $early {*}[lrange $transition 0 1]]
  foreach check {setup hold} {
    set slack [lindex [set $check] 1]
    if {$slack < 0} { fail "internal $check slack behind the top path is $slack ps at [lindex [set $check] 3]" }
  }
}
exit 0
