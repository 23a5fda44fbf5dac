# bevel_mc placement

source [file dirname [info script]]/read.tcl
read_db $::env(RESULTS_DIR)/scan.odb
read_sdc $::env(SDC_FILE)

# Read the partition budgets and stop on a name that matches nothing
utl::teeStringBegin
read_sdc $::env(BUDGET_SDC_FILE)
set messages [utl::teeStringEnd]
set unmatched [regexp -all -inline -line {^.*(?:not found|does nothing|matches nothing).*$} $messages]
if {[llength $unmatched]} {
    error "the partition budgets name pins that do not exist:\n[join $unmatched \n]"
}
source $::env(PLATFORM_DIR)/setRC.tcl

# Route the top's signals up to M7, clocks from M4
# M8 and M9 carry only the supply straps.
set_routing_layers -signal M2-M7 -clock M4-M7

# Keep to the cells the partition uses
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Place the top's own cells, with the registers at the partition ports in their regions
source [file dirname [info script]]/regions.tcl
global_placement -timing_driven -density 0.6

# Drop the regions once global placement has used them
# Detailed placement keeps every other cell out of a region, so the ports' buffers, the repairs and the clock
# tree would otherwise be pushed out of the west band, away from the slices they serve.
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

# Stitch the scan chains by location
source [file dirname [info script]]/chains.tcl

# Buffer the ports
buffer_ports -inputs -outputs

# Repair slew, load and setup on estimated wires
# The top's cells fill about a seventh of its rows, so repair may spend area freely for period.
estimate_parasitics -placement
set_opt_config -area_per_period 20 -effort high
repair_design
repair_timing -setup -setup_margin 0
detailed_placement
check_placement -verbose

# Refuse untimed endpoints
# The raw resets have no input delay on purpose, since set_max_delay bounds them, so inputs without a
# delay are left to the sign-off check.
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set setup_report [utl::teeStringEnd]
if {[regexp {There (?:is|are) [0-9]+} $setup_report]} {
    error "the constraints leave parts of the top untimed"
}

# Refuse unconnected supply pins
set block [ord::get_db_block]
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_supplies
        }
    }
}
if {$open_supplies} {
    error "$open_supplies supply pins are not connected"
}

# Report the placed timing
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -digits 1
report_worst_slack -max
report_tns
report_design_area

# Report the worst slack at each partition's ports against its budgets
source [file dirname [info script]]/budget_table.tcl
budget_table $::env(RESULTS_DIR)/budgets.txt

write_db $::env(RESULTS_DIR)/place.odb
write_def $::env(RESULTS_DIR)/place.def
