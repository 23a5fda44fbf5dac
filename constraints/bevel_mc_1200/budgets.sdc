# Partition budgets of the 1200 MHz grade

source constraints/bevel_mc/budgets.sdc

# Give the reset tree 350 ps
# The grade moves 50 ps of the reset's budget from the pipe to the top (constraints/mc_pipe_1200/func.sdc), so
# the pipes' reset pins must see the reset 350 ps after the mean clock arrival, where release 1.0 allows 300.
set reset_arrival 350
set reset_pins [get_pins -filter "direction == input" u_pipe*/rst_n]
set_output_delay {*}$mean [expr {$period - $setup_uncertainty - $reset_arrival}] $reset_pins
