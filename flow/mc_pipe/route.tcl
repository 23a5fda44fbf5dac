# Pipe detailed route

source flow/mc_pipe/libraries.tcl
read_db $::env(BUILD_DIR)/9_grt.odb
set ::clock_tree_built 1
source flow/mc_pipe/scenes.tcl
foreach mode {shift func} {
    set_mode $mode
    set_propagated_clock [all_clocks]
}

# Route the guides of the global route
set_routing_layers -signal M2-M6 -clock M4-M6
read_guides $::env(BUILD_DIR)/9_grt.guide
detailed_route -bottom_routing_layer M2 -top_routing_layer M6 \
    -output_drc $::env(BUILD_DIR)/10_route_drc.rpt -verbose 1

# Repair hold on extracted wires
# The routed clock runs faster than its estimate. In one run the short paths into the macros lost
# up to 36 ps of hold at the fast corner against the global route's figures.
repair_routed_timing -setup_margin 0 -hold_margin 5 \
    -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules] \
    -route_args [list -bottom_routing_layer M2 -top_routing_layer M6]

# Fill the rows
# The single-site filler is needed for one-site gaps, although the platform bars it for logic. Each
# flavour needs its own fillers, because the implant of a filler must match its neighbours.
set fillers {}
foreach flavour {L SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fillers ${cell}_ASAP7_75t_$flavour
    }
}
filler_placement $fillers
global_connect
check_placement -verbose

# Check the wiring
check_antennas -report_file $::env(BUILD_DIR)/10_route_antennas.rpt
set violations [detailed_route_num_drvs]
puts "Routing violations: $violations"

# Report timing on extracted wires
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
foreach scene {slow fast shift} {
    puts "Scene $scene"
    report_checks -path_delay max -scenes $scene -format end -group_path_count 1
    report_checks -path_delay min -scenes $scene -format end -group_path_count 1
}
report_tns -digits 1
report_checks -path_delay max -fields {fanout cap slew} -digits 1
report_design_area

# Check that the port registers sit beside their pins
source flow/mc_pipe/port_registers.tcl
check_port_registers

write_db $::env(BUILD_DIR)/10_route.odb
write_def $::env(BUILD_DIR)/final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(BUILD_DIR)/10_route.v
write_spef $::env(BUILD_DIR)/final.spef
