name,figure,value
evm_analyzer,bench_clear_cycles,25010
evm_analyzer,bench_clear_cycles_spread,37506
evm_analyzer,bench_cycles,302027
evm_analyzer,bench_full_end_ns,121425
evm_analyzer,bench_full_start_ns,50084
evm_analyzer,bench_idle_end_ns,280405
evm_analyzer,bench_idle_start_ns,209064
evm_analyzer,bench_lane_latency_max,63
evm_analyzer,bench_lane_latency_min,63
evm_analyzer,bench_quarter_end_ns,207137
evm_analyzer,bench_quarter_start_ns,135796
evm_analyzer,cell_area_um2,24329.1
evm_analyzer,core_area_um2,70627.9
evm_analyzer,die_area_um2,73912.4
evm_analyzer,excepted_endpoints,5198
evm_analyzer,exceptions,9
evm_analyzer,hold_slack_ns,0.003205
evm_analyzer,lane_latency_spread,0
evm_analyzer,max_delays_ns,10.941
evm_analyzer,period_ns,0.941
evm_analyzer,power_mw,54.2068
evm_analyzer,setup_slack_ns,0.002322
evm_analyzer,synth_cells,155590
evm_analyzer,timed_endpoints,93799
evm_analyzer,wire_length_um,1.29858e+06
