# ==============================================================================
# sdc_unmatched.tcl : names a loop register that the netlist lacks
# ==============================================================================

group_path -name loop_beam2 -from [get_cells {u_front2.u_loop.bias_q*}]
