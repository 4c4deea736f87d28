name,figure,value
bafa_rld,bench_lanes,16
bafa_rld,bench_packed_run_cycles,64
bafa_rld,bench_select_latency_cycles,12
bafa_rld,bench_walk_cycles_per_run,3
bafa_rld,cell_area_um2,5438.27
bafa_rld,core_area_um2,35777.1
bafa_rld,die_area_um2,36827.6
bafa_rld,die_aspect,1.50172
bafa_rld,excepted_endpoints,240
bafa_rld,exceptions,12
bafa_rld,hold_slack_ns,0.009814
bafa_rld,max_delays_ns,1.5
bafa_rld,packed_run_lane_cycles,1024
bafa_rld,period_ns,1
bafa_rld,power_mw,91.2836
bafa_rld,setup_slack_ns,0.127941
bafa_rld,synth_cells,28017
bafa_rld,timed_endpoints,49142
bafa_rld,wire_length_um,471558
bafa_rld_1g2,bench_lanes,16
bafa_rld_1g2,bench_packed_run_cycles,64
bafa_rld_1g2,bench_select_latency_cycles,12
bafa_rld_1g2,bench_walk_cycles_per_run,3
bafa_rld_1g2,cell_area_um2,5438.27
bafa_rld_1g2,core_area_um2,35777.1
bafa_rld_1g2,die_area_um2,36827.6
bafa_rld_1g2,die_aspect,1.50172
bafa_rld_1g2,excepted_endpoints,240
bafa_rld_1g2,exceptions,12
bafa_rld_1g2,hold_slack_ns,0.009814
bafa_rld_1g2,max_delays_ns,2.249
bafa_rld_1g2,packed_run_lane_cycles,1024
bafa_rld_1g2,period_ns,0.833
bafa_rld_1g2,power_mw,108.856
bafa_rld_1g2,setup_slack_ns,0.024236
bafa_rld_1g2,synth_cells,28017
bafa_rld_1g2,timed_endpoints,49142
bafa_rld_1g2,wire_length_um,471558
bafa_rld_compact-even,bench_lanes,16
bafa_rld_compact-even,bench_packed_run_cycles,64
bafa_rld_compact-even,bench_select_latency_cycles,12
bafa_rld_compact-even,bench_walk_cycles_per_run,3
bafa_rld_compact-even,cell_area_um2,5428.53
bafa_rld_compact-even,core_area_um2,25840.4
bafa_rld_compact-even,die_area_um2,31886.5
bafa_rld_compact-even,die_aspect,1.5
bafa_rld_compact-even,excepted_endpoints,240
bafa_rld_compact-even,exceptions,12
bafa_rld_compact-even,hold_slack_ns,0.007572
bafa_rld_compact-even,max_delays_ns,1.5
bafa_rld_compact-even,packed_run_lane_cycles,1024
bafa_rld_compact-even,period_ns,1
bafa_rld_compact-even,power_mw,91.2626
bafa_rld_compact-even,setup_slack_ns,0.067469
bafa_rld_compact-even,synth_cells,28017
bafa_rld_compact-even,timed_endpoints,49132
bafa_rld_compact-even,wire_length_um,453537
bafa_rld_compact-odd,bench_lanes,16
bafa_rld_compact-odd,bench_packed_run_cycles,64
bafa_rld_compact-odd,bench_select_latency_cycles,12
bafa_rld_compact-odd,bench_walk_cycles_per_run,3
bafa_rld_compact-odd,cell_area_um2,5428.53
bafa_rld_compact-odd,core_area_um2,25840.4
bafa_rld_compact-odd,die_area_um2,31886.5
bafa_rld_compact-odd,die_aspect,1.5
bafa_rld_compact-odd,excepted_endpoints,240
bafa_rld_compact-odd,exceptions,12
bafa_rld_compact-odd,hold_slack_ns,0.007572
bafa_rld_compact-odd,max_delays_ns,1.5
bafa_rld_compact-odd,packed_run_lane_cycles,1024
bafa_rld_compact-odd,period_ns,1
bafa_rld_compact-odd,power_mw,91.2626
bafa_rld_compact-odd,setup_slack_ns,0.067469
bafa_rld_compact-odd,synth_cells,28017
bafa_rld_compact-odd,timed_endpoints,49132
bafa_rld_compact-odd,wire_length_um,453537
