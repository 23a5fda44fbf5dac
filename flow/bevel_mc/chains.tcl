# bevel_mc scan chains

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band [expr {round(2.16 * $dbu)}]

# Find the clock port behind a flop's clock pin
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} break
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [lindex [lmap iterm [$driver getITerms] {
                expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? $iterm : [continue]}
            }] 0]
        }
        set net [$input getNet]
    }
    error "[$inst getName] has a clock from no port"
}

# Order flops through one band of rows after another, from the south or from the north
proc serpentine {flops {direction -increasing}} {
    global band
    set rows {}
    foreach flop $flops {
        dict lappend rows [expr {[lindex $flop 2] / $band}] $flop
    }
    set order {}
    set turn 0
    foreach row [lsort -integer $direction [dict keys $rows]] {
        lappend order {*}[lsort -integer [expr {$turn ? "-decreasing" : "-increasing"}] -index 1 [dict get $rows $row]]
        set turn [expr {!$turn}]
    }
    return [lmap flop $order { lindex $flop 0 }]
}

# Order flops north through the west half of a slice and back south through the east half
# Both scan ports of a chain sit on the south edge, so the chain ends where it starts and no chain needs a
# wire the height of the die to its scan_out port.
proc loop {flops} {
    set flops [lsort -integer -index 1 $flops]
    set half [expr {[llength $flops] / 2}]
    concat [serpentine [lrange $flops 0 [expr {$half - 1}]]] \
        [serpentine [lrange $flops $half end] -decreasing]
}

# Sort the placed scan flops by clock
set domains {clk {} hclk {}}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    dict lappend domains [clock_port $inst] [list $inst $x $y]
}

# Split the clk flops into four chains by column and keep the hclk flops in one
# Chains 32 to 35 take vertical slices of the die west to east, so each is short. Chain 36 holds the
# register port's hclk flops, which all sit in the spine.
set chains {}
set flops [lsort -integer -index 1 [dict get $domains clk]]
set total [llength $flops]
for {set c 0} {$c < 4} {incr c} {
    set slice [lrange $flops [expr {$c * $total / 4}] [expr {($c + 1) * $total / 4 - 1}]]
    dict set chains [expr {32 + $c}] [loop $slice]
}
dict set chains 36 [loop [dict get $domains hclk]]

# End no chain on a synchronizer's first stage
# The crossing check allows only the second stage behind a first stage, so such a flop moves ahead of
# the last ordinary flop of its chain.
set first_stage {*.stage1*}
dict for {chain order} $chains {
    if {![string match $first_stage [[lindex $order end] getName]]} continue
    for {set k [expr {[llength $order] - 2}]} {$k >= 0} {incr k -1} {
        if {![string match $first_stage [[lindex $order $k] getName]]} break
    }
    if {$k < 0} {
        error "chain $chain holds only synchronizer first stages"
    }
    dict set chains $chain [concat [lreplace $order $k $k] [list [lindex $order $k]]]
}

# Stitch each chain from its scan_in pin to its scan_out pin
# The RTL drives the top's scan_out bits from a constant, so that driver goes and the last flop drives
# the port through a buffer of its own.
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set record [open $::env(RESULTS_DIR)/scan_chains.txt w]
dict for {chain order} $chains {
    if {![llength $order]} {
        error "chain $chain has no flops"
    }
    set input [$block findBTerm "scan_in\[$chain\]"]
    set net [$input getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $input connect $net
    }
    foreach inst $order {
        [$inst findITerm SI] connect $net
        set output [$inst findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$inst getName]_scan"]
            $output connect $net
        }
    }
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            odb::dbInst_destroy [$iterm getInst]
        }
    }
    set driver [odb::dbInst_create $block $buffer "scan_out_driver_$chain"]
    [$driver findITerm A] connect $net
    [$driver findITerm Y] connect $port_net
    $driver setLocation {*}[[lindex $order end] getLocation]
    $driver setPlacementStatus PLACED
    puts $record "chain $chain [llength $order] scan_in\[$chain\] scan_out\[$chain\]"
    foreach inst $order {
        puts $record "  [$inst getName]"
    }
    puts "chains: chain $chain holds [llength $order] flops"
}
close $record

# Remove constant drivers left without loads
foreach inst [$block getInsts] {
    set loads 0
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        incr outputs
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            incr loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
        }
    }
    if {$outputs && !$loads && [string match TIE* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
    }
}
global_connect
