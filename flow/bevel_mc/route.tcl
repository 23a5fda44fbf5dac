# bevel_mc detailed route

source [file dirname [info script]]/read.tcl
read_db $::env(RESULTS_DIR)/grt.odb
source [file dirname [info script]]/scenes.tcl
source $::env(PLATFORM_DIR)/setRC.tcl

# Route the guides of the global route
set_routing_layers -signal M2-M7 -clock M4-M7
read_guides $::env(RESULTS_DIR)/grt.guide
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
    -output_drc $::env(RESULTS_DIR)/route_drc.rpt -verbose 1

# Repair setup and hold on extracted wires
set extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
repair_routed_timing -setup_margin 0 -hold_margin 5 -extract_args $extract_args \
    -route_args [list -bottom_routing_layer M2 -top_routing_layer M7]

# Check the wiring
check_antennas -report_file $::env(RESULTS_DIR)/route_antennas.rpt
puts "route: [detailed_route_num_drvs] routing violations"

write_db $::env(RESULTS_DIR)/route.odb
