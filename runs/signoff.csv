name,figure,value
jrx_link,bench_cycles,4744
jrx_link,bench_idle_end_ns,11710.2
jrx_link,bench_idle_start_ns,1345.5
jrx_link,bench_one_link_end_ns,17002.2
jrx_link,bench_one_link_start_ns,7002.2
jrx_link,bench_set_rate_mhz,16.672
jrx_link,bench_workload_end_ns,33549.2
jrx_link,bench_workload_start_ns,8549.2
jrx_link,cell_area_um2,351569
jrx_link,core_area_um2,1.13751e+06
jrx_link,die_area_um2,1.15686e+06
jrx_link,excepted_endpoints,16534
jrx_link,exceptions,15
jrx_link,hold_slack_ns,0.149887
jrx_link,max_delays_ns,54.5
jrx_link,period_ns,7.5
jrx_link,power_mw,45.3131
jrx_link,setup_slack_ns,1.52656
jrx_link,synth_cells,16777
jrx_link,timed_endpoints,29577
jrx_link,wire_length_um,1.15701e+06
jrx_top,bench_cycles,4744
jrx_top,bench_idle_end_ns,11710.2
jrx_top,bench_idle_start_ns,1345.5
jrx_top,bench_one_link_end_ns,17002.2
jrx_top,bench_one_link_start_ns,7002.2
jrx_top,bench_set_rate_mhz,16.672
jrx_top,bench_workload_end_ns,33549.2
jrx_top,bench_workload_start_ns,8549.2
jrx_top,cell_area_um2,496240
jrx_top,core_area_um2,8.33025e+06
jrx_top,die_area_um2,8.38321e+06
jrx_top,excepted_endpoints,10622
jrx_top,exceptions,42
jrx_top,hold_slack_ns,0.129812
jrx_top,max_delays_ns,47.5
jrx_top,period_ns,7.5
jrx_top,power_mw,233.202
jrx_top,setup_slack_ns,0.654864
jrx_top,synth_cells,19775
jrx_top,timed_endpoints,46690
jrx_top,wire_length_um,4.49162e+06
