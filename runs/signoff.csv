name,figure,value
mc_pipe,cell_area_um2,8383.92
mc_pipe,core_area_um2,17481.1
mc_pipe,die_area_um2,17782.5
mc_pipe,excepted_endpoints,5
mc_pipe,exceptions,3
mc_pipe,hold_slack_ns,0.006999
mc_pipe,period_ns,0.909
mc_pipe,power_mw,43.9358
mc_pipe,setup_slack_ns,0.031888
mc_pipe,synth_cells,40009
mc_pipe,timed_endpoints,48282
mc_pipe,wire_length_um,311717
