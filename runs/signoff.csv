name,figure,value
rhe_partition,bench_busy_end_ns,5252
rhe_partition,bench_busy_start_ns,2180
rhe_partition,bench_cycles,12448
rhe_partition,bench_idle_end_ns,9919
rhe_partition,bench_idle_start_ns,7819
rhe_partition,bench_long_field_bytes_per_cycle,64
rhe_partition,bench_short_rows_per_cycle,1
rhe_partition,cell_area_um2,6229.76
rhe_partition,core_area_um2,12636.3
rhe_partition,die_area_um2,13155.1
rhe_partition,excepted_endpoints,0
rhe_partition,exceptions,4
rhe_partition,hold_slack_ns,0.009254
rhe_partition,period_ns,1
rhe_partition,power_mw,36.0924
rhe_partition,setup_slack_ns,0.001272
rhe_partition,synth_cells,42549
rhe_partition,timed_endpoints,19268
rhe_partition,wire_length_um,180985
rhe_top,bench_busy_end_ns,5252
rhe_top,bench_busy_start_ns,2180
rhe_top,bench_cycles,12448
rhe_top,bench_idle_end_ns,9919
rhe_top,bench_idle_start_ns,7819
rhe_top,bench_long_field_bytes_per_cycle,64
rhe_top,bench_short_rows_per_cycle,1
rhe_top,cell_area_um2,3994
rhe_top,core_area_um2,73328.3
rhe_top,die_area_um2,74576.8
rhe_top,excepted_endpoints,504
rhe_top,exceptions,25
rhe_top,hold_slack_ns,0.007906
rhe_top,max_delays_ns,1
rhe_top,period_ns,1
rhe_top,power_mw,226.935
rhe_top,setup_slack_ns,0.031681
rhe_top,synth_cells,19818
rhe_top,timed_endpoints,22666
rhe_top,wire_length_um,347362
rhe_top_strip,bench_busy_end_ns,5252
rhe_top_strip,bench_busy_start_ns,2180
rhe_top_strip,bench_cycles,12448
rhe_top_strip,bench_idle_end_ns,9919
rhe_top_strip,bench_idle_start_ns,7819
rhe_top_strip,bench_long_field_bytes_per_cycle,64
rhe_top_strip,bench_short_rows_per_cycle,1
rhe_top_strip,cell_area_um2,4141.29
rhe_top_strip,core_area_um2,71036.8
rhe_top_strip,die_area_um2,72272.5
rhe_top_strip,excepted_endpoints,504
rhe_top_strip,exceptions,25
rhe_top_strip,hold_slack_ns,0.006178
rhe_top_strip,max_delays_ns,1
rhe_top_strip,period_ns,1
rhe_top_strip,power_mw,227.504
rhe_top_strip,setup_slack_ns,0.018813
rhe_top_strip,synth_cells,19818
rhe_top_strip,timed_endpoints,22666
rhe_top_strip,wire_length_um,372517
