# ==============================================================================
# func.sdc : functional mode constraints for kindula_ddc (ps, fF)
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
create_clock -name clk      -period 888.88  [get_ports clk]
create_clock -name ring_clk -period 10000.0 [get_ports ring_clk]

set_clock_uncertainty -setup 27.0 [all_clocks]
set_clock_uncertainty -hold  8.0  [all_clocks]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
# Scan enable is held low, which selects the functional data at every scan
# flop and the functional enable at every clock gate.
set_case_analysis 0 [get_ports scan_en]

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
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]

# rendered streams
set rendered_in  [get_ports {s_rend0_tdata[*] s_rend0_tuser s_rend0_tlast s_rend0_tvalid
                             s_rend1_tdata[*] s_rend1_tuser s_rend1_tlast s_rend1_tvalid}]
set rendered_out [get_ports {s_rend0_tready s_rend1_tready}]
set_input_delay  {*}$core_clock -max 356.0 $rendered_in
set_input_delay  {*}$core_clock -min 0.0   $rendered_in
set_output_delay {*}$core_clock -max 356.0 $rendered_out
set_output_delay {*}$core_clock -min 0.0   $rendered_out

# captured streams
set captured_in  [get_ports {s_capt0_tdata[*] s_capt0_tuser s_capt0_tlast s_capt0_tvalid
                             s_capt1_tdata[*] s_capt1_tuser s_capt1_tlast s_capt1_tvalid}]
set_input_delay  {*}$core_clock -max 445.0 $captured_in
set_input_delay  {*}$core_clock -min 0.0   $captured_in

# defect records
set defect_in    [get_ports m_defect_tready]
set defect_out   [get_ports {m_defect_tdata[*] m_defect_tvalid}]
set_input_delay  {*}$core_clock -max 400.0 $defect_in
set_input_delay  {*}$core_clock -min 0.0   $defect_in
set_output_delay {*}$core_clock -max 400.0 $defect_out
set_output_delay {*}$core_clock -min 0.0   $defect_out

# Scan data ports carry nothing in this mode. They take the defect stream's
# budget so that their paths stay timed once the chains are stitched.
set scan_in_ports  [get_ports {scan_in[*]}]
set scan_out_ports [get_ports {scan_out[*]}]
set_input_delay  {*}$core_clock -max 400.0 $scan_in_ports
set_input_delay  {*}$core_clock -min 0.0   $scan_in_ports
set_output_delay {*}$core_clock -max 400.0 $scan_out_ports
set_output_delay {*}$core_clock -min 0.0   $scan_out_ports

# scan_en is held by case analysis here, so its delay times nothing. The flow
# releases it to build its tree, which must then not compete with the
# functional paths.
set_input_delay  {*}$core_clock 0.0 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Register ring ports
# ------------------------------------------------------------------------------
set ring_clock [at_mean_arrival ring_clk]

set ring_in  [get_ports {ring_si ring_shift ring_capture ring_update}]
set ring_out [get_ports ring_so]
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
set_max_delay 888.0 -ignore_clock_latency -from [get_ports rst_n]
# The core reset has no hold check, because its synchronizer resolves it.
set_false_path -hold -from [get_ports rst_n]
# The ring reset is bounded likewise to one ring_clk period.
set_max_delay 10000.0 -ignore_clock_latency -from [get_ports ring_rst_n]
# The ring reset has no hold check, because its synchronizer resolves it.
set_false_path -hold -from [get_ports ring_rst_n]

# ------------------------------------------------------------------------------
# Crossings between clk and ring_clk
# ------------------------------------------------------------------------------
# Settings and status cross by four-phase request and acknowledge, each
# synchronized by two flops, while the data waits in held registers. Paths
# from the core to the ring are bounded to one core period, well inside the
# two ring_clk edges that the acknowledge takes to be seen.
set_max_delay 888.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Paths from the ring to the core get the same bound, which is less than the
# two core edges that the request takes through its synchronizer.
set_max_delay 888.0 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# The crossings have no hold check, because each is held until acknowledged.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# Likewise from the ring to the core.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# The ring reset pin also holds the settings request low and the snapshot
# acknowledge high at the core's synchronizers while it is low. It reaches
# only their first stages, and gets the bound of the other paths into the
# core.
set_max_delay 888.0 -ignore_clock_latency -from [get_ports ring_rst_n] -to [get_clocks clk]

# ------------------------------------------------------------------------------
# Path groups
# ------------------------------------------------------------------------------
set loop_beam0 [get_cells {u_front0.u_loop.bias_q*}]
set loop_beam1 [get_cells {u_front1.u_loop.bias_q*}]
# The offset loop of beam 0, bias register to bias register, is its own group.
group_path -name loop_beam0 -from $loop_beam0 -to $loop_beam0
# The offset loop of beam 1 likewise.
group_path -name loop_beam1 -from $loop_beam1 -to $loop_beam1
