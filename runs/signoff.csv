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
dce,cell_area_um2,12547.3
dce,core_area_um2,24119.3
dce,die_area_um2,25813.8
dce,excepted_endpoints,1852
dce,exceptions,15
dce,hold_slack_ns,0.002235
dce,max_delays_ns,1
dce,period_ns,1
dce,power_mw,45.1566
dce,setup_slack_ns,0.006705
dce,synth_cells,60656
dce,timed_endpoints,92610
dce,wire_length_um,629131
