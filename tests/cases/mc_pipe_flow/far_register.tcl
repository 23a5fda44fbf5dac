# Port register moved away from its pin

source flow/mc_pipe/libraries.tcl
read_db $::env(BUILD_DIR)/7_place.odb
source flow/mc_pipe/constraints.tcl
source flow/mc_pipe/port_registers.tcl

# Move the register of fill_data[0] to the far corner
set block [ord::get_db_block]
set die [$block getDieArea]
set register [$block findInst {u_fill.fin_data[0]$_DFF_P_}]
if {$register eq "NULL"} {
    error "no register u_fill.fin_data\[0\] to move"
}
$register setLocation [expr {[$die xMax] - 10000}] [expr {[$die yMax] - 10000}]

# Check the ports
check_port_registers
