# Pipe placement of the 1200 MHz grade
#
# Release 1.0's placement stage runs as it is. At 833 ps its repair may rebuffer the output of a chain's last
# flop through a pair of inverters, and release 1.0's restitch in the next stage follows buffers only. So each
# chain's last buffer takes the flop's output again, and the inverters left without loads go; the repair after
# the clock tree times that path anew.

source flow/mc_pipe/place.tcl

# Find the driving instance of a net
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

# Take the inverter pairs out of each chain's output
set block [ord::get_db_block]
for {set c 0} {[$block findBTerm "scan_out\[$c\]"] ne "NULL"} {incr c} {
    set net [[$block findBTerm "scan_out\[$c\]"] getNet]
    set tail ""
    set inverters {}
    while 1 {
        set driver [net_driver $net]
        if {$driver eq ""} {
            error "no scan flop drives scan_out\[$c\]"
        }
        set master [[$driver getMaster] getName]
        if {[string match SDFH* $master]} break
        if {[regexp {^INV} $master]} {
            lappend inverters $driver
        } elseif {![regexp {^BUF} $master]} {
            error "scan_out\[$c\] is driven through $master"
        } elseif {$tail eq ""} {
            set tail [$driver findITerm A]
        }
        set net [[$driver findITerm A] getNet]
    }
    if {[llength $inverters] % 2} {
        error "scan_out\[$c\] is driven through [llength $inverters] inverters"
    }
    if {[llength $inverters] == 0} continue
    if {$tail eq ""} {
        error "scan_out\[$c\] has inverters and no buffer"
    }
    $tail disconnect
    $tail connect $net
    foreach inverter $inverters {
        set output [[$inverter findITerm Y] getNet]
        if {[llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
            odb::dbInst_destroy $inverter
            odb::dbNet_destroy $output
        }
    }
    puts "Chain $c: output buffer [[$tail getInst] getName] takes the flop's output again, past [llength $inverters] inverters"
}
detailed_placement
check_placement -verbose

write_db $::env(BUILD_DIR)/7_place.odb
write_def $::env(BUILD_DIR)/7_place.def
write_verilog -remove_cells TAPCELL* $::env(BUILD_DIR)/7_place.v
