# ==============================================================================
# load.tcl : libraries, corners and wire models for every stage
# ==============================================================================

set platform    $::env(FLOW_HOME)/platforms/asap7
set flow_build  $::env(FLOW_BUILD)
# A speed grade gives its own settings in the environment. Unset, each takes
# the value of the 1,125 MHz grade.
proc flow_setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}
set flow_func_sdc [flow_setting FLOW_FUNC_SDC $::env(PROJECT_ROOT)/constraints/func.sdc]
set_thread_count 8
source $platform/liberty_suppressions.tcl

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------
# Setup is judged at SS and hold at FF. RVT gives only the clock gates. The
# SRAMs have one typical view, which serves both corners under the derates of
# the SDC. OpenSTA keeps one library of a name, so the fast corner reads a
# run-time copy of each view under another library name.
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach vt {L SL} {
    foreach file [list AO_${vt}VT_${tag}_nldm_211120.lib.gz INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz \
                       OA_${vt}VT_${tag}_nldm_211120.lib.gz SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz \
                       SEQ_${vt}VT_${tag}_nldm_220123.lib] {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_$file
    }
  }
  read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_${tag}_nldm_220123.lib
  foreach sram {fakeram_256x64 fakeram7_128x64} {
    set view $platform/lib/NLDM/$sram.lib
    if {$corner eq "fast"} {
      file mkdir $flow_build/lib
      set source [open $view]
      set text [string map [list "library($sram)" "library(${sram}_fast)"] [read $source]]
      close $source
      set view $flow_build/lib/${sram}_fast.lib
      set copy [open $view w]
      puts -nonewline $copy $text
      close $copy
    }
    read_liberty -corner $corner $view
  }
}

# ------------------------------------------------------------------------------
# Physical views
# ------------------------------------------------------------------------------
if {[info exists stage_reads_lef] && $stage_reads_lef} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram_256x64.lef
  read_lef $platform/lef/fakeram7_128x64.lef
} else {
  read_db $flow_build/$stage_input
}

# ------------------------------------------------------------------------------
# Parasitics estimate
# ------------------------------------------------------------------------------
proc set_flow_rc {} {
  # Signals stay on M2 to M7. M8 and M9 belong to the supply mesh.
  set_routing_layers -signal M2-M7 -clock M4-M7
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  # Clock nets are routed on M5 and above, at about 19 ohm/um, rather than the
  # platform's average of 51 ohm/um.
  set_wire_rc -clock -layer M5
}

# ------------------------------------------------------------------------------
# Cells the repairs may not use
# ------------------------------------------------------------------------------
proc set_flow_dont_use {} {
  set_dont_use [get_lib_cells [flow_setting REPAIR_DONT_USE {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* *_ASAP7_75t_R}]]
}
