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
# Standard cells take 53% of the core less the macros and their halos. The top sets two rows of
# four partitions beside a 15 um west band, with three 10 um channels and a 50 um spine, so a
# partition 13.75 um wider than tall makes the top die twice as wide as tall. The height is a
# multiple of 2.16 um, so that rows (0.27 um) and the macros' M4 pin tracks (0.048 um) both fit it.
set utilization 0.53
set halo 2.16
set macro_width [expr {double([[$macro(bank0_a) getMaster] getWidth]) / $dbu}]
set macro_height [expr {double([[$macro(bank0_a) getMaster] getHeight]) / $dbu}]
set bank_gap 2.16
set blocked [expr {2 * ($macro_width + $halo) * (2 * $macro_height + $bank_gap + $halo)}]
set needed [expr {$cell_area / $utilization + $blocked}]

# Keep a band free of rows and straps along the pin edge
# With rows and M5 straps down to the die edge, the first detailed route left 41 faults at the pins:
# M5 pins hemmed in by the straps, and more nets than tracks where pins and cells met.
set pin_band 2.16
set extra_width [expr {13.75 + $pin_band}]
set height_step 2.16
set width_step 0.432
set core_height [expr {(sqrt($extra_width * $extra_width + 4 * $needed) - $extra_width) / 2}]
set core_height [expr {max(round($core_height / $height_step), ceil((2 * $macro_height + $bank_gap) / $height_step) + 1) * $height_step}]
set height [expr {$core_height + $pin_band}]
set width [expr {ceil($needed / $core_height / $width_step) * $width_step}]
set free [expr {$width * $core_height - $blocked}]
set top_width [expr {15 + 4 * $width + 3 * 10}]
set top_height [expr {2 * $height + 50}]
puts [format "Outline %.3f x %.3f um, cell area %.1f um2, utilization %.1f%% of %.1f um2" \
    $width $height $cell_area [expr {100 * $cell_area / $free}] $free]
puts [format "Top die about %.1f x %.1f um, ratio %.2f" $top_width $top_height [expr {$top_width / $top_height}]]

initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 $pin_band $width $height] \
    -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Place the banks against the far edge
# Bank 0 stands at the west edge, mirrored so that its pins face east; bank 1 at the east edge faces
# west. A sits above B in both banks, 2.16 um apart: abutted, the top pin of B was hemmed in by the
# obstruction of A, which left an M4 spacing fault at each bank after detailed routing.
set east [expr {$width - $macro_width}]
set upper [expr {$height - $macro_height}]
set lower [expr {$height - 2 * $macro_height - $bank_gap}]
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
