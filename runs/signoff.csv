name,figure,value
wds,bench_half_fill_cycles,512
wds,bench_ingress_latency_cycles,10
wds,bench_ingress_queued_latency_cycles,41
wds,bench_read_latency_cycles,3
wds,cell_area_um2,9313.53
wds,core_area_um2,41087.7
wds,die_area_um2,42864.9
wds,excepted_endpoints,300
wds,exceptions,33
wds,hold_slack_ns,0.001312
wds,max_delays_ns,0.937
wds,period_ns,0.937
wds,power_mw,126.773
wds,setup_slack_ns,0.018638
wds,synth_cells,61997
wds,timed_endpoints,59474
wds,wire_length_um,497322
wds_int4,bench_half_fill_cycles,512
wds_int4,bench_ingress_latency_cycles,11
wds_int4,bench_ingress_queued_latency_cycles,42
wds_int4,bench_int4_half_fill_cycles,512
wds_int4,bench_read_latency_cycles,3
wds_int4,cell_area_um2,9710.85
wds_int4,core_area_um2,41087.7
wds_int4,die_area_um2,42864.9
wds_int4,excepted_endpoints,306
wds_int4,exceptions,33
wds_int4,hold_slack_ns,0.003657
wds_int4,max_delays_ns,0.937
wds_int4,period_ns,0.937
wds_int4,power_mw,129.511
wds_int4,setup_slack_ns,0.009973
wds_int4,synth_cells,65517
wds_int4,timed_endpoints,62108
wds_int4,wire_length_um,520791
