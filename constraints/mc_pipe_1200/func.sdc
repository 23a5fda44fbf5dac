# Pipe functional mode of the 1200 MHz grade

source constraints/clock_1200.sdc

# Core clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan is idle in the functional mode, so hold scan_en and test_mode at 0.
set_case_analysis 0 [get_ports {scan_en test_mode}]

source constraints/mc_pipe/ports.sdc

# Budgets from the mean clock arrival
#
# The top keeps 550 ps of each path between its registers and a pipe pin register, in both directions and
# for the readies too, as in release 1.0, and the pipe keeps the rest of the period less the setup
# uncertainty: 833 - 25 - 550 = 258 ps between its pin and the register beside it. Cell figures are SS,
# LVT, before the 5% derate:
#
#   input max   port buffer 20 + wire of up to 60 um 30 + write enable or hold multiplexer 60
#               + setup 23 = 133, derated 140, with 40 ps of clock offset 180, inside 258
#   output max  clock to QN 49 + wire of up to 60 um 30 + port buffer 20 = 99, derated 104, with
#               the offset 144, inside 258
#   input min   at FF: clock to QN 24 + repeater 28, less 5% = 49, less the offset 40 = 9, taken as 0
#   output min  a top register 40 ps late with a hold of 9 ps and no repeater before it needs the data
#               49 ps after the mean edge, so -50
#
# Paths that go through logic between a pin and its register (cmd_valid into the command queue's count)
# take more than the 133 ps above and are read in the layout's reports.
#
# rst_n comes from the top's reset synchronizer near the spine centre through a buffer tree. Release 1.0
# gave the top 300 ps for it; at 833 ps the top's routes to the outer columns missed that by up to 25 ps
# at global route, while the pipe's own reset paths kept 92 ps, so the grade gives the top 350 ps. The
# reset also gates the handshake outputs, so that path runs from this budget to the output budget.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set top_share 550
set reset_budget 350

# Commands
set_input_delay {*}$outside -max $top_share [get_ports {cmd_valid cmd_x* cmd_y* cmd_w* cmd_h* cmd_mvx* cmd_mvy* cmd_ref* cmd_newpic}]
set_input_delay {*}$outside -min 0 [get_ports {cmd_valid cmd_x* cmd_y* cmd_w* cmd_h* cmd_mvx* cmd_mvy* cmd_ref* cmd_newpic}]
set_output_delay {*}$outside -max $top_share [get_ports cmd_ready]
set_output_delay {*}$outside -min -50 [get_ports cmd_ready]

# Predictions
set_output_delay {*}$outside -max $top_share [get_ports {pred_valid pred_data* pred_plane pred_last}]
set_output_delay {*}$outside -min -50 [get_ports {pred_valid pred_data* pred_plane pred_last}]
set_input_delay {*}$outside -max $top_share [get_ports pred_ready]
set_input_delay {*}$outside -min 0 [get_ports pred_ready]

# Misses
set_output_delay {*}$outside -max $top_share [get_ports {miss_valid miss_kind miss_ref* miss_plane miss_ux* miss_uy* miss_beats*}]
set_output_delay {*}$outside -min -50 [get_ports {miss_valid miss_kind miss_ref* miss_plane miss_ux* miss_uy* miss_beats*}]
set_input_delay {*}$outside -max $top_share [get_ports miss_ready]
set_input_delay {*}$outside -min 0 [get_ports miss_ready]

# Fills
set_input_delay {*}$outside -max $top_share [get_ports {fill_valid fill_data* fill_last fill_err}]
set_input_delay {*}$outside -min 0 [get_ports {fill_valid fill_data* fill_last fill_err}]

# Configuration and status
set_input_delay {*}$outside -max $top_share [get_ports {cfg_enable cfg_width* cfg_height*}]
set_input_delay {*}$outside -min 0 [get_ports {cfg_enable cfg_width* cfg_height*}]
set_output_delay {*}$outside -max $top_share [get_ports {sts_idle sts_err sts_hit sts_miss}]
set_output_delay {*}$outside -min -50 [get_ports {sts_idle sts_err sts_hit sts_miss}]

# Reset
set_input_delay {*}$outside -max $reset_budget [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Cut the reset's path through the handshake gates
# cmd_ready, pred_valid, pred_plane, pred_last and miss_valid are the reset ANDed with a flop that
# the same reset clears synchronously. A rising rst_n finds that flop at 0, so nothing passes the
# gate in that cycle, and a falling rst_n is the synchronizer's asynchronous assertion, which resets
# the top's receivers too. The two budgets together (300 + 550 ps) leave no time for the gate
# itself. make pipe-reset-proof proves these outputs low in the cycle after any reset cycle; the
# RTL of the grade's pipe is that of release 1.0.
set_false_path -from [get_ports rst_n] -to [get_ports {cmd_ready pred_valid pred_plane pred_last miss_valid}]

# Scan chains, a quarter of the period as at the top, rounded up
set scan_budget [expr {int(ceil($clk_period / 4.0))}]
set_input_delay {*}$outside -max $scan_budget [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
