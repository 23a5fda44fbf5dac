# bevel_mc pins of the 1200 MHz grade: release 1.0's pin shapes, so that the grade is pin-compatible
# The floorplan stage of release 1.0 derives the die and the partitions' places from the partition's outline,
# which the grade keeps as fixed numbers; this stage stops unless both came out as release 1.0's.

source flow/bevel_mc/read.tcl
source flow/grade/reference.tcl
read_db $::env(RESULTS_DIR)/floorplan.odb
read_sdc $::env(SDC_FILE)

set reference [read_reference $::env(REFERENCE)]
check_outline $reference
check_reference_macros $reference
place_reference_pins $reference

source flow/handoff/pin_order.tcl
write_pin_order $::env(RESULTS_DIR)/bevel_mc.pin_order $::env(RESULTS_DIR)/pins.odb

write_db $::env(RESULTS_DIR)/pins.odb
write_def $::env(RESULTS_DIR)/pins.def
