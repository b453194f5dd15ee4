name,figure,value
wds,bench_half_fill_cycles,512
wds,bench_ingress_latency_cycles,10
wds,bench_ingress_queued_latency_cycles,41
wds,bench_read_latency_cycles,3
wds,cell_area_um2,9510.34
wds,core_area_um2,41087.7
wds,die_area_um2,42864.9
wds,excepted_endpoints,300
wds,exceptions,33
wds,hold_slack_ns,0.008098
wds,max_delays_ns,0.937
wds,period_ns,0.937
wds,power_mw,126.88
wds,setup_slack_ns,0.00548
wds,synth_cells,61487
wds,timed_endpoints,59468
wds,wire_length_um,492181
