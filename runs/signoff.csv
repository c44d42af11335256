name,figure,value
jrx_link,bench_cycles,4744
jrx_link,bench_idle_end_ns,11710.2
jrx_link,bench_idle_start_ns,1345.5
jrx_link,bench_one_link_end_ns,17002.2
jrx_link,bench_one_link_start_ns,7002.2
jrx_link,bench_set_rate_mhz,16.672
jrx_link,bench_workload_end_ns,33549.2
jrx_link,bench_workload_start_ns,8549.2
jrx_link,cell_area_um2,290596
jrx_link,core_area_um2,1.13751e+06
jrx_link,die_area_um2,1.15686e+06
jrx_link,excepted_endpoints,16284
jrx_link,exceptions,12
jrx_link,hold_slack_ns,0.119446
jrx_link,max_delays_ns,54.5
jrx_link,period_ns,7.5
jrx_link,power_mw,47.3845
jrx_link,setup_slack_ns,1.68937
jrx_link,synth_cells,14484
jrx_link,timed_endpoints,23657
jrx_link,wire_length_um,980527
