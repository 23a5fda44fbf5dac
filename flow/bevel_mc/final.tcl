# bevel_mc fill and hand-off files

source [file dirname [info script]]/read.tcl
read_db $::env(RESULTS_DIR)/route.odb
source [file dirname [info script]]/scenes.tcl
source $::env(PLATFORM_DIR)/setRC.tcl

# Fill the rows
# Each flavour takes its own fillers, because a filler's implant must match its neighbours. The one-site
# filler closes one-site gaps, although the platform bars it for logic.
set fillers {}
foreach flavour {L SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fillers ${cell}_ASAP7_75t_$flavour
    }
}
filler_placement $fillers
global_connect
check_placement -verbose

# Rename nets that share an instance's name
# The clock tree names each of its buffers and the net that the buffer drives alike, which a Verilog
# netlist can't hold.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    set net [$block findNet [$inst getName]]
    if {$net ne "NULL"} {
        puts "final: net [$inst getName] renamed [$inst getName]_out"
        $net rename "[$inst getName]_out"
    }
}

# Write the layout before extraction
# Extraction drops the router's metal patches from the session, so a database or DEF written after it loses
# them.
write_db $::env(RESULTS_DIR)/final.odb
write_def $::env(RESULTS_DIR)/final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(RESULTS_DIR)/final.v

# Report the timing on extracted wires
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
foreach scene {slow fast budget shift} {
    puts "final: scene $scene"
    report_checks -path_delay max -scenes $scene -format end -group_path_count 5
    report_checks -path_delay min -scenes $scene -format end -group_path_count 5
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_tns -min -digits 1
report_checks -path_delay max -scenes slow -fields {fanout cap slew} -digits 1
report_design_area

write_spef $::env(RESULTS_DIR)/final.spef
