# Port environment and on-chip variation of the pipe

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The macro Liberty is typical only, so its arcs take twice the derate of the standard cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Outside drivers
# The partition views are written without these, because the timing model would count the clock
# port's driver into every arc.
if {![info exists partition_view] || !$partition_view} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}

# Outside loads
set_load 5 [all_outputs]
