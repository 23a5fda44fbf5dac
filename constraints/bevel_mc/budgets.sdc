# Partition budgets for the layout flow

set period [get_property [get_clocks clk] period]
set setup_uncertainty 25
set mean [at_mean_arrival clk]

# Inputs of the partitions, by the time they must arrive after the clock edge
# The view's arcs at each pin are cut and the pin is timed against the partition's own budget, which counts
# from the mean clock arrival, so that the top is placed and repaired to the budgets the partition was built
# to. Sign-off reads the views instead. Scan pins keep the view's arcs. The functional constraints, read first,
# define at_mean_arrival.
#
# A link's data and its ready share one budget. The partition keeps 0.55 ns of input delay on cmd_*, cfg_*,
# fill_* and the two readies it receives, and 0.55 ns of output delay on pred_*, miss_*, sts_* and cmd_ready,
# because the top's long wires lie between its own registers and the partition's pin registers. The wire
# figures were measured on global routes (M2 to M7, SS, late derate included):
#
#   farthest partition pin from the west band   u_pipe3 and u_pipe4 cmd pins, 510 um from the slice register
#   farthest partition pin from the spine centre   outer fill pins, 265 um from the R register
#   buffered wire   58 to 73 ps per 100 um on a single load, 117 to 138 ps per 100 um on the fill broadcast
#   clock to QN 50, clock offset 40, clock derate between register and mean 46 (5 % of 460 ps, twice); the
#   pin register's setup of 26 lies inside the partition's 334 ps
#   west band      50 + 510 x 0.73 = 422, with offset and derate 508, inside 550
#   spine centre   50 + 265 x 1.38 = 416, with offset and derate 502, inside 550
#
# The reset keeps its budget of three buffer stages from the synchronizer beside the spine centre.
foreach {pattern arrival} {
    cmd_* 550 pred_ready 550 miss_ready 550 cfg_* 550 fill_* 550 rst_n 300
} {
    set pins [get_pins -filter "direction == input" u_pipe*/$pattern]
    set_disable_timing $pins
    set_output_delay {*}$mean [expr {$period - $setup_uncertainty - $arrival}] $pins
}

# Outputs of the partitions, by the share of the period they leave to the top
foreach {pattern share} {
    cmd_ready 550 pred_* 550 miss_* 550 sts_* 550
} {
    set pins [get_pins -filter "direction == output" u_pipe*/$pattern]
    set_disable_timing $pins
    set_input_delay {*}$mean [expr {$period - $setup_uncertainty - $share}] $pins
}
