# times in ps, loads in fF

# clock
# The clock is ideal, and the timer then takes the engine's longest clock-tree path out of its model,
# as if the chip's tree balanced the chip flops against the engine's latest registers.
create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 5 [get_clocks clk]

# chip ports only close the paths to the chip flops
set chip_inputs [get_ports {chip_* rst_n scan_*} -filter "direction == input"]
set chip_outputs [get_ports {chip_* scan_out*} -filter "direction == output"]
set_input_delay -clock clk 0 $chip_inputs
set_output_delay -clock clk 0 $chip_outputs
# the clock port has no driver, so its 200 chip flops don't slow the engine's clock edge
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $chip_inputs
set_load 4 [all_outputs]

# functional mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# reset
# rst_n is asynchronous to clk, and the engine's constraints give it no hold relation
set_false_path -hold -from [get_ports rst_n]
