# Pipe floorplan

source flow/mc_pipe/libraries.tcl

# Netlist and constraints
read_verilog $::env(BUILD_DIR)/synth.v
link_design mc_pipe
source flow/mc_pipe/constraints.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Find the four bank macros
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach inst $macros {
    if {![regexp {u_(bank[01]_[ab])\.} [$inst getName] -> name]} {
        error "macro [$inst getName] is no bank half"
    }
    set macro($name) $inst
}
if {[llength $macros] != 4 || [array size macro] != 4} {
    error "expected the four bank halves, found [llength $macros] macros"
}

# Sum the standard cell area
# The scan stage turns every DFFHQN flop into its SDFH twin, so count the twin's area here to
# keep the utilization at the target after the swap.
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set name [$master getName]
    if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} $name -> size flavour]} {
        set master [$db findMaster SDFHx${size}_ASAP7_75t_${flavour}]
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Size the outline
# Standard cells take 53% of the core less the macros and their halos. The height is a multiple
# of 2.16 um, so that rows (0.27 um) and the macros' M4 pin tracks (0.048 um) both fit it exactly,
# the outline keeps about the plan's aspect of 116 x 92 um, and the width then trims the area.
set utilization 0.53
set halo 2.16
set macro_width [expr {double([[$macro(bank0_a) getMaster] getWidth]) / $dbu}]
set macro_height [expr {double([[$macro(bank0_a) getMaster] getHeight]) / $dbu}]
set aspect [expr {92.0 / 116.0}]
set height_step 2.16
set width_step 0.432
set height [expr {ceil(2 * $macro_height / $height_step) * $height_step}]
set blocked [expr {2 * ($macro_width + $halo) * (2 * $macro_height + $halo)}]
set needed [expr {$cell_area / $utilization + $blocked}]
while {$height * ceil($height / $aspect / $width_step) * $width_step < $needed} {
    set height [expr {$height + $height_step}]
}
set width [expr {ceil($needed / $height / $width_step) * $width_step}]
set free [expr {$width * $height - $blocked}]
puts [format "Outline %.3f x %.3f um, cell area %.1f um2, utilization %.1f%% of %.1f um2" \
    $width $height $cell_area [expr {100 * $cell_area / $free}] $free]

initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] \
    -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Place the banks against the far edge
# Bank 0 stands at the west edge, mirrored so that its pins face east; bank 1 at the east edge faces
# west. A sits above B in both banks.
set east [expr {$width - $macro_width}]
set upper [expr {$height - $macro_height}]
set lower [expr {$height - 2 * $macro_height}]
place_macro -macro_name [$macro(bank0_a) getName] -location [list 0 $upper] -orientation MY -exact
place_macro -macro_name [$macro(bank0_b) getName] -location [list 0 $lower] -orientation MY -exact
place_macro -macro_name [$macro(bank1_a) getName] -location [list $east $upper] -orientation R0 -exact
place_macro -macro_name [$macro(bank1_b) getName] -location [list $east $lower] -orientation R0 -exact
foreach name [array names macro] {
    $macro($name) setPlacementStatus FIRM
}

# Cut the rows around the banks
# The halo leaves the pin side free for the routes into the macros; the read registers and the
# hold buffers of the macro inputs sit just beyond it.
cut_rows -endcap_master TAPCELL_ASAP7_75t_L -halo_width_x $halo -halo_width_y $halo

write_db $::env(BUILD_DIR)/1_floorplan.odb
