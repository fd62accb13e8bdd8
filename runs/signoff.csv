name,figure,value
yt_slice,bench_conflictfree_block_cycles,16
yt_slice,bench_workload_blocks,3072
yt_slice,bench_workload_cycles,14685
yt_slice,cell_area_um2,8082.66
yt_slice,core_area_um2,23253.7
yt_slice,die_area_um2,23928.7
yt_slice,excepted_endpoints,0
yt_slice,exceptions,1
yt_slice,hold_slack_ns,-0.040285
yt_slice,period_ns,0.8888
yt_slice,power_mw,118.875
yt_slice,setup_slack_ns,-0.045592
yt_slice,synth_cells,45541
yt_slice,timed_endpoints,40008
yt_slice,wire_length_um,376465
