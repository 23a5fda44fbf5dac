# Pipe views for the top

source flow/mc_pipe/libraries.tcl
read_db $::env(VIEW_DB)

# Read the constraints without outside drivers
# The timing model would count the clock port's driver into every arc.
set partition_view 1
set clock_tree_built $::env(CLOCK_TREE_BUILT)
source flow/mc_pipe/constraints.tcl
set_propagated_clock [all_clocks]

# Take the wires from the stage that wrote the database
# Extraction feeds the timer only with -for_timing; without it the view saw no wires at all.
if {$::env(PARASITICS) eq "extracted"} {
    extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
} else {
    estimate_parasitics -$::env(PARASITICS)
}

# Write this corner's timing view
file mkdir $::env(BUILD_DIR)/views
write_timing_model -library_name mc_pipe_$::env(CORNER) -cell_name mc_pipe \
    $::env(BUILD_DIR)/views/mc_pipe_$::env(CORNER).lib

# Write the physical view and the constraints once, with the slow corner
if {$::env(CORNER) eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $::env(BUILD_DIR)/views/mc_pipe.lef
    write_sdc $::env(BUILD_DIR)/views/mc_pipe.sdc
}
