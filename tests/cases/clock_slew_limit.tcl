# ==============================================================================
# clock_slew_limit.tcl : a clock-path slew limit that no tree meets
# ==============================================================================

set_max_transition 5.0 -clock_path [all_clocks]
