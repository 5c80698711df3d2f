name,figure,value
vpf_bank,bench_hit_latency,6
vpf_bank,bench_hits_per_cycle,2
vpf_bank,bench_prefetch_loop,6
vpf_bank,cell_area_um2,6410.78
vpf_bank,core_area_um2,22045
vpf_bank,die_area_um2,22693.5
vpf_bank,excepted_endpoints,0
vpf_bank,exceptions,2
vpf_bank,hold_slack_ns,-0.051192
vpf_bank,period_ns,0.909
vpf_bank,power_mw,45.2605
vpf_bank,setup_slack_ns,-0.210982
vpf_bank,synth_cells,35996
vpf_bank,timed_endpoints,29906
vpf_bank,wire_length_um,671838
