# Pipe scan chains

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set chain_count 4
set band [expr {round(2.16 * $dbu)}]

# Collect the placed scan flops
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
}
if {[llength $flops] < $chain_count} {
    error "only [llength $flops] scan flops for $chain_count chains"
}

# Order flops through one band of rows after another
proc serpentine {flops upward} {
    upvar band band
    set rows {}
    foreach flop $flops {
        dict lappend rows [expr {[lindex $flop 2] / $band}] $flop
    }
    set order {}
    set turn 0
    foreach row [lsort -integer [expr {$upward ? "-increasing" : "-decreasing"}] [dict keys $rows]] {
        lappend order {*}[lsort -integer [expr {$turn ? "-decreasing" : "-increasing"}] -index 1 [dict get $rows $row]]
        set turn [expr {!$turn}]
    }
    return $order
}

# Split the flops into four columns of equal count
# Each chain climbs the west half of its column and comes back down the east half, so that both of
# its ends lie near the scan pins on the spine edge.
set flops [lsort -integer -index 1 $flops]
set total [llength $flops]
set chains {}
for {set c 0} {$c < $chain_count} {incr c} {
    set column [lrange $flops [expr {$c * $total / $chain_count}] [expr {($c + 1) * $total / $chain_count - 1}]]
    set half [expr {[llength $column] / 2}]
    set up [serpentine [lrange $column 0 [expr {$half - 1}]] 1]
    set down [serpentine [lrange $column $half end] 0]
    lappend chains [lmap flop [concat $up $down] { lindex $flop 0 }]
}

# End no chain on a synchronizer's first stage
# The crossing check wants nothing but the second stage behind a first stage, so such a flop moves
# ahead of the last ordinary flop of its chain.
set synchronizer {*.stage1\[*}
for {set c 0} {$c < $chain_count} {incr c} {
    set chain [lindex $chains $c]
    if {![string match $synchronizer [[lindex $chain end] getName]]} continue
    for {set k [expr {[llength $chain] - 2}]} {$k >= 0} {incr k -1} {
        if {![string match $synchronizer [[lindex $chain $k] getName]]} break
    }
    if {$k < 0} {
        error "chain $c holds only synchronizer first stages"
    }
    set chain [concat [lreplace $chain $k $k] [list [lindex $chain $k]]]
    lset chains $c $chain
}

# Find or make the net on a flop's QN pin
proc output_net {inst} {
    upvar block block
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        $iterm connect $net
    }
    return $net
}

# Stitch each chain from its scan_in pin to its scan_out pin
set buffer [$db findMaster BUFx2_ASAP7_75t_L]
set chain_file [open $::env(BUILD_DIR)/scan_chains.txt w]
for {set c 0} {$c < $chain_count} {incr c} {
    set chain [lindex $chains $c]

    # Feed the first flop from scan_in
    set input [$block findBTerm "scan_in\[$c\]"]
    set net [$input getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$c\]"]
        $input connect $net
    }
    foreach inst $chain {
        [$inst findITerm SI] connect $net
        set net [output_net $inst]
    }

    # Drive scan_out from the last flop through a buffer of its own
    # The RTL ties scan_out low, so its old driver and any tie cell left without loads go.
    set output [$block findBTerm "scan_out\[$c\]"]
    set port_net [$output getNet]
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            odb::dbInst_destroy [$iterm getInst]
        }
    }
    set driver [odb::dbInst_create $block $buffer "scan_out_driver_$c"]
    [$driver findITerm A] connect $net
    [$driver findITerm Y] connect $port_net
    $driver setLocation {*}[[lindex $chain end] getLocation]
    $driver setPlacementStatus PLACED

    puts $chain_file "chain $c [llength $chain] scan_in\[$c\] scan_out\[$c\]"
    foreach inst $chain { puts $chain_file "  [$inst getName]" }
    puts "Chain $c: [llength $chain] flops"
}
close $chain_file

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
global_connect
