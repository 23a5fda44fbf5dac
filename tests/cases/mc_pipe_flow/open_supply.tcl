# Pipe database with one flop on a stray supply net

read_db $::env(BUILD_DIR)/5_scan.odb
set block [ord::get_db_block]
set stray [odb::dbNet_create $block VDD_STRAY]
$stray setSpecial
$stray setSigType POWER
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        [$inst findITerm VDD] connect $stray
        puts "moved VDD of [$inst getName] to VDD_STRAY"
        break
    }
}
write_db $::env(BUILD_DIR)/5_scan.odb
