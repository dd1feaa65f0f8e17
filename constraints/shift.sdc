# times in ps, loads in fF

# clock
set period 10000
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 5 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# mode
# scan shift: every scan flop takes its scan input, and every clock gate is held open by its test enable
set_case_analysis 1 [get_ports scan_en]
# test mode: the internal reset follows rst_n directly, so shifting can't be disturbed by the synchronizer
set_case_analysis 1 [get_ports scan_mode]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the macros have a typical view only, so they carry a wider derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# design rules
set_max_transition 120 [current_design]
set_max_transition -clock_path 60 [get_clocks clk]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tuser m_axis_tlast}]
set_load 4 [get_ports {s_axis_tready scan_out*}]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# every port takes 40% of the shift period outside the block
set budget [expr {0.4 * $period}]
set timed_inputs [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tuser s_axis_tlast m_axis_tready scan_in*}]
set timed_outputs [all_outputs]
set_input_delay {*}$outside -max $budget $timed_inputs
set_input_delay {*}$outside -min 0 $timed_inputs
set_output_delay {*}$outside -max $budget $timed_outputs
set_output_delay {*}$outside -min 0 $timed_outputs

# reset
# rst_n is asynchronous to clk, and in test mode it drives the internal reset directly, so its paths are
# bounded to the 60% of the period left inside the block, counted without the clock tree
set_max_delay -ignore_clock_latency [expr {$period - $budget}] -from [get_ports rst_n]
# the reset changes only while the shift clock is stopped, so it has no hold relation to clk
set_false_path -hold -from [get_ports rst_n]
