# times in ps, loads in fF

# clock
set period 943
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 5 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# mode
# scan shift is off, so the scan flops take their functional data and the clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]
# the reset bypass of the synchronizer is off, so the internal reset comes from the synchronizer alone
set_case_analysis 0 [get_ports scan_mode]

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

# sample interface, from the abutting dedispersion array
set sample_inputs [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tuser s_axis_tlast}]
set_input_delay {*}$outside -max 380 $sample_inputs
set_input_delay {*}$outside -min 0 $sample_inputs
set_output_delay {*}$outside -max 380 [get_ports s_axis_tready]
set_output_delay {*}$outside -min 0 [get_ports s_axis_tready]

# candidate interface, to the sifting unit across the die
set candidate_outputs [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tuser m_axis_tlast}]
set_output_delay {*}$outside -max 425 $candidate_outputs
set_output_delay {*}$outside -min 0 $candidate_outputs
set_input_delay {*}$outside -max 425 [get_ports m_axis_tready]
set_input_delay {*}$outside -min 0 [get_ports m_axis_tready]

# scan ports
set test_budget [expr {0.4 * $period}]
set_input_delay {*}$outside -max $test_budget [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $test_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# reset
# rst_n is asynchronous to clk and reaches only the first synchronizer flop, so its wire is bounded to the
# 60% of the period left inside the block, counted without the clock tree
set_max_delay -ignore_clock_latency [expr {$period - $test_budget}] -from [get_ports rst_n]
# a synchronizer input has no hold relation to clk
set_false_path -hold -from [get_ports rst_n]
