# Pipe pins of the 1200 MHz grade: release 1.0's pin shapes, so that the grade is pin-compatible

source flow/mc_pipe/libraries.tcl
source flow/grade/reference.tcl
read_db $::env(BUILD_DIR)/1_floorplan.odb
source flow/mc_pipe/constraints.tcl

set reference [read_reference $::env(REFERENCE)]
check_outline $reference
place_reference_pins $reference

source flow/handoff/pin_order.tcl
write_pin_order $::env(BUILD_DIR)/mc_pipe.pin_order $::env(BUILD_DIR)/2_pins.odb

write_pin_placement $::env(BUILD_DIR)/mc_pipe_pins.tcl
write_db $::env(BUILD_DIR)/2_pins.odb
