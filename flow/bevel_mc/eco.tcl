# bevel_mc hold ECO

source [file dirname [info script]]/read.tcl
read_db $::env(ECO_SOURCE_DB)
source [file dirname [info script]]/scenes.tcl
source $::env(PLATFORM_DIR)/setRC.tcl

# Time the routed layout on the sign-off parasitics
# Sign-off extracts one SPEF for every corner, so each scene reads the one of its own library corner.
set parasitics $::env(ECO_PARASITICS)
foreach {scene corner} {slow SS budget SS fast FF shift FF} {
    read_spef -corner $scene $parasitics/$corner.spef
}

# Count the input budgets from the mean clock arrival on these wires
# The SDC chose its reference registers when it was read, before any wire was known. On the routed top the one
# for clk sat 24 ps after sign-off's choice at the fast corner, so hold at the inputs read 23 ps better here
# than at sign-off. Restate the min input delays against registers chosen now, which brings the inputs' hold
# slack to within 0.3 ps of sign-off's.
set core_inputs [get_ports {cmd_valid cmd_x cmd_y cmd_w cmd_h cmd_mvx cmd_mvy cmd_ref cmd_newpic pred_ready
    axi_arready axi_rvalid axi_rid axi_rdata axi_rresp axi_rlast}]
for {set chain 0} {$chain < 36} {incr chain} {
    lappend core_inputs [get_ports "scan_in\[$chain\]"]
}
set fabric_inputs [get_ports {ahb_hsel ahb_haddr ahb_htrans ahb_hwrite ahb_hsize ahb_hburst ahb_hprot ahb_hwdata
    ahb_hready scan_in[36]}]
foreach mode {func shift} {
    set_mode $mode
    set core [at_mean_arrival clk]
    set fabric [at_mean_arrival hclk]
    puts "eco: $mode inputs count from [get_full_name [lindex $core 3]] and [get_full_name [lindex $fabric 3]]"
    set_input_delay {*}$core -min 0 $core_inputs
    set_input_delay {*}$fabric -min 0 $fabric_inputs
    set_input_delay {*}$core -min 0 -add_delay [get_ports {scan_en test_mode}]
    set_input_delay {*}$fabric -min 0 -add_delay [get_ports {scan_en test_mode}]
}
set_mode func

foreach scene {slow fast shift} {
    puts "eco: before repair, scene $scene"
    report_checks -path_delay min -scenes $scene -format end -group_path_count 5
}
report_worst_slack -min -digits 2
report_tns -min -digits 2

# Note the cells as routed
set block [ord::get_db_block]
set routed_cells [dict create]
foreach inst [$block getInsts] {
    dict set routed_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Lock the routed cells
remove_fillers
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

# Repair hold with a margin
# The margin of 5 ps allows for sign-off's choice of reference registers, which differs a little from the
# one made here and again at each corner.
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental
repair_timing -hold -hold_margin 5 {*}$::env(ECO_REPAIR_OPTIONS) -verbose

# Place the new cells with the others locked
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Find the cells that are new, resized or moved, and the nets on their pins
set touched_nets [dict create]
set changed_cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[dict exists $routed_cells $name] && [dict get $routed_cells $name] eq $now} {
        continue
    }
    incr changed_cells
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set touched_nets [$net getName] $net
        }
    }
}
puts "eco: $changed_cells cells new or changed, [dict size $touched_nets] nets to route again"

# Take off the old wires of the touched nets
dict for {name net} $touched_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

# Route the touched nets
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
    -output_drc $::env(RESULTS_DIR)/eco_drc.rpt -verbose 1
check_antennas -report_file $::env(RESULTS_DIR)/eco_antennas.rpt
puts "eco: [detailed_route_num_drvs] routing violations"

# Fill the rows again
set fillers {}
foreach flavour {L SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fillers ${cell}_ASAP7_75t_$flavour
    }
}
filler_placement $fillers
global_connect
check_placement -verbose

# Write the layout before extraction
# Extraction drops the router's metal patches from the session, so a database or DEF written after it loses
# them.
write_db $::env(RESULTS_DIR)/final.odb
write_def $::env(RESULTS_DIR)/final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(RESULTS_DIR)/final.v

# Report the timing on extracted wires
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
foreach scene {slow fast budget shift} {
    puts "eco: after repair, scene $scene"
    report_checks -path_delay max -scenes $scene -format end -group_path_count 5
    report_checks -path_delay min -scenes $scene -format end -group_path_count 5
}
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2
report_tns -digits 2
report_tns -min -digits 2
report_design_area

write_spef $::env(RESULTS_DIR)/final.spef
