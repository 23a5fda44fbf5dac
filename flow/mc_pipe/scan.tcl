# Pipe scan flops

source flow/mc_pipe/libraries.tcl
read_db $::env(BUILD_DIR)/4_pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]

# Find the scan enable
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

# Swap each flop for its scan twin
# SDFH has the same D, CLK and QN pins as DFFHQN and adds SE and SI. odb can't swap masters whose
# pins differ, so the flop is rebuilt under its own name. SI stays open until the chains are
# stitched after global placement.
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} $name -> size flavour]} continue
    set twin [$db findMaster SDFHx${size}_ASAP7_75t_${flavour}]
    if {$twin eq "NULL"} {
        error "no scan twin for $name"
    }
    set flop [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $flop]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$inst findITerm $pin] connect $net }
    }
    [$inst findITerm SE] connect $scan_enable
    incr swapped
}
puts "Swapped $swapped flops for scan flops"

# Give every clock gate scan_en as its test enable
# Synthesis ties SE low; shifting must open every gate, or the flops behind it miss the shift clock.
set gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set enable [$inst findITerm SE]
    $enable disconnect
    $enable connect $scan_enable
    incr gates
}
puts "Tied $gates clock gate test enables to scan_en"

# Remove tie cells that drive nothing now
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set loads 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal]} {
            incr loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
        }
    }
    if {$loads == 0} {
        odb::dbInst_destroy $inst
    }
}

# Refuse flops that have no scan twin
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL)} $name]} {
        error "[$inst getName] is a $name, which the chains can't take"
    }
}

# Reconnect the supplies of the new flops
global_connect

write_db $::env(BUILD_DIR)/5_scan.odb
