name,figure,value
tme,bench_idle_end_ns,5857.1
tme,bench_idle_start_ns,657.1
tme,bench_relaxed_latency_cycles,6
tme,bench_relaxed_ops_per_kcycle,500
tme,bench_strict_cycles_per_entry,2
tme,bench_workload_end_ns,24379.5
tme,bench_workload_start_ns,3574.3
tme,cell_area_um2,12845.4
tme,core_area_um2,61223.9
tme,die_area_um2,63422.3
tme,excepted_endpoints,4666
tme,exceptions,16
tme,hold_slack_ns,0.006555
tme,max_delays_ns,11.3
tme,period_ns,1.3
tme,power_mw,119.9
tme,setup_slack_ns,0.026252
tme,synth_cells,87151
tme,timed_endpoints,62838
tme,wire_length_um,795527
tme_raise,bench_idle_end_ns,5857.1
tme_raise,bench_idle_start_ns,657.1
tme_raise,bench_relaxed_latency_cycles,6
tme_raise,bench_relaxed_ops_per_kcycle,500
tme_raise,bench_strict_cycles_per_entry,2
tme_raise,bench_workload_end_ns,24379.5
tme_raise,bench_workload_start_ns,3574.3
tme_raise,cell_area_um2,12845.4
tme_raise,core_area_um2,61223.9
tme_raise,die_area_um2,63422.3
tme_raise,excepted_endpoints,4666
tme_raise,exceptions,16
tme_raise,hold_slack_ns,0.006556
tme_raise,max_delays_ns,11.25
tme_raise,period_ns,1.25
tme_raise,power_mw,122.41
tme_raise,setup_slack_ns,0.025165
tme_raise,synth_cells,87151
tme_raise,timed_endpoints,62838
tme_raise,wire_length_um,795533
tme_w6,bench_idle_end_ns,5857.1
tme_w6,bench_idle_start_ns,657.1
tme_w6,bench_relaxed_latency_cycles,6
tme_w6,bench_relaxed_ops_per_kcycle,500
tme_w6,bench_strict_cycles_per_entry,2
tme_w6,bench_workload_end_ns,24379.5
tme_w6,bench_workload_start_ns,3574.3
tme_w6,cell_area_um2,13497
tme_w6,core_area_um2,74294.1
tme_w6,die_area_um2,76716.5
tme_w6,excepted_endpoints,4674
tme_w6,exceptions,16
tme_w6,hold_slack_ns,0.00781
tme_w6,max_delays_ns,11.3
tme_w6,period_ns,1.3
tme_w6,power_mw,146.011
tme_w6,setup_slack_ns,0.009122
tme_w6,synth_cells,92033
tme_w6,timed_endpoints,65902
tme_w6,wire_length_um,933999
tme_w6_raise,bench_idle_end_ns,5857.1
tme_w6_raise,bench_idle_start_ns,657.1
tme_w6_raise,bench_relaxed_latency_cycles,6
tme_w6_raise,bench_relaxed_ops_per_kcycle,500
tme_w6_raise,bench_strict_cycles_per_entry,2
tme_w6_raise,bench_workload_end_ns,24379.5
tme_w6_raise,bench_workload_start_ns,3574.3
tme_w6_raise,cell_area_um2,13497.3
tme_w6_raise,core_area_um2,74294.1
tme_w6_raise,die_area_um2,76716.5
tme_w6_raise,excepted_endpoints,4674
tme_w6_raise,exceptions,16
tme_w6_raise,hold_slack_ns,0.00781
tme_w6_raise,max_delays_ns,11.25
tme_w6_raise,period_ns,1.25
tme_w6_raise,power_mw,148.905
tme_w6_raise,setup_slack_ns,0.021312
tme_w6_raise,synth_cells,92033
tme_w6_raise,timed_endpoints,65902
tme_w6_raise,wire_length_um,934001
