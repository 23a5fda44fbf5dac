# Pipe taps

source flow/mc_pipe/libraries.tcl
read_db $::env(BUILD_DIR)/2_pins.odb

# Place end caps and well taps
# ASAP7 has one cell for both. Rows were cut around the banks at the floorplan, so no further halo.
tapcell -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L -distance 25 \
    -halo_width_x 0 -halo_width_y 0

write_db $::env(BUILD_DIR)/3_taps.odb
