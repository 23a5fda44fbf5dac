name,figure,value
bevel_mc,bench_hit_lane_pct,100
bevel_mc,bench_hit_latency_alignment_max,21
bevel_mc,bench_hit_latency_cycles,21
bevel_mc,cell_area_um2,6924.7
bevel_mc,core_area_um2,191682
bevel_mc,die_area_um2,193624
bevel_mc,excepted_endpoints,28592
bevel_mc,exceptions,18
bevel_mc,hold_slack_ns,0.010101
bevel_mc,max_delays_ns,13.409
bevel_mc,period_ns,0.909
bevel_mc,power_mw,374.41
bevel_mc,setup_slack_ns,0.036634
bevel_mc,synth_cells,30757
bevel_mc,timed_endpoints,36796
bevel_mc,wire_length_um,795109
bevel_mc_1200,bench_held_wait_max_hclk_13635ps,14
bevel_mc_1200,bench_held_wait_max_hclk_2500ps,32
bevel_mc_1200,bench_hit_lane_pct,100
bevel_mc_1200,bench_hit_latency_alignment_max,21
bevel_mc_1200,bench_hit_latency_cycles,21
bevel_mc_1200,cell_area_um2,7099.45
bevel_mc_1200,core_area_um2,191682
bevel_mc_1200,die_area_um2,193624
bevel_mc_1200,excepted_endpoints,28592
bevel_mc_1200,exceptions,18
bevel_mc_1200,hold_slack_ns,0.010063
bevel_mc_1200,max_delays_ns,13.333
bevel_mc_1200,period_ns,0.833
bevel_mc_1200,power_mw,397.582
bevel_mc_1200,setup_slack_ns,0.01751
bevel_mc_1200,synth_cells,31327
bevel_mc_1200,timed_endpoints,36876
bevel_mc_1200,wire_length_um,812231
bevel_mc_1200_1_3,bench_held_wait_max_hclk_13635ps,14
bevel_mc_1200_1_3,bench_held_wait_max_hclk_2500ps,32
bevel_mc_1200_1_3,bench_hit_lane_pct,100
bevel_mc_1200_1_3,bench_hit_latency_alignment_max,21
bevel_mc_1200_1_3,bench_hit_latency_cycles,21
bevel_mc_1200_1_3,cell_area_um2,7132.27
bevel_mc_1200_1_3,core_area_um2,191682
bevel_mc_1200_1_3,die_area_um2,193624
bevel_mc_1200_1_3,excepted_endpoints,28600
bevel_mc_1200_1_3,exceptions,18
bevel_mc_1200_1_3,hold_slack_ns,0.008887
bevel_mc_1200_1_3,max_delays_ns,13.333
bevel_mc_1200_1_3,period_ns,0.833
bevel_mc_1200_1_3,power_mw,397.619
bevel_mc_1200_1_3,setup_slack_ns,0.017034
bevel_mc_1200_1_3,synth_cells,31096
bevel_mc_1200_1_3,timed_endpoints,36884
bevel_mc_1200_1_3,wire_length_um,823651
bevel_mc_1_3,bench_held_wait_max_nominal,34
bevel_mc_1_3,bench_held_wait_max_slowest,14
bevel_mc_1_3,bench_hit_lane_pct,100
bevel_mc_1_3,bench_hit_latency_alignment_max,21
bevel_mc_1_3,bench_hit_latency_cycles,21
bevel_mc_1_3,cell_area_um2,6972.07
bevel_mc_1_3,core_area_um2,191682
bevel_mc_1_3,die_area_um2,193624
bevel_mc_1_3,excepted_endpoints,28596
bevel_mc_1_3,exceptions,18
bevel_mc_1_3,hold_slack_ns,0.009145
bevel_mc_1_3,max_delays_ns,13.409
bevel_mc_1_3,period_ns,0.909
bevel_mc_1_3,power_mw,374.443
bevel_mc_1_3,setup_slack_ns,0.036632
bevel_mc_1_3,synth_cells,30982
bevel_mc_1_3,timed_endpoints,36846
bevel_mc_1_3,wire_length_um,807335
bevel_mc_eco,bench_held_wait_max_nominal,34
bevel_mc_eco,bench_held_wait_max_slowest,14
bevel_mc_eco,bench_hit_lane_pct,100
bevel_mc_eco,bench_hit_latency_alignment_max,21
bevel_mc_eco,bench_hit_latency_cycles,21
bevel_mc_eco,cell_area_um2,6932.59
bevel_mc_eco,core_area_um2,191682
bevel_mc_eco,die_area_um2,193624
bevel_mc_eco,excepted_endpoints,28592
bevel_mc_eco,exceptions,18
bevel_mc_eco,hold_slack_ns,0.010101
bevel_mc_eco,max_delays_ns,13.409
bevel_mc_eco,period_ns,0.909
bevel_mc_eco,power_mw,374.416
bevel_mc_eco,setup_slack_ns,0.036634
bevel_mc_eco,synth_cells,31114
bevel_mc_eco,timed_endpoints,36840
bevel_mc_eco,wire_length_um,798677
mc_pipe,cell_area_um2,8355.14
mc_pipe,core_area_um2,17481.1
mc_pipe,die_area_um2,17782.5
mc_pipe,excepted_endpoints,5
mc_pipe,exceptions,3
mc_pipe,hold_slack_ns,0.004778
mc_pipe,period_ns,0.909
mc_pipe,power_mw,43.9924
mc_pipe,setup_slack_ns,0.035957
mc_pipe,synth_cells,40009
mc_pipe,timed_endpoints,48282
mc_pipe,wire_length_um,300808
mc_pipe_1200,cell_area_um2,8336
mc_pipe_1200,core_area_um2,17481.1
mc_pipe_1200,die_area_um2,17782.5
mc_pipe_1200,excepted_endpoints,5
mc_pipe_1200,exceptions,3
mc_pipe_1200,hold_slack_ns,0.006579
mc_pipe_1200,period_ns,0.833
mc_pipe_1200,power_mw,46.6061
mc_pipe_1200,setup_slack_ns,0.013344
mc_pipe_1200,synth_cells,39770
mc_pipe_1200,timed_endpoints,48282
mc_pipe_1200,wire_length_um,303791
