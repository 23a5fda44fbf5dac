# Pipe views for the top

source flow/mc_pipe/libraries.tcl
read_db $::env(VIEW_DB)

# Read the constraints without outside drivers
# The timing model would count the clock port's driver into every arc.
set partition_view 1
set clock_tree_built $::env(CLOCK_TREE_BUILT)
source flow/mc_pipe/constraints.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Write this corner's timing view
file mkdir $::env(BUILD_DIR)/views
write_timing_model -library_name mc_pipe_$::env(CORNER) -cell_name mc_pipe \
    $::env(BUILD_DIR)/views/mc_pipe_$::env(CORNER).lib

# Write the physical view once, with the slow corner
if {$::env(CORNER) eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $::env(BUILD_DIR)/views/mc_pipe.lef
}
