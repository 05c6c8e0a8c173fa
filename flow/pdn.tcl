# ==============================================================================
# pdn.tcl : power grid from M1 rails to the M9 supply pins
# ==============================================================================

set stage_input 2_4_tapcell.odb
source $::env(PROJECT_ROOT)/flow/load.tcl

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------
# M1 and M2 rails follow the rows. M5 and M6 straps run at the platform's
# 5.4 um pitch and pass over the macros. M7 carries only the via stack to the
# M8 and M9 mesh, whose M9 straps are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# A speed grade may strengthen the straps below M8 with its own width,
# spacing, pitch and offset of a layer.
foreach {layer strap} [list \
    M5 [flow_setting PDN_M5_STRAP {0.120 0.072 5.4 0.300}] \
    M6 [flow_setting PDN_M6_STRAP {0.288 0.096 5.4 0.513}] \
    M7 [flow_setting PDN_M7_STRAP {0.544 4.856 10.8 1.000}]] {
  lassign $strap width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 9.200 -pitch 21.6 -offset 2.000
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 9.200 -pitch 21.6 -offset 2.000

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen spaces V6 cuts 34 nm apart by default, where the deck asks for 45.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
# The default V8 array breaks the layout's wire rules at the M9 pins.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ------------------------------------------------------------------------------
# Macro grid
# ------------------------------------------------------------------------------
# The core's M5 straps cross each SRAM's M4 supply rails and drop vias there.
define_pdn_grid -name sram -macro -cells {fakeram_256x64 fakeram7_128x64} \
  -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}
# A derivative may lay denser M5 straps of its own over the SRAMs, width
# spacing pitch offset in um, tied to the core's M6 straps.
set sram_m5 [flow_setting PDN_SRAM_M5_STRAP {}]
if {$sram_m5 ne ""} {
  lassign $sram_m5 width spacing pitch offset
  add_pdn_stripe -grid sram -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
  add_pdn_connect -grid sram -layers {M5 M6}
}

pdngen

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
foreach net {VDD VSS} {
  check_power_grid -net $net
}
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      puts "pdn: [$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
      incr unconnected
    }
  }
}
if {$unconnected} { error "pdn: $unconnected supply pins unconnected" }

write_db $flow_build/2_5_pdn.odb
