# bevel_mc scan shift mode of the 1200 MHz grade

source constraints/clock_1200.sdc

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Hold the scan controls in shift, because this mode times the chains and the reset bypass
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Outside drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Budgets of a quarter period count from the mean clock arrival at this block's registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# Commands and predictions
set stream_inputs [get_ports {cmd_valid cmd_x cmd_y cmd_w cmd_h cmd_mvx cmd_mvy cmd_ref cmd_newpic pred_ready}]
set stream_outputs [get_ports {cmd_ready pred_valid pred_data pred_plane pred_last}]
set_input_delay {*}$core -max 2500 $stream_inputs
set_input_delay {*}$core -min 0 $stream_inputs
set_output_delay {*}$core -max 2500 $stream_outputs
set_output_delay {*}$core -min 0 $stream_outputs

# AXI4 read master
set axi_inputs [get_ports {axi_arready axi_rvalid axi_rid axi_rdata axi_rresp axi_rlast}]
set axi_outputs [get_ports {axi_arvalid axi_arid axi_araddr axi_arlen axi_arsize axi_arburst axi_arcache axi_arprot axi_rready}]
set_input_delay {*}$core -max 2500 $axi_inputs
set_input_delay {*}$core -min 0 $axi_inputs
set_output_delay {*}$core -max 2500 $axi_outputs
set_output_delay {*}$core -min 0 $axi_outputs

# AHB-Lite register port
set ahb_inputs [get_ports {ahb_hsel ahb_haddr ahb_htrans ahb_hwrite ahb_hsize ahb_hburst ahb_hprot ahb_hwdata ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata ahb_hresp}]
set_input_delay {*}$fabric -max 2500 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 2500 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# Scan ports
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 36} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 2500 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 2500 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$fabric -max 2500 [get_ports {scan_in[36]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[36]}]
set_output_delay {*}$fabric -max 2500 [get_ports {scan_out[36]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[36]}]

# Scan controls, which reach the registers of both clocks
set scan_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$core -max 2500 $scan_controls
set_input_delay {*}$core -min 0 $scan_controls
set_input_delay {*}$fabric -max 2500 -add_delay $scan_controls
set_input_delay {*}$fabric -min 0 -add_delay $scan_controls

# Resets
# Bound the raw resets to one shift period and drop their hold and removal checks, because both are
# asynchronous inputs, and with test_mode at 1 they reach the registers and the gated outputs past the
# synchronizers, behind output budgets of 2.5 ns.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_n hresetn}]
set_false_path -hold -from [get_ports {rst_n hresetn}]

# Crossings between clk and hclk
# Keep the functional mode's bound on every path between the clocks and drop their hold checks, because no chain
# mixes the clocks and the only paths between them are the handshake toggles and flags and the words held behind them.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
