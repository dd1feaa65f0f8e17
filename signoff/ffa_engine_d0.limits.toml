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

# data-net transition of the reliability review, as C0 and C1
[timing]
max_slew_ns = 0.090

# core clock of the 1.2 GHz speed grade
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.833

# scan shift clock
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0

# hold and setup uncertainty as C0 and C1; jitter does not scale with the clock
[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.010, 0.028]

# samples from the abutting dedispersion array, in picoseconds as at 1.06 GHz
[[timing.port]]
name = ["s_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

# candidates to the sifting unit across the die, in picoseconds as at 1.06 GHz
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

# block time at 833 ps; C1 takes 1,969 ns
[[goal]]
figure = "block_time_ns"
value = "bench_block_cycles * 0.833"
max = 1800

# sixteen 256x64 macros
[[goal]]
figure = "macro_area_um2"
min = 11235.0

# C1's outline, so that the speed grade drops into the same place on the chip
[[goal]]
figure = "die_area_um2"
max = 41350.0

# C1's power goal scaled by the clock ratio
[[goal]]
figure = "power_mw"
max = 145.0

# C1's cell area plus the speed grade's pipeline registers, faster carries and repair
[[goal]]
figure = "cell_area_um2"
max = 12500.0
