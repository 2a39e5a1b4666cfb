name,figure,value
dce,bench_burst_rate_pct,100
dce,bench_error_events,91
dce,bench_events,361
dce,bench_first_burst_latency_cycles,8
dce,bench_marker_event_cycles,3
dce,bench_release_cycles,12
dce,bench_stalled_port0_latency_cycles,8
dce,bench_stalled_port1_latency_cycles,8
dce,bench_stream_latency_cycles,9
dce,bench_sustained_from_ns,3484.5
dce,bench_sustained_to_ns,5484.5
dce,bench_tagwrap_rate_pct,99.8
dce,cell_area_um2,12343.3
dce,core_area_um2,24119.3
dce,die_area_um2,25813.8
dce,excepted_endpoints,1992
dce,exceptions,15
dce,hold_slack_ns,0.003521
dce,max_delays_ns,1
dce,period_ns,1
dce,power_mw,44.932
dce,setup_slack_ns,0.005606
dce,synth_cells,60359
dce,timed_endpoints,92255
dce,wire_length_um,613293
