# Pipe scan shift mode

# Shift clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Shifting holds scan_en and test_mode at 1 for the whole mode.
set_case_analysis 1 [get_ports {scan_en test_mode}]

source constraints/mc_pipe/ports.sdc

# Budgets from the mean clock arrival
#
# Shift runs at a tenth of the core clock. Every port, the chains included, gets a quarter of the
# period outside, as the top's scan ports do.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Scan chains
set_input_delay {*}$outside -max 2500 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 2500 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Functional ports
set_input_delay {*}$outside -max 2500 [get_ports {rst_n cmd_valid cmd_x* cmd_y* cmd_w* cmd_h* cmd_mvx* cmd_mvy* cmd_ref* cmd_newpic pred_ready miss_ready fill_* cfg_*}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n cmd_valid cmd_x* cmd_y* cmd_w* cmd_h* cmd_mvx* cmd_mvy* cmd_ref* cmd_newpic pred_ready miss_ready fill_* cfg_*}]
set_output_delay {*}$outside -max 2500 [get_ports {cmd_ready pred_valid pred_data* pred_plane pred_last miss_valid miss_kind miss_ref* miss_plane miss_ux* miss_uy* miss_beats* sts_*}]
set_output_delay {*}$outside -min 0 [get_ports {cmd_ready pred_valid pred_data* pred_plane pred_last miss_valid miss_kind miss_ref* miss_plane miss_ux* miss_uy* miss_beats* sts_*}]
