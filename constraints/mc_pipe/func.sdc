# Pipe functional mode

# Core clock
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan is idle in the functional mode, so hold scan_en and test_mode at 0.
set_case_analysis 0 [get_ports {scan_en test_mode}]

source constraints/mc_pipe/ports.sdc

# Budgets from the mean clock arrival
#
# Every port but clk, rst_n and the scan ports is registered inside the pipe, and the top drives and
# receives it from a register one partition crossing away (about 120 um, one repeater). The top's
# registers may be clocked 20 ps off the mean and the partition pins 20 ps apart, so 40 ps of clock
# offset counts against each budget. Cell figures are SS, LVT, before the 5% derate:
#
#   input max   clock to QN 49 + BUFx4 repeater into 20 fF 55 + wire 22 = 126, derated 132,
#               with the offset 172, rounded up to 180
#   input min   at FF: clock to QN 24 + repeater 28, less 5% = 49, less the offset 40 = 9, taken as 0
#   output max  wire 22 + repeater 55 + setup 23 = 100, derated 105, with the offset 145, rounded to 150
#   output min  a top register 40 ps late with a hold of 9 ps and no repeater before it needs the data
#               49 ps after the mean edge, so -50
#
# The fill bus is registered once at the spine centre and broadcast to all eight pipes, which puts
# the outer pipes two crossings away. Two repeater stages give 49 + 2 x (55 + 22) = 203, derated 213,
# with the offset 253, rounded to 270.
#
# rst_n comes from the top's reset synchronizer near the spine centre through a buffer tree of
# three stages: 49 + 3 x (45 + 11) = 217, derated 228, with the offset 268, rounded to 300. It also
# gates the handshake outputs, so that path runs from this budget to the output budget.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Commands
set_input_delay {*}$outside -max 180 [get_ports {cmd_valid cmd_x* cmd_y* cmd_w* cmd_h* cmd_mvx* cmd_mvy* cmd_ref* cmd_newpic}]
set_input_delay {*}$outside -min 0 [get_ports {cmd_valid cmd_x* cmd_y* cmd_w* cmd_h* cmd_mvx* cmd_mvy* cmd_ref* cmd_newpic}]
set_output_delay {*}$outside -max 150 [get_ports cmd_ready]
set_output_delay {*}$outside -min -50 [get_ports cmd_ready]

# Predictions
set_output_delay {*}$outside -max 150 [get_ports {pred_valid pred_data* pred_plane pred_last}]
set_output_delay {*}$outside -min -50 [get_ports {pred_valid pred_data* pred_plane pred_last}]
set_input_delay {*}$outside -max 180 [get_ports pred_ready]
set_input_delay {*}$outside -min 0 [get_ports pred_ready]

# Misses
set_output_delay {*}$outside -max 150 [get_ports {miss_valid miss_kind miss_ref* miss_plane miss_ux* miss_uy* miss_beats*}]
set_output_delay {*}$outside -min -50 [get_ports {miss_valid miss_kind miss_ref* miss_plane miss_ux* miss_uy* miss_beats*}]
set_input_delay {*}$outside -max 180 [get_ports miss_ready]
set_input_delay {*}$outside -min 0 [get_ports miss_ready]

# Fills
set_input_delay {*}$outside -max 270 [get_ports {fill_valid fill_data* fill_last fill_err}]
set_input_delay {*}$outside -min 0 [get_ports {fill_valid fill_data* fill_last fill_err}]

# Configuration and status
set_input_delay {*}$outside -max 180 [get_ports {cfg_enable cfg_width* cfg_height*}]
set_input_delay {*}$outside -min 0 [get_ports {cfg_enable cfg_width* cfg_height*}]
set_output_delay {*}$outside -max 150 [get_ports {sts_idle sts_err sts_hit sts_miss}]
set_output_delay {*}$outside -min -50 [get_ports {sts_idle sts_err sts_hit sts_miss}]

# Reset
set_input_delay {*}$outside -max 300 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Scan chains, a quarter of the period as at the top, rounded up
set_input_delay {*}$outside -max 228 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 228 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
