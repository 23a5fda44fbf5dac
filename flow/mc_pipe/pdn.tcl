# Pipe power grid

source flow/mc_pipe/libraries.tcl
read_db $::env(BUILD_DIR)/3_taps.odb

set block [ord::get_db_block]

# Connect the supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Core grid
# The M6 straps are the partition's supply pins, which the top's M7 straps land on. The M5 straps
# run the full height, over the banks too, where they cross the macros' M4 supply pins.
define_pdn_grid -name core -pins M6 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.96 -pitch 2.16 -offset 0.54
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 1.872 -pitch 4.32 -offset 1.08
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Bank grid
# Only the vias from the core's M5 straps down to the macros' M4 pins.
set macro_masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] ni $macro_masters} {
        lappend macro_masters [$master getName]
    }
}
define_pdn_grid -name banks -macro -cells $macro_masters -halo {0 0 0 0}
add_pdn_connect -grid banks -layers {M4 M5}

pdngen

# Check that every supply pin is on its net and every grid shape is fed
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ni {VDD VSS}} {
            error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        }
    }
}
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $::env(BUILD_DIR)/4_pdn.odb
