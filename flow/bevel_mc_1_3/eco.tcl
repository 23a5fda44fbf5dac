# Release 1.3 functional ECO

source [file dirname [info script]]/../bevel_mc/read.tcl
read_db $::env(ECO_SOURCE_DB)
source [file dirname [info script]]/../bevel_mc/scenes.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(ECO_PATCH)

set db [ord::get_db]
set block [ord::get_db_block]
set results $::env(RESULTS_DIR)

# Find an instance by the name that synthesis gave it
# The database keeps the brackets of a name escaped.
proc find_cell {name} {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
        error "eco: no cell $name in the database"
    }
    return $inst
}

# Note a net whose pins change, so that it is routed again
# Nets go by name, since a later step may remove a net that was noted.
set touched [dict create]
proc touch {net} {
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set ::touched [$net getName] 1
    }
}

# Find the output pin that drives a net
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Count the loads of a net
proc loads {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

# Note the cells and nets as routed
set routed_cells [dict create]
foreach inst [$block getInsts] {
    dict set routed_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set routed_nets [dict create]
foreach net [$block getNets] {
    dict set routed_nets [$net getName] 1
}

# Open an incremental route around the edits
remove_fillers
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental

# Create the new registers as scan flops of the hclk registers' master
# Only hclk has a rule for its chain below, so a new register of another clock stops the ECO.
set scan_master [$db findMaster SDFHx1_ASAP7_75t_L]
set new_flops {}
foreach entry $new_registers {
    lassign $entry name master clock
    if {$clock ne "hclk"} {
        error "eco: new register $name is clocked by $clock, and only hclk's chain takes new flops"
    }
    set flop [odb::dbInst_create $block $scan_master [string map {[ \\[ ] \\]} $name]]
    lappend new_flops $flop
}
puts "eco: [llength $new_flops] new registers"

# Find the nets that enter the cones
# An input port's net feeds its port buffer alone, so the cones read the buffer's output.
set nets [dict create]
foreach entry $cone_inputs {
    lassign $entry label kind where pin
    switch $kind {
        register {
            set iterm [[find_cell $where] findITerm $pin]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block $label]
                $iterm connect $net
            }
        }
        port {
            set net [[$block findBTerm $where] getNet]
            set sinks [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
            if {[llength $sinks] == 1 && [llength [$net getBTerms]] == 1} {
                set buffer [[lindex $sinks 0] getInst]
                if {[string match BUF* [[$buffer getMaster] getName]]} {
                    set net [[$buffer findITerm Y] getNet]
                }
            }
        }
        pin {
            set net [[[find_cell $where] findITerm $pin] getNet]
        }
        default {
            error "eco: cone input $label of unknown kind $kind"
        }
    }
    if {$net eq "NULL"} {
        error "eco: cone input $label ($kind $where) has no net"
    }
    dict set nets $label $net
    touch $net
}

# Build the cones' gates with fresh nets between them
foreach entry $cone_cells {
    lassign $entry name master pins
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    foreach {pin label} $pins {
        if {![dict exists $nets $label]} {
            dict set nets $label [odb::dbNet_create $block $label]
        }
        [$inst findITerm $pin] connect [dict get $nets $label]
    }
}
puts "eco: [llength $cone_cells] gates built for the new cones"

# Drive the D pins of the changed and new registers from the new cones
set old_inputs {}
foreach entry $register_inputs {
    lassign $entry name label
    set input [[find_cell $name] findITerm D]
    set old [$input getNet]
    if {$old ne "NULL"} {
        $input disconnect
        lappend old_inputs $old
    }
    $input connect [dict get $nets $label]
}
puts "eco: [llength $register_inputs] D pins driven from the new cones"

# Drive the changed partition input pins from the new cones
foreach entry $pin_inputs {
    lassign $entry name pin label
    set input [[find_cell $name] findITerm $pin]
    set old [$input getNet]
    if {$old ne "NULL"} {
        $input disconnect
        lappend old_inputs $old
    }
    $input connect [dict get $nets $label]
    touch [dict get $nets $label]
}
puts "eco: [llength $pin_inputs] partition pins driven from the new cones"

# Remove the gates of the released layout that now drive nothing
# Only gates behind a D pin or partition pin that changed are taken, one level at a time, so cells that drove nothing before
# the ECO stay.
set removed {}
set work [lmap net $old_inputs { $net getName }]
while {[llength $work]} {
    set net [$block findNet [lindex $work 0]]
    set work [lrange $work 1 end]
    if {$net eq "NULL"} continue
    if {[loads $net] > 0} {
        touch $net
        continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || [regexp {^(SDF|DFF|ICG|DHL|DLL)} [[$driver getMaster] getName]]
            || [[$driver getMaster] getType] ne "CORE"} {
        touch $net
        continue
    }
    set dead 1
    foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [loads [$iterm getNet]] > 0} {
            set dead 0
        }
    }
    if {!$dead} continue
    set inputs {}
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [[$iterm getNet] getName]
        }
    }
    set outputs [lmap iterm [$driver getITerms] {
        expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]}
    }]
    lappend removed "[$driver getName] [[$driver getMaster] getName]"
    odb::dbInst_destroy $driver
    foreach output $outputs {
        dict unset touched [$output getName]
        odb::dbNet_destroy $output
    }
    lappend work {*}$inputs
}
puts "eco: [llength $removed] gates of the released layout removed"
set record [open $results/removed_cells.txt w]
puts $record [join $removed \n]
close $record

# Start the new cells where their connections are
# Each new cell goes to the mean place of the placed cells on its signal nets. A cell that drives a
# partition's pin goes to the pin instead, and a cell fed only by released drivers goes to those drivers, so
# that the one long wire of such a cone leaves a gate beside its registers and ends at the gate beside the
# pin. The enables of the pipes take one input from the pipe's own configuration register, which sits beside
# the pin, and the others from the command slice in the west band. Passes repeat until every new cell has a
# place, and twice more, so that cells fed only by new cells follow their neighbours.
set new_cells [concat $new_flops [lmap entry $cone_cells { $block findInst [lindex $entry 0] }]]
set extra 2
for {set pass 0} {$pass < 40 && $extra >= 0} {incr pass} {
    if {![llength [lsearch -all [lmap inst $new_cells { $inst getPlacementStatus }] NONE]]} {
        incr extra -1
    }
    foreach inst $new_cells {
        set cells {}
        set pins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$iterm getMTerm] eq "NULL"} continue
            if {[[$iterm getMTerm] getName] in {CLK SE SI}} continue
            foreach other [$net getITerms] {
                set cell [$other getInst]
                if {$cell eq $inst || [$cell getPlacementStatus] eq "NONE"} continue
                if {[[$cell getMaster] getType] eq "BLOCK"} {
                    lassign [$other getAvgXY] found x y
                    lappend pins [list $x $y]
                } else {
                    lappend cells [$cell getLocation]
                }
            }
        }
        set drivers {}
        set fed_by_new 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            if {[[$iterm getMTerm] getName] in {CLK SE SI}} continue
            set driver [driver_of [$iterm getNet]]
            if {$driver ne "" && [dict exists $routed_cells [[$driver getInst] getName]]} {
                lappend drivers [[$driver getInst] getLocation]
            } else {
                set fed_by_new 1
            }
        }
        set drives_pin 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                foreach other [[$iterm getNet] getITerms] {
                    if {[[[$other getInst] getMaster] getType] eq "BLOCK"} {
                        set drives_pin 1
                    }
                }
            }
        }
        if {$drives_pin || ![llength $cells]} {
            set points $pins
        } elseif {!$fed_by_new && [llength $drivers]} {
            set points $drivers
        } else {
            set points $cells
        }
        if {[llength $points]} {
            set x [expr {round([tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / double([llength $points]))}]
            set y [expr {round([tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / double([llength $points]))}]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
        }
    }
}
foreach inst $new_cells {
    if {[$inst getPlacementStatus] eq "NONE"} {
        error "eco: [$inst getName] has no placed neighbour"
    }
}

# Isolate the released drivers from far new loads
# A cone input whose driver sits far from the new gates would carry their wire on a net of the released
# layout, such as the core reset synchronizer's output, whose paths are critical. A buffer beside the driver
# takes the far new loads, so the released net gains one pin and no long wire.
set isolation_master [$db findMaster BUFx2_ASAP7_75t_L]
set isolation_reach 50000
set isolated 0
foreach entry $cone_inputs {
    set net [dict get $nets [lindex $entry 0]]
    set driver [driver_of $net]
    if {$driver eq "" || [dict exists $routed_cells [[$driver getInst] getName]] == 0} continue
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set far {}
    foreach iterm [$net getITerms] {
        set cell [$iterm getInst]
        if {![$iterm isInputSignal] || [dict exists $routed_cells [$cell getName]]} continue
        lassign [$cell getLocation] x y
        if {abs($x - $driver_x) + abs($y - $driver_y) > $isolation_reach} {
            lappend far $iterm
        }
    }
    if {![llength $far]} continue
    incr isolated
    set buffer [odb::dbInst_create $block $isolation_master ${name_prefix}_isolate_$isolated]
    set output [odb::dbNet_create $block ${name_prefix}_isolated_$isolated]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    foreach iterm $far {
        $iterm disconnect
        $iterm connect $output
    }
    $buffer setLocation $driver_x $driver_y
    $buffer setPlacementStatus PLACED
    lappend new_cells $buffer
    touch $output
}
puts "eco: $isolated released drivers isolated from far new loads"

# Write the patched netlist before placement
global_connect
write_db $results/patch.odb

# Legalize the cells that the ECO adds, with every cell of the released layout locked
proc place_new_cells {} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::routed_cells [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

# Place the new cells
place_new_cells

# Find the hclk chain by walking back from its scan output
# Buffers of the hold repair may sit between two flops of the chain.
set port_driver [[driver_of [[$block findBTerm "scan_out\[36\]"] getNet]] getInst]
set tail_net [[$port_driver findITerm A] getNet]
set chain {}
set net $tail_net
while {[set iterm [driver_of $net]] ne ""} {
    set inst [$iterm getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend chain $inst
        set net [[$inst findITerm SI] getNet]
    } else {
        set net [[lindex [lmap i [$inst getITerms] { expr {[$i isInputSignal] ? $i : [continue]} }] 0] getNet]
    }
}
puts "eco: chain 36 holds [llength $chain] flops of the released layout, last [[lindex $chain 0] getName]"

# Find the cell of a list nearest to another cell
proc nearest {cells target} {
    lassign [$target getLocation] x y
    set best ""
    foreach cell $cells {
        lassign [$cell getLocation] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $cell
            set best_distance $distance
        }
    }
    return $best
}

# Join each new flop to the clock leaf and scan enable of its nearest hclk flop
# Flops behind a clock gate are passed over, because their clock runs only while the gate is enabled.
set ungated [lmap inst $chain {
    set driver [driver_of [[$inst findITerm CLK] getNet]]
    expr {$driver ne "" && [string match ICG* [[[$driver getInst] getMaster] getName]] ? [continue] : $inst}
}]
foreach flop $new_flops {
    set best [nearest $ungated $flop]
    foreach pin {CLK SE} {
        set net [[$best findITerm $pin] getNet]
        [$flop findITerm $pin] connect $net
        touch $net
    }
    puts "eco: [$flop getName] clocked by [[[$flop findITerm CLK] getNet] getName] beside [$best getName]"
}

# Append the new flops to chain 36, nearest first, and drive the port buffer from the last
set order {}
set left $new_flops
set last [lindex $chain 0]
while {[llength $left]} {
    set last [nearest $left $last]
    lappend order $last
    set left [lsearch -all -inline -not -exact $left $last]
}
set net $tail_net
foreach flop $order {
    [$flop findITerm SI] connect $net
    touch $net
    set output [$flop findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$flop getName]_scan"]
        $output connect $net
    }
}
[$port_driver findITerm A] disconnect
[$port_driver findITerm A] connect $net
touch $net
touch $tail_net

# Record the chains with chain 36 extended
# The released record must end chain 36 on the flop found above, or the walk went wrong.
set source [open $::env(ECO_CHAINS)]
set lines [split [string trimright [read $source] \n] \n]
close $source
set record [open $results/scan_chains.txt w]
set current ""
set previous ""
foreach line [concat $lines {{chain end}}] {
    if {[regexp {^chain (\S+)} $line -> number]} {
        if {$current eq "36"} {
            if {$previous ne [[lindex $chain 0] getName]} {
                error "eco: chain 36 of the released layout ends on $previous, not on [[lindex $chain 0] getName]"
            }
            foreach flop $order {
                puts $record "  [$flop getName]"
            }
        }
        set current $number
        if {$number eq "36"} {
            lassign $line - - length input output
            set line "chain 36 [expr {$length + [llength $order]}] $input $output"
        }
    }
    if {$number ne "end"} {
        puts $record $line
    }
    set previous [string trim $line]
}
close $record

# Repair slew and load on the new nets
# The rows around the register port are full, so some new gates land far from their loads. Every cell and
# net of the released layout is held, so only the new cells and buffers on the new nets change, and a buffer
# never splits a released net, such as the core reset's, whose paths are critical. The margin covers the gap
# between these estimates and extraction.
set kept_cells [get_cells [lmap inst [$block getInsts] {
    expr {[dict exists $routed_cells [$inst getName]] ? [$inst getName] : [continue]}
}]]
set kept_nets [get_nets [lmap net [$block getNets] {
    expr {[dict exists $routed_nets [$net getName]] && [$net getSigType] eq "SIGNAL" ? [$net getName] : [continue]}
}]]
set_dont_touch $kept_cells
set_dont_touch $kept_nets
set small_buffers [get_lib_cells {*/BUFx2_ASAP7_75t_* */BUFx3_ASAP7_75t_* */BUFx4_ASAP7_75t_* */BUFx4f_ASAP7_75t_* */BUFx5_ASAP7_75t_*}]
set_dont_use $small_buffers
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20

# Repair setup on the new paths
# The enables of the pipes cross the die from the command slice, and the partition budgets give them the time
# of the command links, so their buffers must be those of a long link. Buffers under BUFx6f are kept out of
# both repairs, because the first ECO runs left chains of BUFx2 to BUFx4 on these wires at 70 to 100 ps a
# stage. The margin covers the gap between placement estimates and extraction, which those runs measured at
# up to 80 ps on these wires, and no cell moves until it is placed with the others below.
repair_timing -setup -setup_margin 80 -skip_pin_swap -skip_remap -skip_cell_moves
place_new_cells

# Repair slew and load again on the global route of the new nets
# Placement estimates take no wire for a net whose straight line crosses a partition, so a long new net can
# pass both repairs unseen: an INVx1 ended 150 um from its load, across a partition (0.385 ns against
# 0.32 ns at SS in R9's sign-off run). The new nets are routed globally first, and this repair reads those
# routes and then opens the incremental route again for its own edits.
global_route -end_incremental
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
unset_dont_use $small_buffers
unset_dont_touch $kept_nets
unset_dont_touch $kept_cells
place_new_cells

# Find the cells that are new, resized or moved, and the nets on their pins
set added 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[dict exists $routed_cells $name] && [dict get $routed_cells $name] eq $now} {
        continue
    }
    if {![dict exists $routed_cells $name]} {
        incr added
    } else {
        puts "eco: [$inst getName] moved or resized"
    }
    foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
    }
}
puts "eco: $added cells added, [llength $removed] removed, [dict size $touched] nets to route again"
set record [open $results/rerouted_nets.txt w]
puts $record [join [lsort [dict keys $touched]] \n]
close $record
write_db $results/place.odb

# Take off the old wires of the touched nets
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        dict unset touched $name
    } elseif {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

# Route the touched nets
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
    -output_drc $results/eco_drc.rpt -verbose 1
check_antennas -report_file $results/eco_antennas.rpt
puts "eco: [detailed_route_num_drvs] routing violations"
write_db $results/route.odb

# Fill the rows again
set fillers {}
foreach flavour {L SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fillers ${cell}_ASAP7_75t_$flavour
    }
}
filler_placement $fillers
global_connect
check_placement -verbose

# Write the layout before extraction
# Extraction drops the router's metal patches from the session, so a database or DEF written after it loses
# them.
write_db $results/final.odb
write_def $results/final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $results/final.v

# Report the timing on extracted wires
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
foreach scene {slow fast budget shift} {
    puts "eco: scene $scene"
    report_checks -path_delay max -scenes $scene -format end -group_path_count 5
    report_checks -path_delay min -scenes $scene -format end -group_path_count 5
}
report_checks -path_delay min -scenes fast -through [get_pins -of_objects [get_cells {eco13_cell_* u_ahb_slave.*}]] \
    -format end -group_path_count 10
report_checks -path_delay max -scenes slow -through [get_pins -of_objects [get_cells eco13_cell_*]] \
    -format end -group_path_count 10
report_check_types -max_slew -max_capacitance -violators
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2
report_tns -digits 2
report_tns -min -digits 2
report_design_area

write_spef $results/final.spef
