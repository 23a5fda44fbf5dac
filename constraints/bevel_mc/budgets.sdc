# Partition budgets for the layout flow

set period [get_property [get_clocks clk] period]
set setup_uncertainty 25
set mean [at_mean_arrival clk]

# Inputs of the partitions, by the time they must arrive after the clock edge
# The view's arcs at each pin are cut and the pin is timed against the partition's own budget, which counts
# from the mean clock arrival, so that the top is placed and repaired to the budgets the partition was built
# to. Sign-off reads the views instead. Scan pins keep the view's arcs. The functional constraints, read first,
# define at_mean_arrival.
foreach {pattern arrival} {
    cmd_* 180 pred_ready 180 miss_ready 180 cfg_* 180 fill_* 270 rst_n 300
} {
    set pins [get_pins -filter "direction == input" u_pipe*/$pattern]
    set_disable_timing $pins
    set_output_delay {*}$mean [expr {$period - $setup_uncertainty - $arrival}] $pins
}

# Outputs of the partitions, by the share of the period they leave to the top
foreach {pattern share} {
    cmd_ready 150 pred_* 150 miss_* 150 sts_* 150
} {
    set pins [get_pins -filter "direction == output" u_pipe*/$pattern]
    set_disable_timing $pins
    set_input_delay {*}$mean [expr {$period - $setup_uncertainty - $share}] $pins
}
