# bevel_mc functional mode, flat

# Clock periods in ps
# The flat constraints of a grade (flow/flat/func_1200.sdc) set clk_period from the grade's clock first and then
# read this file, so only releases 1.0 and 1.1 take 909 ps here.
if {![info exists clk_period]} {
    set clk_period 909
}
set hclk_period 2500

# Clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_propagated_clock [all_clocks]

# Hold the scan controls inactive, because this mode times the functional paths only
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Outside drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The macro Liberty is typical only, so its arcs take twice the derate of the standard cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Find the reference register of the port budgets
# The top's own sign-off reads the partitions as timing views, which hold no registers, so its budgets count
# from the mean clock arrival at the top's registers alone. Flat, the partitions' registers would pull that
# mean towards their later arrival, so the register nearest the mean is chosen among the top's own.
proc top_reference {clock} {
    set partitions [lmap cell [get_cells -filter "ref_name == mc_pipe" *] { get_full_name $cell }]
    set pins {}
    set arrivals {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set name [get_full_name $pin]
        if {[lindex [split $name /] 0] in $partitions} continue
        lappend pins $pin
        lappend arrivals [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
    }
    if {![llength $pins]} { error "top_reference: $clock reaches none of the top's registers" }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set ranked [lmap pin $pins arrival $arrivals { list [expr {abs($arrival - $mean)}] [get_full_name $pin] $pin }]
    set nearest [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0]
    puts "top_reference: $clock mean [format %.1f $mean] ps over [llength $pins] registers, [lindex $nearest 1]"
    return [list -clock $clock -reference_pin [lindex $nearest 2]]
}
set core [top_reference clk]
set fabric [top_reference hclk]

# Commands and predictions
set stream_inputs [get_ports {cmd_valid cmd_x cmd_y cmd_w cmd_h cmd_mvx cmd_mvy cmd_ref cmd_newpic pred_ready}]
set stream_outputs [get_ports {cmd_ready pred_valid pred_data pred_plane pred_last}]
set_input_delay {*}$core -max 360 $stream_inputs
set_input_delay {*}$core -min 0 $stream_inputs
set_output_delay {*}$core -max 360 $stream_outputs
set_output_delay {*}$core -min 0 $stream_outputs

# AXI4 read master
set axi_inputs [get_ports {axi_arready axi_rvalid axi_rid axi_rdata axi_rresp axi_rlast}]
set axi_outputs [get_ports {axi_arvalid axi_arid axi_araddr axi_arlen axi_arsize axi_arburst axi_arcache axi_arprot axi_rready}]
set_input_delay {*}$core -max 450 $axi_inputs
set_input_delay {*}$core -min 0 $axi_inputs
set_output_delay {*}$core -max 450 $axi_outputs
set_output_delay {*}$core -min 0 $axi_outputs

# AHB-Lite register port
set ahb_inputs [get_ports {ahb_hsel ahb_haddr ahb_htrans ahb_hwrite ahb_hsize ahb_hburst ahb_hprot ahb_hwdata ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata ahb_hresp}]
set_input_delay {*}$fabric -max 1250 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 1250 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# Scan ports, a quarter of the chain's clock, rounded up
set core_scan_budget [expr {int(ceil($clk_period / 4.0))}]
set fabric_scan_budget [expr {int(ceil($hclk_period / 4.0))}]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 36} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max $core_scan_budget [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max $core_scan_budget [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$fabric -max $fabric_scan_budget [get_ports {scan_in[36]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[36]}]
set_output_delay {*}$fabric -max $fabric_scan_budget [get_ports {scan_out[36]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[36]}]

# Scan controls, which reach the registers of both clocks
set scan_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$core -max $core_scan_budget $scan_controls
set_input_delay {*}$core -min 0 $scan_controls
set_input_delay {*}$fabric -max $fabric_scan_budget -add_delay $scan_controls
set_input_delay {*}$fabric -min 0 -add_delay $scan_controls

# Resets
# Bound each raw reset to one period of its own clock and drop its hold and removal checks, because both are
# asynchronous inputs. Assertion reaches the handshake gates at once (for hresetn also the AHB-Lite response,
# whose 1250 ps output budget counts inside the bound), and release passes a two-stage reset synchronizer.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_max_delay $hclk_period -ignore_clock_latency -from [get_ports hresetn]
set_false_path -hold -from [get_ports {rst_n hresetn}]

# Cut the reset's path through each partition's handshake gates
# cmd_ready, pred_valid, pred_plane, pred_last and miss_valid of a partition are its rst_n ANDed with a flop
# that the same reset clears. On release that flop is still 0, so no edge passes the gate in that cycle, and
# an assertion is asynchronous and resets the top's receivers as well. make pipe-reset-proof proves these
# outputs low in the cycle after any reset cycle.
set_false_path -through [get_pins u_pipe*/rst_n] \
    -through [get_pins {u_pipe*/cmd_ready u_pipe*/pred_valid u_pipe*/pred_plane u_pipe*/pred_last u_pipe*/miss_valid}]

# Crossings between clk and hclk
# Bound every path between the clocks to one core period and drop their hold checks, because the only paths
# are the request and acknowledge toggles into two-stage synchronizers and the words held stable behind them,
# which are read at least two edges of the receiving clock after their toggle.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
