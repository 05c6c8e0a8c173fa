# Kindula-DDC specification limits of the 1,250 MHz grade: one flat ASAP7 level
# The function is that of release 1.1; the outline and pins are those of the 1,125 MHz grade.
kind = "block"
kit  = "asap7"

# about 35,000 cells at TAPS = 8 in the 1,125 MHz grade; set at twice that, as for that grade
cells = 70000

# the block keeps at most 2.5% per rail, so that the top keeps at least 0.5% in the slot
[limits]
ir_drop_pct = 2.5

[routing]
# signals on M1 to M7; M8 and M9 carry power only
top_layer = "M7"

# macro power added for IR drop, scaled from the 1,125 MHz grade by the clock ratio 1.25 / 1.125
[power]
macro_mw.fakeram_256x64  = 3.4
macro_mw.fakeram7_128x64 = 1.7

# clocks by mode: functional core at 1.25 GHz, ring at 100 MHz, scan shift at 100 MHz
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.800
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

# port budgets in func, from the mean clock arrival: the neighbours keep the
# share of the cycle that they have in the 1,125 MHz grade (40% and 45%);
# the captured streams add 89 ps of cross-die wire to the deskew block's 40%
[[timing.port]]
name      = ["s_rend0_*", "s_rend1_*"]
modes     = ["func"]
input_ns  = [0.0, 0.320]
output_ns = [0.0, 0.320]

[[timing.port]]
name     = ["s_capt0_*", "s_capt1_*"]
modes    = ["func"]
input_ns = [0.0, 0.410]

[[timing.port]]
name      = "m_defect_*"
modes     = ["func"]
input_ns  = [0.0, 0.360]
output_ns = [0.0, 0.360]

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

# sustained workload: two beams at one pixel pair per cycle each, 5.0 Gpixel/s
[[goal]]
figure = "bench_pixels_per_cycle"
min    = 3.995

# the outline of the 1,125 MHz grade, so that the grade takes the same slot at the top
[[goal]]
figure = "die_area_um2"
max    = 15660

# every synthesized cell, buffers and ties included
[[goal]]
figure = "synth_cells"
max    = 70000
