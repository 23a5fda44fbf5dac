# Pipe global route

source flow/mc_pipe/libraries.tcl
read_db $::env(BUILD_DIR)/8_cts.odb
set ::clock_tree_built 1
source flow/mc_pipe/scenes.tcl
foreach mode {shift func} {
    set_mode $mode
    set_propagated_clock [all_clocks]
}

# Routing layers
# The top routes M7 over the partition, so nothing goes above M6. M1 holds only the cells' own
# pins and rails.
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25
set_wire_rc -clock -layer M5

# Route
global_route -congestion_report_file $::env(BUILD_DIR)/9_grt_congestion_first.rpt -verbose

# Report timing on the routes
estimate_parasitics -global_routing
foreach scene {slow fast shift} {
    puts "Scene $scene before repair"
    report_checks -path_delay max -scenes $scene -format end -group_path_count 1
    report_checks -path_delay min -scenes $scene -format end -group_path_count 1
}

# Repair on the routed wires, then route again
# Hold at the macro inputs came out of the tree stage with 5 ps and lost most of it to the routes.
# The whole design is routed again, so that the overflow reported is that of the final placement.
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 5
detailed_placement
file delete $::env(BUILD_DIR)/9_grt_congestion.rpt
global_route -guide_file $::env(BUILD_DIR)/9_grt.guide \
    -congestion_report_file $::env(BUILD_DIR)/9_grt_congestion.rpt -verbose
global_connect
check_placement -verbose
estimate_parasitics -global_routing
foreach scene {slow fast shift} {
    puts "Scene $scene"
    report_checks -path_delay max -scenes $scene -format end -group_path_count 1
    report_checks -path_delay min -scenes $scene -format end -group_path_count 1
}
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count 5 -format end
report_design_area

write_db $::env(BUILD_DIR)/9_grt.odb
