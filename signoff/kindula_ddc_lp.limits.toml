# Kindula-DDC specification limits of the low-power build: one flat ASAP7 level
# The function, clocks, port budgets and outline are those of release 1.1.
kind = "block"
kit  = "asap7"

# about 35,000 cells at TAPS = 8 in release 1.1; set at twice that, as for release 1.0
cells = 70000

[limits]
ir_drop_pct = 3

[routing]
# signals on M1 to M7; M8 and M9 carry power only
top_layer = "M7"

[power]
macro_mw.fakeram_256x64  = 3.0
macro_mw.fakeram7_128x64 = 1.5

# clocks by mode: functional core at 1.125 GHz, ring at 100 MHz, scan shift at 100 MHz
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.88888
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = "ring_clk"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.027]

# port budgets in func, from the mean clock arrival
[[timing.port]]
name      = ["s_rend0_*", "s_rend1_*"]
modes     = ["func"]
input_ns  = [0.0, 0.356]
output_ns = [0.0, 0.356]

[[timing.port]]
name     = ["s_capt0_*", "s_capt1_*"]
modes    = ["func"]
input_ns = [0.0, 0.445]

[[timing.port]]
name      = "m_defect_*"
modes     = ["func"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name      = "ring_*"
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# every port in scan shift, at 10 ns
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# drivers and loads at every port
[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# sustained workload: two beams at one pixel pair per cycle each
[[goal]]
figure = "bench_pixels_per_cycle"
min    = 3.995

# outline: 3:2 core at 54% starting utilization with a 2.16 um margin, fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max    = 15660

# every synthesized cell, buffers and ties included
[[goal]]
figure = "synth_cells"
max    = 70000

# power on the sustained workload at TT, the macro figures above included;
# release 1.1 draws 39.7 mW
[[goal]]
figure = "power_mw"
max    = 29.0

# standard cells alone (clock network, registers and logic) on that workload;
# release 1.1 draws 10.34 mW
[[goal]]
figure = "cell_power_mw"
value  = "clock_power_mw + sequential_power_mw + combinational_power_mw"
max    = 9.3
