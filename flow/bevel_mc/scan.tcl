# bevel_mc scan flops

source [file dirname [info script]]/read.tcl
read_db $::env(RESULTS_DIR)/pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

# Swap each flop for its scan twin
# SDFH keeps the D, CLK and QN pins of DFFHQN and adds SE and SI. odb swaps only masters with equal pins,
# so each flop is rebuilt under its own name. The reset synchronizers' flops have an asynchronous reset,
# which no scan flop has, so they stay out of the chains.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} $master -> size flavour]} {
        if {[string match DFF* $master]} {
            incr kept
        }
        continue
    }
    set twin [$db findMaster SDFHx${size}_ASAP7_75t_${flavour}]
    if {$twin eq "NULL"} {
        error "no scan twin for $master"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$inst findITerm $pin] connect $net
        }
    }
    [$inst findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan: swapped $swapped flops, $kept flops with an asynchronous reset stay out of the chains"

# Give every clock gate scan_en as its test enable
# Synthesis ties SE low, but in shift the gates must pass the clock, or the chains behind them stop.
set gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set test_enable [$inst findITerm SE]
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr gates
}
puts "scan: $gates clock gates take scan_en as test enable"

# Connect the supplies of the new flops
global_connect

write_db $::env(RESULTS_DIR)/scan.odb
write_def $::env(RESULTS_DIR)/scan.def
