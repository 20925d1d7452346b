name,figure,value
mre_slice,bench_busy_end_ns,4787.5
mre_slice,bench_busy_start_ns,1678.75
mre_slice,bench_copy_rate_pct,100
mre_slice,bench_header_latency_cycles,5
mre_slice,bench_idle_end_ns,6807.5
mre_slice,bench_idle_start_ns,4787.5
mre_slice,bench_token_latency_cycles,9
mre_slice,bench_token_rate_pct,100
mre_slice,cell_area_um2,3976.83
mre_slice,core_area_um2,12899.5
mre_slice,die_area_um2,13948.3
mre_slice,excepted_endpoints,0
mre_slice,exceptions,1
mre_slice,hold_slack_ns,0.003818
mre_slice,period_ns,1.25
mre_slice,power_mw,18.8894
mre_slice,setup_slack_ns,0.112403
mre_slice,synth_cells,22107
mre_slice,timed_endpoints,29424
mre_slice,wire_length_um,215965
mre_slice_prune,bench_busy_end_ns,4660
mre_slice_prune,bench_busy_start_ns,1678.75
mre_slice_prune,bench_copy_rate_pct,100
mre_slice_prune,bench_header_latency_cycles,5
mre_slice_prune,bench_idle_end_ns,6680
mre_slice_prune,bench_idle_start_ns,4660
mre_slice_prune,bench_token_latency_cycles,9
mre_slice_prune,bench_token_rate_pct,100
mre_slice_prune,cell_area_um2,3985.11
mre_slice_prune,core_area_um2,12899.5
mre_slice_prune,die_area_um2,13948.3
mre_slice_prune,excepted_endpoints,0
mre_slice_prune,exceptions,1
mre_slice_prune,hold_slack_ns,0.005123
mre_slice_prune,period_ns,1.25
mre_slice_prune,power_mw,18.8535
mre_slice_prune,setup_slack_ns,0.089148
mre_slice_prune,synth_cells,22233
mre_slice_prune,timed_endpoints,29424
mre_slice_prune,wire_length_um,218850
mre_top,bench_busy_end_ns,4787.5
mre_top,bench_busy_start_ns,1678.75
mre_top,bench_copy_rate_pct,100
mre_top,bench_header_latency_cycles,5
mre_top,bench_idle_end_ns,6807.5
mre_top,bench_idle_start_ns,4787.5
mre_top,bench_token_latency_cycles,9
mre_top,bench_token_rate_pct,100
mre_top,cell_area_um2,5257.53
mre_top,core_area_um2,81785.2
mre_top,die_area_um2,81785.2
mre_top,excepted_endpoints,0
mre_top,exceptions,1
mre_top,hold_slack_ns,0.004223
mre_top,period_ns,1.25
mre_top,power_mw,92.0304
mre_top,setup_slack_ns,0.130989
mre_top,synth_cells,25044
mre_top,timed_endpoints,41265
mre_top,wire_length_um,447817
mre_top_prune,bench_busy_end_ns,4660
mre_top_prune,bench_busy_start_ns,1678.75
mre_top_prune,bench_copy_rate_pct,100
mre_top_prune,bench_header_latency_cycles,5
mre_top_prune,bench_idle_end_ns,6680
mre_top_prune,bench_idle_start_ns,4660
mre_top_prune,bench_token_latency_cycles,9
mre_top_prune,bench_token_rate_pct,100
mre_top_prune,cell_area_um2,5257.53
mre_top_prune,core_area_um2,81785.2
mre_top_prune,die_area_um2,81785.2
mre_top_prune,excepted_endpoints,0
mre_top_prune,exceptions,1
mre_top_prune,hold_slack_ns,0.004223
mre_top_prune,period_ns,1.25
mre_top_prune,power_mw,91.943
mre_top_prune,setup_slack_ns,0.130989
mre_top_prune,synth_cells,25044
mre_top_prune,timed_endpoints,41265
mre_top_prune,wire_length_um,447817
