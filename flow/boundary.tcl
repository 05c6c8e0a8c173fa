# ==============================================================================
# boundary.tcl : conditions of the timing models at the block's pins
# ==============================================================================

namespace eval boundary {

  # ----------------------------------------------------------------------------
  # Stated conditions
  # ----------------------------------------------------------------------------
  # Transition ranges at the pins, ps. The clock pins reach the sign-off's
  # clock-slew limit. ring_shift has the largest load of the data pins. The
  # integration notes (section 8.2) give the drive that keeps each pin within
  # its range on each layout.
  variable clock_slew {10.0 60.0}
  variable data_slew  {10.0 40.0}
  variable wide_slew  {ring_shift {10.0 70.0}}

  # Loads of the clock-to-output tables, fF, and the loads that the views check
  # compares. 4 fF is the block's own output load.
  variable table_loads {1.44 2.88 4.0 5.76 11.52 23.04 46.08 92.16}
  variable check_loads {1.44 4.0 23.04}

  # Derates that a top applies to the block's delay arcs, as to its own cells
  # and nets. Check arcs carry the block's own derates and take none.
  variable top_derate {early 0.95 late 1.05}

  # Transition range of one pin
  proc slew_range {name clocks} {
    variable clock_slew
    variable data_slew
    variable wide_slew
    if {$name in $clocks} { return $clock_slew }
    if {[dict exists $wide_slew $name]} { return [dict get $wide_slew $name] }
    return $data_slew
  }

  # ----------------------------------------------------------------------------
  # Libraries of a corner
  # ----------------------------------------------------------------------------
  proc read_libraries {corner_tag} {
    set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
    foreach vt {L SL} {
      foreach file [list AO_${vt}VT_${corner_tag}_nldm_211120.lib.gz INVBUF_${vt}VT_${corner_tag}_nldm_220122.lib.gz \
                         OA_${vt}VT_${corner_tag}_nldm_211120.lib.gz SIMPLE_${vt}VT_${corner_tag}_nldm_211120.lib.gz \
                         SEQ_${vt}VT_${corner_tag}_nldm_220123.lib] {
        read_liberty $nldm/asap7sc7p5t_$file
      }
    }
    read_liberty $nldm/asap7sc7p5t_SEQ_RVT_${corner_tag}_nldm_220123.lib
    read_liberty $nldm/fakeram_256x64.lib
    read_liberty $nldm/fakeram7_128x64.lib
  }

  # ----------------------------------------------------------------------------
  # Boundary constraints
  # ----------------------------------------------------------------------------
  # The block's SDC keeps its clocks, case analysis and derates. Its port
  # budgets, loads, drivers, uncertainty and exceptions give way to a zero
  # delay at every port on each clock, with the clocks false to each other, so
  # that every path from or to a port is timed against the registers' own
  # clock. A command of any other kind stops the session.
  proc commands {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    set kept {}
    set command ""
    foreach line [split $text "\n"] {
      append command $line "\n"
      if {![info complete $command]} continue
      set trimmed [string trim $command]
      set command ""
      if {$trimmed eq "" || [string index $trimmed 0] eq "#"} continue
      regexp {^(\S+)(?:\s+(\S+))?} $trimmed -> verb name
      switch -- $verb {
        create_clock - set_case_analysis - set_timing_derate { lappend kept $trimmed }
        set {
          if {$name eq "sram_cells"} { lappend kept $trimmed }
        }
        set_clock_uncertainty - set_driving_cell - set_load - source - set_input_delay - set_output_delay -
        set_max_delay - set_false_path - group_path {}
        default { error "boundary: $path has a $verb command, which the boundary constraints do not place" }
      }
    }
    return $kept
  }

  proc sdc {path} { return [join [commands $path] "\n"] }

  # The derates alone, after unset_timing_derate
  proc read_derates {path} {
    foreach command [commands $path] {
      if {[regexp {^(set_timing_derate|set sram_cells)} $command]} { uplevel #0 $command }
    }
  }

  # Reads the boundary constraints onto the linked design
  proc read_sdc {path} {
    set file [file tempfile sdc_path boundary.sdc]
    puts $file [sdc $path]
    close $file
    ::read_sdc $sdc_path
    file delete $sdc_path
    set clocks [all_clocks]
    set data_inputs [lmap port [all_inputs] {
      expr {[get_full_name $port] in [clock_ports] ? [continue] : $port}
    }]
    foreach clock $clocks {
      set_input_delay 0.0 -clock $clock -add_delay $data_inputs
      set_output_delay 0.0 -clock $clock -add_delay [all_outputs]
      foreach other $clocks {
        if {$other ne $clock} { set_false_path -from $clock -to $other }
      }
    }
    set_propagated_clock $clocks
  }

  proc clock_ports {} {
    set names {}
    foreach clock [all_clocks] {
      foreach source [get_property $clock sources] { lappend names [get_full_name $source] }
    }
    return $names
  }

  # Transitions at the pins: each clock pin and each data pin at one end of its
  # range (low or high)
  proc set_slews {clock_end data_end} {
    set clocks [clock_ports]
    foreach port [all_inputs] {
      set name [get_full_name $port]
      set range [slew_range $name $clocks]
      set end [expr {$name in $clocks ? $clock_end : $data_end}]
      set_input_transition [lindex $range [expr {$end eq "high"}]] $port
    }
  }
}
