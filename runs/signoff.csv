name,figure,value
stlb,bench_cycles,18762
stlb,bench_hit_latency_cycles,6
stlb,bench_idle_end_ns,23452.5
stlb,bench_idle_start_ns,21452.5
stlb,bench_load_end_ns,20661.2
stlb,bench_load_start_ns,5661.25
stlb,bench_lookups_per_cycle,0.945
stlb,cell_area_um2,13111.4
stlb,core_area_um2,45445.3
stlb,die_area_um2,46390.1
stlb,die_aspect,1.49693
stlb,excepted_endpoints,156
stlb,exceptions,16
stlb,hold_slack_ns,0.006495
stlb,max_delays_ns,48.6637
stlb,period_ns,1.25
stlb,power_mw,60.7766
stlb,setup_slack_ns,0.009366
stlb,synth_cells,91094
stlb,timed_endpoints,114846
stlb,wire_length_um,987524
stlb-eco1,bench_cycles,18762
stlb-eco1,bench_hit_latency_cycles,6
stlb-eco1,bench_idle_end_ns,23452.5
stlb-eco1,bench_idle_start_ns,21452.5
stlb-eco1,bench_load_end_ns,20661.2
stlb-eco1,bench_load_start_ns,5661.25
stlb-eco1,bench_lookups_per_cycle,0.945
stlb-eco1,cell_area_um2,12635.9
stlb-eco1,core_area_um2,45445.3
stlb-eco1,die_area_um2,46390.1
stlb-eco1,die_aspect,1.49693
stlb-eco1,excepted_endpoints,140
stlb-eco1,exceptions,14
stlb-eco1,hold_slack_ns,0.009985
stlb-eco1,max_delays_ns,48.6228
stlb-eco1,period_ns,1.25
stlb-eco1,power_mw,59.523
stlb-eco1,setup_slack_ns,0.006157
stlb-eco1,synth_cells,89490
stlb-eco1,timed_endpoints,101773
stlb-eco1,wire_length_um,882734
