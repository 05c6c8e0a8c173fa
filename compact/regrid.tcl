# ==============================================================================
# regrid.tcl : a placed trial without its grid, for a grid of other straps
# ==============================================================================
# Outline study only. Reads a placed database (REGRID_DB), removes the power
# grid and writes it as FLOW_BUILD/2_4_tapcell.odb, so that flow/pdn.tcl can
# lay another grid over the same placement for the drop estimate.
read_db $::env(REGRID_DB)
pdngen -ripup
write_db $::env(FLOW_BUILD)/2_4_tapcell.odb
