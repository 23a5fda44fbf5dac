# bevel_mc clock tree

source [file dirname [info script]]/read.tcl
read_db $::env(RESULTS_DIR)/place.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

# Estimate clock wires on M5
# The platform's clock estimate (51 ohm/um) stands for thin layers, and the trunk and the H-tree run on M5 to M7.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tree_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]

# Return the centre of a box in microns
proc centre {box} {
    global dbu
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Place a tree buffer at a point and give it an output net
proc tree_buffer {name x y} {
    global block dbu tree_buffer
    set inst [odb::dbInst_create $block $tree_buffer $name]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    return $inst
}

# Hang a buffer on the output net of another
proc drive {driver load} {
    [$load findITerm A] connect [[$driver findITerm Y] getNet]
}

# Find the clock port, the partitions' clock pins and the spine
set port [$block findBTerm clk]
set port_net [$port getNet]
lassign [centre [[lindex [$port getBPins] 0] getBBox]] port_x port_y
set partition_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set iterm [$inst findITerm clk]
    lassign [centre [$iterm getBBox]] x y
    dict set partition_pins [$inst getName] [list $iterm $x $y [$inst getOrient]]
}
if {[dict size $partition_pins] != 8} {
    error "expected 8 partition clock pins, found [dict size $partition_pins]"
}
set columns [lsort -real -unique [lmap {name pin} $partition_pins {lindex $pin 1}]]
if {[llength $columns] != 4} {
    error "the partition clock pins stand in [llength $columns] columns, not 4"
}
set north_edge [tcl::mathfunc::min {*}[lmap {name pin} $partition_pins {expr {[lindex $pin 3] eq "R0" ? [lindex $pin 2] : 1e9}}]]
set south_edge [tcl::mathfunc::max {*}[lmap {name pin} $partition_pins {expr {[lindex $pin 3] eq "MX" ? [lindex $pin 2] : -1e9}}]]
set spine_y [expr {($north_edge + $south_edge) / 2}]
puts [format "cts: clk port at %.2f, spine centre line at %.2f, columns at %s" $port_x $spine_y [join $columns {, }]]

# Take every sink off the port net
set sinks {}
foreach iterm [$port_net getITerms] {
    lappend sinks $iterm
    $iterm disconnect
}

# Run the trunk up the centre channel to the spine centre, with a repeater every third of the way
set trunk [tree_buffer clk_trunk_0 $port_x [expr {$spine_y / 3}]]
[$trunk findITerm A] connect $port_net
set upper [tree_buffer clk_trunk_1 $port_x [expr {2 * $spine_y / 3}]]
drive $trunk $upper
set root [tree_buffer clk_root $port_x $spine_y]
drive $upper $root

# Split the spine into halves and the halves into columns
# Each branch point sits midway between the branches it feeds, so every path from the root to a column has the
# same length.
set halves [list [lrange $columns 0 1] [lrange $columns 2 3]]
set column_buffers {}
foreach half $halves side {west east} {
    set half_x [expr {([lindex $half 0] + [lindex $half 1]) / 2}]
    set branch [tree_buffer clk_$side $half_x $spine_y]
    drive $root $branch
    foreach x $half {
        set column [tree_buffer clk_column_[lsearch $columns $x] $x $spine_y]
        drive $branch $column
        dict set column_buffers $x $column
    }
}

# Give each partition pin and the registers beside it a leaf of the same level
# The register leaf stands 4 um beside the partition leaf, so both see the same wire from the column buffer.
set leaves {}
dict for {name pin} $partition_pins {
    lassign $pin iterm x y orient
    set step [expr {$orient eq "R0" ? -3.0 : 3.0}]
    set column [dict get $column_buffers $x]
    set leaf [tree_buffer clk_leaf_$name $x [expr {$y + $step}]]
    drive $column $leaf
    $iterm connect [[$leaf findITerm Y] getNet]
    set registers [tree_buffer clk_registers_$name [expr {$x + 4.0}] [expr {$y + $step}]]
    drive $column $registers
    dict set leaves $name [list $registers [expr {$x + 4.0}] [expr {$y + $step}]]
}

# Hand each of the top's sinks to the nearest register leaf
set counts {}
set members {}
foreach iterm $sinks {
    if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} continue
    lassign [centre [[$iterm getInst] getBBox]] x y
    set best ""
    dict for {name leaf} $leaves {
        lassign $leaf buffer leaf_x leaf_y
        set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $name
            set best_distance $distance
        }
    }
    $iterm connect [[[lindex [dict get $leaves $best] 0] findITerm Y] getNet]
    dict incr counts $best
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
        foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
            if {[$load isInputSignal]} {
                dict lappend members $best [[$load getInst] getName]
            }
        }
    } else {
        dict lappend members $best [$inst getName]
    }
}
dict for {name count} $counts {
    puts "cts: $count of the top's clock sinks hang on the register leaf beside $name"
}

# Put the tree buffers on legal sites and keep them there
detailed_placement
foreach inst [$block getInsts] {
    if {[string match clk_* [$inst getName]]} {
        $inst setPlacementStatus FIRM
    }
}

# Build trees behind every clock gate first, then below the register leaves and on hclk
# The second run sees the trees behind the gates, so each leaf's tree makes up for the delay of a gate and its tree.
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set gated_nets {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
set tree_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -clk_nets $gated_nets -buf_list $tree_buffers -sink_clustering_size 20 -sink_clustering_max_diameter 40
set leaf_nets [lmap {name leaf} $leaves {[[[lindex $leaf 0] findITerm Y] getNet] getName}]
lappend leaf_nets [[[$block findBTerm hclk] getNet] getName]
clock_tree_synthesis -clk_nets $leaf_nets -buf_list $tree_buffers -sink_clustering_size 20 -sink_clustering_max_diameter 40
set_propagated_clock [all_clocks]

# Delay each register leaf to the partitions' own clock arrival
# The partition views state the tree behind each clock pin, so the partitions' flops are clocked that much
# after their pins. The top's registers are brought to the same mean, because the budgets on both sides count
# from it. One BUFx2 in front of a leaf adds about 18 ps.
estimate_parasitics -placement
utl::teeStringBegin
report_clock_latency -clock clk -include_internal_latency -digits 1
set latency_report [utl::teeStringEnd]
if {![regexp {([0-9.]+) network latency (\S+)/clk\s} $latency_report -> latest latest_pin]} {
    error "the latency report names no partition clock pin as the latest sink"
}
set inside [expr {$latest - [get_property [get_pins $latest_pin/clk] arrival_max_rise]}]
set target [expr {[tcl::mathop::+ {*}[lmap {name pin} $partition_pins {
    get_property [get_pins $name/clk] arrival_max_rise}]] / [dict size $partition_pins] + $inside}]
puts [format "cts: the partitions add %.1f ps behind their pins, so their flops sit at %.1f ps" $inside $target]
set delay_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
dict for {name names} $members {
    set total 0.0
    foreach register $names {
        set total [expr {$total + [get_property [get_pins $register/CLK] arrival_max_rise]}]
    }
    set count [expr {max(0, int(round(($target - $total / [llength $names]) / 18.0)))}]
    lassign [dict get $leaves $name] leaf x y
    for {set k 0} {$k < $count} {incr k} {
        set input [$leaf findITerm A]
        set net [$input getNet]
        set delay [odb::dbInst_create $block $delay_buffer clk_delay_${name}_$k]
        $delay setLocation [expr {round(($x + 2.0 + $k) * $dbu)}] [expr {round($y * $dbu)}]
        $delay setPlacementStatus PLACED
        set delayed [odb::dbNet_create $block clk_delay_${name}_$k]
        $delayed setSigType CLOCK
        $input disconnect
        [$delay findITerm A] connect $net
        [$delay findITerm Y] connect $delayed
        $input connect $delayed
        set leaf $delay
    }
    puts "cts: $count delay buffers in front of the register leaf beside $name"
}

# Connect the supplies of the new buffers and put them on legal sites
global_connect
detailed_placement
check_placement -verbose

# Time the ports and the partition budgets from the tree's mean arrival, and repair setup
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_sdc $::env(BUDGET_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set_opt_config -area_per_period 20 -effort high
repair_timing -setup -setup_margin 0
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -digits 1
report_worst_slack -max
report_tns
report_checks -path_delay min -group_path_count 5 -format end
report_worst_slack -min
source [file dirname [info script]]/budget_table.tcl
budget_table $::env(RESULTS_DIR)/budgets_cts.txt

# Report the arrival at each level of the H-tree, at the partition pins and at the top's registers
foreach inst [lsort [lmap inst [$block getInsts] {expr {[string match clk_* [$inst getName]] ? [$inst getName] : [continue]}}]] {
    puts [format "cts: %-28s input %6.1f ps, output %6.1f ps" $inst \
        [get_property [get_pins $inst/A] arrival_max_rise] [get_property [get_pins $inst/Y] arrival_max_rise]]
}
set latencies {}
dict for {name pin} $partition_pins {
    lappend latencies [get_property [get_pins $name/clk] arrival_max_rise]
    puts [format "cts: insertion to %s/clk %.1f ps" $name [lindex $latencies end]]
}
set low [tcl::mathfunc::min {*}$latencies]
set high [tcl::mathfunc::max {*}$latencies]
puts [format "cts: partition pins from %.1f to %.1f ps, skew %.1f ps" $low $high [expr {$high - $low}]]
set registers {}
foreach pin [all_registers -clock_pins] {
    if {[get_property [get_property $pin instance] is_macro]} continue
    if {"clk" ni [lmap clock [get_property $pin clocks] {get_name $clock}]} continue
    lappend registers [get_property $pin arrival_max_rise]
}
set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
puts [format "cts: %d top registers on clk from %.1f to %.1f ps, mean %.1f ps" [llength $registers] \
    [tcl::mathfunc::min {*}$registers] [tcl::mathfunc::max {*}$registers] $mean]
dict for {name names} $members {
    set total 0.0
    foreach register $names {
        set total [expr {$total + [get_property [get_pins $register/CLK] arrival_max_rise]}]
    }
    puts [format "cts: %d registers on the leaf beside %s, mean latency %.1f ps" [llength $names] $name \
        [expr {$total / [llength $names]}]]
}
report_clock_skew -clock clk

write_db $::env(RESULTS_DIR)/cts.odb
write_def $::env(RESULTS_DIR)/cts.def
