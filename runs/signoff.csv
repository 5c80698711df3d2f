name,figure,value
vpf_bank,bench_hit_latency,6
vpf_bank,bench_hits_per_cycle,2
vpf_bank,bench_prefetch_loop,6
vpf_bank,cell_area_um2,6214.26
vpf_bank,core_area_um2,22045
vpf_bank,die_area_um2,22693.5
vpf_bank,excepted_endpoints,0
vpf_bank,exceptions,2
vpf_bank,hold_slack_ns,-0.007063
vpf_bank,period_ns,0.909
vpf_bank,power_mw,44.4693
vpf_bank,setup_slack_ns,-0.018456
vpf_bank,synth_cells,36095
vpf_bank,timed_endpoints,29930
vpf_bank,wire_length_um,606320
vpf_top,bench_hit_latency,6
vpf_top,bench_hits_per_cycle,2
vpf_top,bench_prefetch_loop,6
vpf_top,cell_area_um2,13801.6
vpf_top,core_area_um2,274206
vpf_top,die_area_um2,276554
vpf_top,excepted_endpoints,468
vpf_top,exceptions,12
vpf_top,hold_slack_ns,-0.004279
vpf_top,max_delays_ns,10.909
vpf_top,period_ns,0.909
vpf_top,power_mw,51.7616
vpf_top,setup_slack_ns,-0.068079
vpf_top,synth_cells,78942
vpf_top,timed_endpoints,63330
vpf_top,wire_length_um,2.15803e+06
