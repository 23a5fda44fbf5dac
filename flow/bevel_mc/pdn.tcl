# bevel_mc power grid

source [file dirname [info script]]/read.tcl
source [file dirname [info script]]/bumps.tcl
read_db $::env(RESULTS_DIR)/pins.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]

# Connect supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps of the top's own rows
define_pdn_grid -name top -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.5
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.504

# Add M7 straps over the whole die
# They cross the partitions' M6 supply pins, about 22 vias a pin at a 10.8 um pitch.
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0

# Add M8 straps between M7 and the bump straps
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 2.0

# Add M9 straps in pairs under each bump column
# A bump's current enters the thin M9 over the whole pad, so each pad covers two straps of its rail, 4 um either
# side of its centre.
foreach net {VDD VSS} {
    lassign [dict get $bump_origin $net] bump_x
    foreach side {-4.0 4.0} {
        set offset [expr {$bump_x + $side - $core_x}]
        add_pdn_stripe -grid top -layer M9 -width 1.6 -pitch $bump_pitch -offset $offset -nets $net
    }
}

# Join the layers
# The cut pitches on V6 and V8 keep the vias to the deck's cut spacing, which the default arrays break.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Join the partitions' M6 supply pins to the M7 straps
define_pdn_grid -name partition -macro -cells {mc_pipe} -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078

pdngen

# Give M8 and M9 a resistance for the grid analysis
# The platform leaves both at zero, which stops the drop analysis. The values are those of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.5e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.5e-1

write_db $::env(RESULTS_DIR)/pdn.odb
write_def $::env(RESULTS_DIR)/pdn.def
