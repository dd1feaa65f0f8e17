name,figure,value
ffa_engine,bench_block_cycles,2088
ffa_engine,bench_busy_end_ns,10340
ffa_engine,bench_busy_start_ns,495
ffa_engine,bench_idle_end_ns,15368
ffa_engine,bench_idle_start_ns,12539
ffa_engine,cell_area_um2,11492
ffa_engine,core_area_um2,39567.4
ffa_engine,die_area_um2,41339.9
ffa_engine,excepted_endpoints,1456
ffa_engine,exceptions,8
ffa_engine,hold_slack_ns,0.006963
ffa_engine,max_delays_ns,6.5658
ffa_engine,period_ns,0.943
ffa_engine,power_mw,131.11
ffa_engine,setup_slack_ns,0.033774
ffa_engine,synth_cells,50194
ffa_engine,timed_endpoints,46805
ffa_engine,wire_length_um,1.24246e+06
ffa_engine_b0,bench_block_cycles,2088
ffa_engine_b0,bench_busy_end_ns,10340
ffa_engine_b0,bench_busy_start_ns,495
ffa_engine_b0,bench_idle_end_ns,15368
ffa_engine_b0,bench_idle_start_ns,12539
ffa_engine_b0,cell_area_um2,11499.2
ffa_engine_b0,core_area_um2,39567.4
ffa_engine_b0,die_area_um2,41339.9
ffa_engine_b0,eco_changed_cells_pct,0.298622
ffa_engine_b0,excepted_endpoints,1456
ffa_engine_b0,exceptions,8
ffa_engine_b0,hold_slack_ns,0.002661
ffa_engine_b0,max_delays_ns,6.5658
ffa_engine_b0,period_ns,0.943
ffa_engine_b0,power_mw,131.096
ffa_engine_b0,setup_slack_ns,0.032053
ffa_engine_b0,synth_cells,50194
ffa_engine_b0,timed_endpoints,46805
ffa_engine_b0,wire_length_um,1.2367e+06
ffa_engine_c0,bench_block_cycles,2088
ffa_engine_c0,bench_busy_end_ns,10340
ffa_engine_c0,bench_busy_start_ns,495
ffa_engine_c0,bench_idle_end_ns,15368
ffa_engine_c0,bench_idle_start_ns,12539
ffa_engine_c0,cell_area_um2,10711.1
ffa_engine_c0,core_area_um2,39567.4
ffa_engine_c0,die_area_um2,41339.9
ffa_engine_c0,excepted_endpoints,1456
ffa_engine_c0,exceptions,8
ffa_engine_c0,hold_slack_ns,0.005605
ffa_engine_c0,max_delays_ns,6.5658
ffa_engine_c0,period_ns,0.943
ffa_engine_c0,power_mw,124.08
ffa_engine_c0,setup_slack_ns,0.032478
ffa_engine_c0,synth_cells,50194
ffa_engine_c0,timed_endpoints,46805
ffa_engine_c0,wire_length_um,616600
ffa_engine_c1,bench_block_cycles,2088
ffa_engine_c1,bench_busy_end_ns,10340
ffa_engine_c1,bench_busy_start_ns,495
ffa_engine_c1,bench_idle_end_ns,15368
ffa_engine_c1,bench_idle_start_ns,12539
ffa_engine_c1,cell_area_um2,10711.1
ffa_engine_c1,core_area_um2,39567.4
ffa_engine_c1,die_area_um2,41339.9
ffa_engine_c1,excepted_endpoints,1456
ffa_engine_c1,exceptions,8
ffa_engine_c1,hold_slack_ns,0.005605
ffa_engine_c1,max_delays_ns,6.5658
ffa_engine_c1,period_ns,0.943
ffa_engine_c1,power_mw,124.081
ffa_engine_c1,setup_slack_ns,0.032478
ffa_engine_c1,synth_cells,50056
ffa_engine_c1,timed_endpoints,46805
ffa_engine_c1,wire_length_um,616930
ffa_engine_d0,bench_block_cycles,2094
ffa_engine_d0,bench_busy_end_ns,9161
ffa_engine_d0,bench_busy_start_ns,439
ffa_engine_d0,bench_idle_end_ns,13608
ffa_engine_d0,bench_idle_start_ns,11109
ffa_engine_d0,block_time_ns,1744.3
ffa_engine_d0,cell_area_um2,11653
ffa_engine_d0,core_area_um2,39567.4
ffa_engine_d0,die_area_um2,41339.9
ffa_engine_d0,excepted_endpoints,1106
ffa_engine_d0,exceptions,8
ffa_engine_d0,hold_slack_ns,0.005365
ffa_engine_d0,max_delays_ns,6.4998
ffa_engine_d0,period_ns,0.833
ffa_engine_d0,power_mw,136.513
ffa_engine_d0,setup_slack_ns,0.04272
ffa_engine_d0,synth_cells,65088
ffa_engine_d0,timed_endpoints,49591
ffa_engine_d0,wire_length_um,608208
