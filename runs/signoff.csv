name,figure,value
yt_engine,bench_conflictfree_block_cycles,16
yt_engine,bench_workload_blocks,3072
yt_engine,bench_workload_cycles,14685
yt_engine,block_interval_cycles,4.78027
yt_engine,cell_area_um2,7718.84
yt_engine,core_area_um2,306630
yt_engine,die_area_um2,309093
yt_engine,excepted_endpoints,338
yt_engine,exceptions,8
yt_engine,hold_slack_ns,0.000663
yt_engine,max_delays_ns,0.8888
yt_engine,period_ns,0.8888
yt_engine,power_mw,968.916
yt_engine,setup_slack_ns,0.002453
yt_engine,synth_cells,35496
yt_engine,timed_endpoints,43886
yt_engine,wire_length_um,1.24996e+06
yt_engine_eco,bench_conflictfree_block_cycles,16
yt_engine_eco,bench_workload_blocks,3072
yt_engine_eco,bench_workload_cycles,14685
yt_engine_eco,block_interval_cycles,4.78027
yt_engine_eco,cell_area_um2,7718.84
yt_engine_eco,core_area_um2,306630
yt_engine_eco,die_area_um2,309093
yt_engine_eco,excepted_endpoints,338
yt_engine_eco,exceptions,8
yt_engine_eco,hold_slack_ns,0.000663
yt_engine_eco,max_delays_ns,0.8888
yt_engine_eco,period_ns,0.8888
yt_engine_eco,power_mw,968.926
yt_engine_eco,setup_slack_ns,0.002453
yt_engine_eco,synth_cells,35496
yt_engine_eco,timed_endpoints,43886
yt_engine_eco,wire_length_um,1.25041e+06
yt_slice,bench_conflictfree_block_cycles,16
yt_slice,bench_workload_blocks,3019
yt_slice,bench_workload_cycles,14109
yt_slice,bench_workload_single_blocks,3019
yt_slice,bench_workload_single_cycles,13816
yt_slice,cell_area_um2,8124.01
yt_slice,core_area_um2,23253.7
yt_slice,die_area_um2,23928.7
yt_slice,excepted_endpoints,0
yt_slice,exceptions,1
yt_slice,hold_slack_ns,0.003379
yt_slice,period_ns,0.8888
yt_slice,power_mw,116.86
yt_slice,setup_slack_ns,0.002453
yt_slice,synth_cells,46426
yt_slice,timed_endpoints,52040
yt_slice,wire_length_um,384982
