# ==============================================================================
# sdc_unconstrained.tcl : leaves one output port without a delay
# ==============================================================================

unset_output_delay -clock clk [get_ports m_defect_tvalid]
