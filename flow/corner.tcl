# ==============================================================================
# corner.tcl : one corner's libraries and a routed database
# ==============================================================================

# Views and reports are taken one corner a session, as sign-off does. With
# several corners loaded, a view mixes their clock latencies.
set platform   $::env(FLOW_HOME)/platforms/asap7
set flow_build $::env(FLOW_BUILD)
set corner     $::env(CORNER)
set corner_tag [dict get {slow SS typical TT fast FF} $corner]
set_thread_count 6
source $platform/liberty_suppressions.tcl

foreach vt {L SL} {
  foreach file [list AO_${vt}VT_${corner_tag}_nldm_211120.lib.gz INVBUF_${vt}VT_${corner_tag}_nldm_220122.lib.gz \
                     OA_${vt}VT_${corner_tag}_nldm_211120.lib.gz SIMPLE_${vt}VT_${corner_tag}_nldm_211120.lib.gz \
                     SEQ_${vt}VT_${corner_tag}_nldm_220123.lib] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$file
  }
}
read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_${corner_tag}_nldm_220123.lib
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeram7_128x64.lib

read_db $::env(CORNER_DB)

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------
# A routed database is read with its extracted SPEF. Earlier stages take the
# placement estimate of the flow.
proc read_corner_parasitics {} {
  if {[info exists ::env(CORNER_SPEF)] && $::env(CORNER_SPEF) ne ""} {
    read_spef $::env(CORNER_SPEF)
  } else {
    set_routing_layers -signal M2-M7 -clock M4-M7
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
}

# ------------------------------------------------------------------------------
# Constraints of a mode
# ------------------------------------------------------------------------------
# The parasitics come first, so that the port delays of the SDC count from the
# mean clock arrival on the built tree.
# MODE_SDC may name another file for the mode, as the fault cases do. A speed
# grade names its own file of a mode in FLOW_FUNC_SDC or FLOW_SHIFT_SDC.
proc mode_sdc {mode} {
  if {[info exists ::env(MODE_SDC)] && $::env(MODE_SDC) ne ""} { return $::env(MODE_SDC) }
  set grade_sdc FLOW_[string toupper $mode]_SDC
  if {[info exists ::env($grade_sdc)] && $::env($grade_sdc) ne ""} { return $::env($grade_sdc) }
  return $::env(PROJECT_ROOT)/constraints/$mode.sdc
}

proc read_mode {mode} {
  read_corner_parasitics
  set ::clock_tree_built 1
  read_sdc [mode_sdc $mode]
  set_propagated_clock [all_clocks]
}
