# Pipe global placement

source flow/mc_pipe/libraries.tcl
read_db $::env(BUILD_DIR)/5_scan.odb
source flow/mc_pipe/constraints.tcl

set block [ord::get_db_block]

# Routing layers
# The top routes M7 over the partition, so no signal goes above M6.
set_routing_layers -signal M2-M6 -clock M4-M6

# Place the standard cells
global_placement -timing_driven -density 0.65 -pad_left 1 -pad_right 1

# Stitch the scan chains by location
source flow/mc_pipe/chains.tcl

# Refuse untimed paths
# Unclocked registers, ports without a budget and endpoints that no path constrains all stop the
# flow here.
utl::teeStringBegin
check_setup -verbose
set setup_report [utl::teeStringEnd]
if {[regexp {There (?:is|are) [0-9]+} $setup_report]} {
    error "the constraints leave parts of the design untimed"
}

# Refuse illegal macros
# Each bank must lie inside the core, on the manufacturing grid, fixed, apart from the others and
# in its planned orientation.
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        error "macro $name is off the manufacturing grid"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        error "macro $name is not fixed"
    }
    set expected [expr {[string match *bank0* $name] ? "MY" : "R0"}]
    if {[$inst getOrient] ne $expected} {
        error "macro $name is [$inst getOrient], not $expected"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set that [$other getBBox]
        if {[$box xMin] < [$that xMax] && [$that xMin] < [$box xMax] &&
            [$box yMin] < [$that yMax] && [$that yMin] < [$box yMax]} {
            error "macro $name overlaps [$other getName]"
        }
    }
}

# Refuse open supplies
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ni {VDD VSS}} {
            error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        }
    }
}
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

# Report the placement
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1

write_db $::env(BUILD_DIR)/6_global.odb
write_def $::env(BUILD_DIR)/6_global.def
write_verilog -remove_cells TAPCELL* $::env(BUILD_DIR)/6_global.v
