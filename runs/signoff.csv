name,figure,value
bafa_rld,bench_lanes,16
bafa_rld,bench_packed_run_cycles,64
bafa_rld,bench_select_latency_cycles,12
bafa_rld,bench_walk_cycles_per_run,3
bafa_rld,cell_area_um2,5449.07
bafa_rld,core_area_um2,35777.1
bafa_rld,die_area_um2,36827.6
bafa_rld,die_aspect,1.50172
bafa_rld,excepted_endpoints,162
bafa_rld,exceptions,10
bafa_rld,hold_slack_ns,0.006028
bafa_rld,max_delays_ns,1
bafa_rld,packed_run_lane_cycles,1024
bafa_rld,period_ns,1
bafa_rld,power_mw,90.9363
bafa_rld,setup_slack_ns,0.069105
bafa_rld,synth_cells,28056
bafa_rld,timed_endpoints,49172
bafa_rld,wire_length_um,476833
bafa_rld_rev2,bench_lanes,16
bafa_rld_rev2,bench_packed_run_cycles,64
bafa_rld_rev2,bench_select_latency_cycles,12
bafa_rld_rev2,bench_walk_cycles_per_run,3
bafa_rld_rev2,cell_area_um2,5449.07
bafa_rld_rev2,core_area_um2,35777.1
bafa_rld_rev2,die_area_um2,36827.6
bafa_rld_rev2,die_aspect,1.50172
bafa_rld_rev2,excepted_endpoints,192
bafa_rld_rev2,exceptions,11
bafa_rld_rev2,hold_slack_ns,0.005895
bafa_rld_rev2,max_delays_ns,1.5
bafa_rld_rev2,packed_run_lane_cycles,1024
bafa_rld_rev2,period_ns,1
bafa_rld_rev2,power_mw,90.9394
bafa_rld_rev2,setup_slack_ns,0.069105
bafa_rld_rev2,synth_cells,28090
bafa_rld_rev2,timed_endpoints,49184
bafa_rld_rev2,wire_length_um,476858
