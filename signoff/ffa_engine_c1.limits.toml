kind = "block"
kit = "asap7"

# a ceiling at twice the estimated 50,000 cells, since synthesis settings alone move the count by half
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"

[power]
macro_mw = { fakeram_256x64 = 3.0 }

# data-net transition of the reliability review, as C0
[timing]
max_slew_ns = 0.090

# core clock
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.943

# scan shift clock
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0

# hold uncertainty of the reliability review, setup uncertainty as before, as C0
[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.010, 0.028]

# samples from the abutting dedispersion array
[[timing.port]]
name = ["s_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

# candidates to the sifting unit across the die
[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

[[timing.port]]
name = ["m_axis_*"]
load_ff = 10.0

# test ports, and every port in scan shift
[[timing.port]]
name = ["*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# sustained rate from the workload run
[[goal]]
figure = "bench_block_cycles"
max = 2650

# sixteen 256x64 macros
[[goal]]
figure = "macro_area_um2"
min = 11235.0

# the released outline, kept so that the stepping drops into the same place on the chip
[[goal]]
figure = "die_area_um2"
max = 41350.0

# C0's power goal, held by a change in metal only
[[goal]]
figure = "power_mw"
max = 128.5

# C0's area goal; a metal-only change adds no cell
[[goal]]
figure = "cell_area_um2"
max = 10900.0
