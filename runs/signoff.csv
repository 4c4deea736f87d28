name,figure,value
bafa_rld,bench_lanes,16
bafa_rld,bench_packed_run_cycles,64
bafa_rld,bench_select_latency_cycles,12
bafa_rld,bench_walk_cycles_per_run,3
bafa_rld,cell_area_um2,5429.21
bafa_rld,core_area_um2,35777.1
bafa_rld,die_area_um2,36827.6
bafa_rld,die_aspect,1.50172
bafa_rld,excepted_endpoints,192
bafa_rld,exceptions,11
bafa_rld,hold_slack_ns,0.007612
bafa_rld,max_delays_ns,1.5
bafa_rld,packed_run_lane_cycles,1024
bafa_rld,period_ns,1
bafa_rld,power_mw,91.2234
bafa_rld,setup_slack_ns,0.133828
bafa_rld,synth_cells,27897
bafa_rld,timed_endpoints,49184
bafa_rld,wire_length_um,475279
bafa_rld_1g2,bench_lanes,16
bafa_rld_1g2,bench_packed_run_cycles,64
bafa_rld_1g2,bench_select_latency_cycles,12
bafa_rld_1g2,bench_walk_cycles_per_run,3
bafa_rld_1g2,cell_area_um2,5429.21
bafa_rld_1g2,core_area_um2,35777.1
bafa_rld_1g2,die_area_um2,36827.6
bafa_rld_1g2,die_aspect,1.50172
bafa_rld_1g2,excepted_endpoints,192
bafa_rld_1g2,exceptions,11
bafa_rld_1g2,hold_slack_ns,0.007612
bafa_rld_1g2,max_delays_ns,2.249
bafa_rld_1g2,packed_run_lane_cycles,1024
bafa_rld_1g2,period_ns,0.833
bafa_rld_1g2,power_mw,108.782
bafa_rld_1g2,setup_slack_ns,0.046368
bafa_rld_1g2,synth_cells,27897
bafa_rld_1g2,timed_endpoints,49184
bafa_rld_1g2,wire_length_um,475279
bafa_rld_compact-even,bench_lanes,16
bafa_rld_compact-even,bench_packed_run_cycles,64
bafa_rld_compact-even,bench_select_latency_cycles,12
bafa_rld_compact-even,bench_walk_cycles_per_run,3
bafa_rld_compact-even,cell_area_um2,5442.42
bafa_rld_compact-even,core_area_um2,25840.4
bafa_rld_compact-even,die_area_um2,31886.5
bafa_rld_compact-even,die_aspect,1.5
bafa_rld_compact-even,excepted_endpoints,192
bafa_rld_compact-even,exceptions,11
bafa_rld_compact-even,hold_slack_ns,0.006368
bafa_rld_compact-even,max_delays_ns,1.5
bafa_rld_compact-even,packed_run_lane_cycles,1024
bafa_rld_compact-even,period_ns,1
bafa_rld_compact-even,power_mw,91.4051
bafa_rld_compact-even,setup_slack_ns,0.057417
bafa_rld_compact-even,synth_cells,27897
bafa_rld_compact-even,timed_endpoints,49174
bafa_rld_compact-even,wire_length_um,453814
bafa_rld_compact-odd,bench_lanes,16
bafa_rld_compact-odd,bench_packed_run_cycles,64
bafa_rld_compact-odd,bench_select_latency_cycles,12
bafa_rld_compact-odd,bench_walk_cycles_per_run,3
bafa_rld_compact-odd,cell_area_um2,5442.42
bafa_rld_compact-odd,core_area_um2,25840.4
bafa_rld_compact-odd,die_area_um2,31886.5
bafa_rld_compact-odd,die_aspect,1.5
bafa_rld_compact-odd,excepted_endpoints,192
bafa_rld_compact-odd,exceptions,11
bafa_rld_compact-odd,hold_slack_ns,0.006368
bafa_rld_compact-odd,max_delays_ns,1.5
bafa_rld_compact-odd,packed_run_lane_cycles,1024
bafa_rld_compact-odd,period_ns,1
bafa_rld_compact-odd,power_mw,91.4051
bafa_rld_compact-odd,setup_slack_ns,0.057417
bafa_rld_compact-odd,synth_cells,27897
bafa_rld_compact-odd,timed_endpoints,49174
bafa_rld_compact-odd,wire_length_um,453814
