# ==============================================================================
# extract.tcl : parasitics of a routed stage for the ECO
# ==============================================================================

set stage_input $::env(EXTRACT_STAGE).odb
source $::env(PROJECT_ROOT)/flow/load.tcl
set_thread_count 6

# Extraction drops the router's patches from the database in memory, so it
# runs in a session of its own that writes nothing but the SPEF.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_build/$::env(EXTRACT_STAGE).spef
