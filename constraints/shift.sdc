# ==============================================================================
# shift.sdc : scan shift mode constraints for kindula_ddc (ps, fF)
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
create_clock -name clk      -period 10000.0 [get_ports clk]
create_clock -name ring_clk -period 10000.0 [get_ports ring_clk]

set_clock_uncertainty -setup 27.0 [all_clocks]
set_clock_uncertainty -hold  8.0  [all_clocks]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
# Scan enable is held high, which selects SI at every scan flop and opens
# every clock gate.
set_case_analysis 1 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM views are typical only, so their own delays carry a 10% derate.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# ------------------------------------------------------------------------------
# Port electrical
# ------------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# ------------------------------------------------------------------------------
# Core clock ports
# ------------------------------------------------------------------------------
# Every port has 4.0 ns of the 10 ns period outside the block. Chains 0 to 6
# shift on clk.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]

set core_in  [get_ports {s_rend0_tdata[*] s_rend0_tuser s_rend0_tlast s_rend0_tvalid s_capt0_*
                         s_rend1_tdata[*] s_rend1_tuser s_rend1_tlast s_rend1_tvalid s_capt1_*
                         m_defect_tready scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3]
                         scan_in[4] scan_in[5] scan_in[6]}]
set core_out [get_ports {s_rend0_tready s_rend1_tready m_defect_tdata[*] m_defect_tvalid scan_out[0]
                         scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$core_clock -max 4000.0 $core_in
set_input_delay  {*}$core_clock -min 0.0    $core_in
set_output_delay {*}$core_clock -max 4000.0 $core_out
set_output_delay {*}$core_clock -min 0.0    $core_out

# ------------------------------------------------------------------------------
# Register ring ports
# ------------------------------------------------------------------------------
# Chain 7 shifts on ring_clk with the ring itself.
set ring_clock [at_mean_arrival ring_clk]

set ring_in  [get_ports {ring_si ring_shift ring_capture ring_update scan_in[7]}]
set ring_out [get_ports {ring_so scan_out[7]}]
set_input_delay  {*}$ring_clock -max 4000.0 $ring_in
set_input_delay  {*}$ring_clock -min 0.0    $ring_in
set_output_delay {*}$ring_clock -max 4000.0 $ring_out
set_output_delay {*}$ring_clock -min 0.0    $ring_out

# ------------------------------------------------------------------------------
# Asynchronous resets
# ------------------------------------------------------------------------------
# Each reset pin gets a zero input delay on its own clock, so that the path to
# its synchronizer starts at the pin.
set_input_delay 0.0 -clock clk      [get_ports rst_n]
set_input_delay 0.0 -clock ring_clk [get_ports ring_rst_n]

# Both resets are asynchronous and enter two-flop synchronizers, so the path
# to the first stage is bounded to one period of its clock.
set_max_delay 10000.0 -ignore_clock_latency -from [get_ports rst_n]
# The core reset has no hold check, because its synchronizer resolves it.
set_false_path -hold -from [get_ports rst_n]
# The ring reset is bounded likewise to one ring_clk period.
set_max_delay 10000.0 -ignore_clock_latency -from [get_ports ring_rst_n]
# The ring reset has no hold check, because its synchronizer resolves it.
set_false_path -hold -from [get_ports ring_rst_n]

# ------------------------------------------------------------------------------
# Crossings between clk and ring_clk
# ------------------------------------------------------------------------------
# The handshake crossings keep the functional bound of one core period, so
# that the held data settles before its request is seen.
set_max_delay 888.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Paths from the ring to the core get the same bound.
set_max_delay 888.0 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# The crossings have no hold check, because each is held until acknowledged.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# Likewise from the ring to the core.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
