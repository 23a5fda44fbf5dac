# bevel_mc global route

source [file dirname [info script]]/read.tcl
read_db $::env(RESULTS_DIR)/cts.odb
source [file dirname [info script]]/scenes.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

# Route the top's signals up to M7, clocks from M4
# M8 and M9 carry only the supply straps. The partitions block M1 to M6 over their own area, so the top crosses
# them on M7 alone, and every wire between the west band and a partition runs through the spine. M4 to M7 keep
# 90 % of their tracks, because they reach few cell pins and the grid's straps stand in the route as obstructions
# already; with 75 % on every layer the band's corner at the spine and the spine at the centre channel overflowed.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.1
global_route -congestion_report_file $::env(RESULTS_DIR)/grt_congestion_first.rpt -verbose

# Report the timing on the routes before repair
estimate_parasitics -global_routing
foreach scene {slow fast budget shift} {
    puts "grt: scene $scene before repair"
    report_checks -path_delay max -scenes $scene -format end -group_path_count 1
    report_checks -path_delay min -scenes $scene -format end -group_path_count 1
}

# Repair setup on the routes, then hold at both corners and in shift
# The hold margin covers the change from routes to extracted wires, which made the clock faster at the
# partition's own routing.
set_opt_config -area_per_period 20 -effort high
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose

# Route again, so that the overflow reported is that of the final placement
global_route -guide_file $::env(RESULTS_DIR)/grt.guide \
    -congestion_report_file $::env(RESULTS_DIR)/grt_congestion.rpt -verbose
global_connect

# Report the timing on the final routes
estimate_parasitics -global_routing
foreach scene {slow fast budget shift} {
    puts "grt: scene $scene"
    report_checks -path_delay max -scenes $scene -format end -group_path_count 5
    report_checks -path_delay min -scenes $scene -format end -group_path_count 5
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_tns -min -digits 1
report_checks -path_delay max -scenes slow -fields {fanout cap slew} -digits 1
report_checks -path_delay max -scenes budget -fields {fanout cap slew} -digits 1
report_checks -path_delay min -scenes fast -digits 1
report_design_area
set_mode budget
source [file dirname [info script]]/budget_table.tcl
budget_table $::env(RESULTS_DIR)/budgets_grt.txt
set_mode func

write_db $::env(RESULTS_DIR)/grt.odb
write_def $::env(RESULTS_DIR)/grt.def
