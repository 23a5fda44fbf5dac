# Pipe database with bank 1 A pushed down onto bank 1 B

read_db $::env(BUILD_DIR)/5_scan.odb
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[string match *u_bank1_a* [$inst getName]]} {
        lassign [$inst getLocation] x y
        $inst setPlacementStatus PLACED
        $inst setLocation $x [expr {$y - 10000}]
        $inst setPlacementStatus FIRM
    }
}
write_db $::env(BUILD_DIR)/5_scan.odb
