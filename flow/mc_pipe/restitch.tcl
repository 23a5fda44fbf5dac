# Pipe scan chains in clock tree order

set block [ord::get_db_block]
set chain_count 4

# Find the children of a clock net
# A child is a flop or the output net of a clock buffer, inverter or gate.
proc clock_children {net} {
    set children {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDFH* $master] && $pin eq "CLK"} {
            lappend children [list flop $inst]
        } elseif {[regexp {^(BUF|INV|ICG)} $master] && $pin in {A CLK}} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend children [list net [$output getNet]]
                }
            }
        }
    }
    return $children
}

# Find the centre of the flops below a clock net
proc clock_centre {net} {
    global centres
    set key [$net getName]
    if {[dict exists $centres $key]} { return [dict get $centres $key] }
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach child [clock_children $net] {
        lassign $child kind item
        if {$kind eq "flop"} {
            lassign [$item getLocation] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
        } else {
            lassign [clock_centre $item] x y weight
            if {$weight == 0} continue
            set sum_x [expr {$sum_x + $x * $weight}]
            set sum_y [expr {$sum_y + $y * $weight}]
            incr count $weight
        }
    }
    set centre [expr {$count ? [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $count] : {0 0 0}}]
    dict set centres $key $centre
    return $centre
}

# Order the flops below a clock net
# Every flop below one branch comes before the next branch, and each step goes to the nearest flop
# or branch centre. Neighbours in a chain then mostly share their last clock buffer.
proc clock_order {net} {
    global position
    set candidates {}
    foreach child [clock_children $net] {
        lassign $child kind item
        if {$kind eq "flop"} {
            lassign [$item getLocation] x y
        } else {
            lassign [clock_centre $item] x y weight
            if {$weight == 0} continue
        }
        lappend candidates [list $kind $item $x $y]
    }
    set order {}
    while {[llength $candidates]} {
        lassign $position px py
        set best 0
        set best_distance 1e30
        set index 0
        foreach candidate $candidates {
            set distance [expr {abs([lindex $candidate 2] - $px) + abs([lindex $candidate 3] - $py)}]
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        lassign [lindex $candidates $best] kind item x y
        set candidates [lreplace $candidates $best $best]
        if {$kind eq "flop"} {
            lappend order $item
            set position [list $x $y]
        } else {
            lappend order {*}[clock_order $item]
        }
    }
    return $order
}

# Walk the tree from the clock port, starting at the scan pins
set centres [dict create]
set start [[$block findBTerm "scan_in\[0\]"] getBBox]
set position [list [$start xMin] [$start yMin]]
set flops [clock_order [[$block findBTerm clk] getNet]]
set total 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { incr total }
}
if {[llength $flops] != $total} {
    error "the clock tree reaches [llength $flops] of $total scan flops"
}

# Find the net that feeds each chain
# The port buffers stay, so each chain starts on the net behind its input buffer.
proc chain_head {net} {
    while 1 {
        set next ""
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[string match SDFH* [[$inst getMaster] getName]]} { return $net }
            if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
                set next [[$inst findITerm Y] getNet]
            }
        }
        if {$next eq ""} {
            error "no scan flop behind net [$net getName]"
        }
        set net $next
    }
}

# Find the buffer input that each chain ends on, behind its scan output
# Repair may have taken out the chain's own output buffer, so the port buffer can be the last.
proc chain_tail {port} {
    set net [$port getNet]
    set tail ""
    while 1 {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} {
            error "no scan flop drives [$port getName]"
        }
        set master [[$driver getMaster] getName]
        if {[string match SDFH* $master]} { return $tail }
        if {![regexp {^BUF} $master]} {
            error "[$port getName] is driven through $master"
        }
        set tail [$driver findITerm A]
        set net [$tail getNet]
    }
}

set heads {}
set tails {}
for {set c 0} {$c < $chain_count} {incr c} {
    lappend heads [chain_head [[$block findBTerm "scan_in\[$c\]"] getNet]]
    lappend tails [chain_tail [$block findBTerm "scan_out\[$c\]"]]
}

# Split the order into four chains of equal length and stitch them
set chain_file [open $::env(BUILD_DIR)/scan_chains.txt w]
for {set c 0} {$c < $chain_count} {incr c} {
    set chain [lrange $flops [expr {$c * $total / $chain_count}] [expr {($c + 1) * $total / $chain_count - 1}]]
    set net [lindex $heads $c]
    foreach inst $chain {
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            error "scan flop [$inst getName] has no net on QN"
        }
    }
    [lindex $tails $c] connect $net
    puts $chain_file "chain $c [llength $chain] scan_in\[$c\] scan_out\[$c\]"
    foreach inst $chain { puts $chain_file "  [$inst getName]" }
    puts "Chain $c: [llength $chain] flops in clock tree order"
}
close $chain_file

# Remove buffers and inverters left without loads
# Repair had buffered some of the old scan connections.
set removed 0
set found 1
while {$found} {
    set found 0
    foreach inst [$block getInsts] {
        if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm Y] getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} continue
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} { odb::dbNet_destroy $net }
        incr removed
        set found 1
    }
}
puts "Removed $removed buffers without loads"
