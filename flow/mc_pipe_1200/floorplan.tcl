# Pipe floorplan of the 1200 MHz grade
#
# The outline is release 1.0's, as fixed numbers: the floorplan of release 1.0 sizes the pipe from the
# synthesized cell area, and a change of 0.2% in that area would move the width, the top's columns and
# every pin. The banks stand where release 1.0 put them, and the rows are cut around them as there.

source flow/mc_pipe/libraries.tcl
source flow/grade/reference.tcl

read_verilog $::env(BUILD_DIR)/synth.v
link_design mc_pipe
source flow/mc_pipe/constraints.tcl

set width 139.536
set height 127.440
set pin_band 2.16
set halo 2.16

initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 $pin_band $width $height] \
    -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set reference [read_reference $::env(REFERENCE)]
check_outline $reference
place_reference_macros $reference

# Report the utilization of the free core area, counting each flop as the scan twin that replaces it
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set cell_area 0.0
set blocked 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set box [$inst getBBox]
        set blocked [expr {$blocked + ([$box getDX] / double($dbu) + $halo) * ([$box getDY] / double($dbu) + $halo)}]
        continue
    }
    set name [$master getName]
    if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} $name -> size flavour]} {
        set master [$db findMaster SDFHx${size}_ASAP7_75t_${flavour}]
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set free [expr {$width * ($height - $pin_band) - $blocked}]
puts [format "Outline %.3f x %.3f um (release 1.0), cell area %.1f um2, utilization %.1f%% of %.1f um2" \
    $width $height $cell_area [expr {100 * $cell_area / $free}] $free]

cut_rows -endcap_master TAPCELL_ASAP7_75t_L -halo_width_x $halo -halo_width_y $halo

write_db $::env(BUILD_DIR)/1_floorplan.odb
