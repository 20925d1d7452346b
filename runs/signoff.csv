name,figure,value
mre_slice,bench_busy_end_ns,4787.5
mre_slice,bench_busy_start_ns,1678.75
mre_slice,bench_copy_rate_pct,100
mre_slice,bench_header_latency_cycles,5
mre_slice,bench_idle_end_ns,6807.5
mre_slice,bench_idle_start_ns,4787.5
mre_slice,bench_token_latency_cycles,9
mre_slice,bench_token_rate_pct,100
mre_slice,cell_area_um2,4181.63
mre_slice,core_area_um2,12882.7
mre_slice,die_area_um2,13931
mre_slice,excepted_endpoints,0
mre_slice,exceptions,1
mre_slice,hold_slack_ns,0.008996
mre_slice,period_ns,1.25
mre_slice,power_mw,18.7716
mre_slice,setup_slack_ns,0.050128
mre_slice,synth_cells,20884
mre_slice,timed_endpoints,29424
mre_slice,wire_length_um,210551
mre_top,bench_busy_end_ns,4787.5
mre_top,bench_busy_start_ns,1678.75
mre_top,bench_copy_rate_pct,100
mre_top,bench_header_latency_cycles,5
mre_top,bench_idle_end_ns,6807.5
mre_top,bench_idle_start_ns,4787.5
mre_top,bench_token_latency_cycles,9
mre_top,bench_token_rate_pct,100
mre_top,cell_area_um2,5351.5
mre_top,core_area_um2,81661.1
mre_top,die_area_um2,81661.1
mre_top,excepted_endpoints,0
mre_top,exceptions,1
mre_top,hold_slack_ns,0.007504
mre_top,period_ns,1.25
mre_top,power_mw,91.5684
mre_top,setup_slack_ns,0.086034
mre_top,synth_cells,25044
mre_top,timed_endpoints,41265
mre_top,wire_length_um,466716
