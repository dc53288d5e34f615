name,figure,value
conntrack_partition,bench_descriptors_per_kcycle,2000
conntrack_partition,bench_latency_max_cycles,13
conntrack_partition,bench_partition_segments_per_kcycle,500
conntrack_partition,cell_area_um2,4286.26
conntrack_partition,core_area_um2,28889.4
conntrack_partition,die_area_um2,30382.4
conntrack_partition,excepted_endpoints,0
conntrack_partition,exceptions,4
conntrack_partition,hold_slack_ns,0.00712
conntrack_partition,period_ns,1.176
conntrack_partition,power_mw,55.3436
conntrack_partition,setup_slack_ns,0.006419
conntrack_partition,synth_cells,23411
conntrack_partition,timed_endpoints,21444
conntrack_partition,wire_length_um,344598
conntrack_top,bench_descriptors_per_kcycle,2000
conntrack_top,bench_latency_max_cycles,13
conntrack_top,bench_partition_segments_per_kcycle,500
conntrack_top,cell_area_um2,10558
conntrack_top,core_area_um2,433322
conntrack_top,die_area_um2,437400
conntrack_top,excepted_endpoints,1696
conntrack_top,exceptions,19
conntrack_top,hold_slack_ns,-0.00321
conntrack_top,max_delays_ns,1.176
conntrack_top,period_ns,1.176
conntrack_top,power_mw,476.592
conntrack_top,setup_slack_ns,-0.08961
conntrack_top,synth_cells,42213
conntrack_top,timed_endpoints,88960
conntrack_top,wire_length_um,2.24242e+06
