name,figure,value
mre_slice,bench_busy_end_ns,4785
mre_slice,bench_busy_start_ns,1676.25
mre_slice,bench_copy_rate_pct,100
mre_slice,bench_header_latency_cycles,5
mre_slice,bench_idle_end_ns,6805
mre_slice,bench_idle_start_ns,4785
mre_slice,bench_token_latency_cycles,9
mre_slice,bench_token_rate_pct,100
mre_slice,cell_area_um2,4207.93
mre_slice,core_area_um2,12933
mre_slice,die_area_um2,13982.8
mre_slice,excepted_endpoints,0
mre_slice,exceptions,1
mre_slice,hold_slack_ns,0.008892
mre_slice,period_ns,1.25
mre_slice,power_mw,18.8769
mre_slice,setup_slack_ns,0.072491
mre_slice,synth_cells,22305
mre_slice,timed_endpoints,29424
mre_slice,wire_length_um,216116
mre_top,bench_busy_end_ns,4785
mre_top,bench_busy_start_ns,1676.25
mre_top,bench_copy_rate_pct,100
mre_top,bench_header_latency_cycles,5
mre_top,bench_idle_end_ns,6805
mre_top,bench_idle_start_ns,4785
mre_top,bench_token_latency_cycles,9
mre_top,bench_token_rate_pct,100
mre_top,cell_area_um2,5256.64
mre_top,core_area_um2,81865
mre_top,die_area_um2,81865
mre_top,excepted_endpoints,0
mre_top,exceptions,1
mre_top,hold_slack_ns,0.006644
mre_top,period_ns,1.25
mre_top,power_mw,91.8158
mre_top,setup_slack_ns,0.051583
mre_top,synth_cells,24847
mre_top,timed_endpoints,41200
mre_top,wire_length_um,457202
