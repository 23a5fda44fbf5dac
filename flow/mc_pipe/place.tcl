# Pipe placement repair and legalization

source flow/mc_pipe/libraries.tcl
read_db $::env(BUILD_DIR)/6_global.odb
source flow/mc_pipe/constraints.tcl

set block [ord::get_db_block]
set_routing_layers -signal M2-M6 -clock M4-M6
estimate_parasitics -placement

# Pull far port registers to their pins
# Global placement puts a lone register between its pin and distant loads when the input has time
# to spare: the configuration registers stood 62 um from their pins. Such a register moves to its
# pin's column at the bottom row, and legalization and repair follow.
source flow/mc_pipe/port_registers.tcl
set dbu [$block getDefUnits]
set bottom [[$block getCoreArea] yMin]
set pulled 0
foreach port [get_ports $budgeted_ports] {
    foreach entry [port_registers $port] {
        lassign $entry inst distance pin_x
        if {$distance <= $register_reach || [[$inst getMaster] isBlock]} continue
        $inst setLocation [expr {round($pin_x * $dbu)}] $bottom
        incr pulled
    }
}
puts "Pulled $pulled port registers to their pins"
estimate_parasitics -placement

# Put a buffer on every port
# Port buffering passes over inputs held by case analysis, so scan_en gets its buffer by hand.
# test_mode is read by nothing inside the pipe.
buffer_ports -inputs -outputs
set scan_enable [get_name [get_nets -of_objects [get_ports scan_en]]]
insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net $scan_enable -buffer_name scan_en_buffer \
    -net_name scan_en_buffered

# Buffer high fanout nets and slews
# scan_en is held by case analysis in the functional mode, so its net is buffered on request; it
# reaches every flop.
repair_design -case_ports

# Check the scan enable tree
set fanout {}
foreach pin [get_pins */SE] {
    dict incr fanout [get_name [get_nets -of_objects $pin]]
}
dict for {net count} $fanout {
    if {$count > 128} {
        error "net $net drives $count scan enables without a buffer tree"
    }
}

# Legalize, then repair setup
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
detailed_placement
improve_placement
check_placement -verbose

# Connect the supplies of new cells and check the grid
global_connect
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ni {VDD VSS}} {
            error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        }
    }
}
check_power_grid -net VDD
check_power_grid -net VSS

# Report timing and flavours
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {fanout cap slew} -digits 1
report_design_area
set cells 0
set fast 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr fast }
}
puts [format "SLVT cells %d of %d (%.1f%%)" $fast $cells [expr {100.0 * $fast / $cells}]]

write_db $::env(BUILD_DIR)/7_place.odb
write_def $::env(BUILD_DIR)/7_place.def
write_verilog -remove_cells TAPCELL* $::env(BUILD_DIR)/7_place.v
