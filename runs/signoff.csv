name,figure,value
wds,bench_half_fill_cycles,256
wds,bench_ingress_latency_cycles,10
wds,bench_read_latency_cycles,3
wds,cell_area_um2,14680.7
wds,core_area_um2,51849.7
wds,die_area_um2,53877.9
wds,excepted_endpoints,300
wds,exceptions,33
wds,hold_slack_ns,-0.012566
wds,max_delays_ns,0.937
wds,period_ns,0.937
wds,power_mw,143.872
wds,setup_slack_ns,-0.04107
wds,synth_cells,96855
wds,timed_endpoints,82832
wds,wire_length_um,880383
