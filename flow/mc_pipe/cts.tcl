# Pipe clock tree

source flow/mc_pipe/libraries.tcl
read_db $::env(BUILD_DIR)/7_place.odb
set ::clock_tree_built 0
source flow/mc_pipe/scenes.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set halo [expr {round(2.16 * [$block getDefUnits])}]
set_routing_layers -signal M2-M6 -clock M4-M6

# Price the tree's wires as M5
# The platform's estimate takes about 51 ohm/um for clock wires, where M5 has 19.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Take the macro clock pins off the clock
# The tree builder would give the macros a tree of their own, clocked apart from the flops beside
# them; they go back onto the register tree once it stands.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    lappend macro_clocks $pin
    $pin disconnect
}

# Build the tree
# The partition's share of the top's budget is 250 ps of insertion at the slow corner and 30 ps
# of skew, so the tree takes the faster SLVT buffers.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_SL -max_skew 30

# Find whether a clock net comes from the port without a clock gate
proc ungated {net} {
    while {[llength [$net getBTerms]] == 0} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || [string match ICG* [[$driver getMaster] getName]]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 1
}

# Give each macro a clock buffer of its own beside its clock pin
# The clock pin lies at the far corner of the macro, so a leaf net would carry it over a long wire
# (100 ps of slew, 50 ps late). The buffer hangs on the net above the leaf of the nearest ungated
# flop, which keeps the macro as deep in the tree as the flops beside it. A BUFx6f left the macro
# 13 ps later than the latest flop, so the buffer is a BUFx12f.
set macro_buffer [$db findMaster BUFx12f_ASAP7_75t_SL]
foreach pin $macro_clocks {
    set macro [$pin getInst]
    lassign [$pin getAvgXY] found px py
    set best ""
    set best_distance 1e30
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set leaf [[$inst findITerm CLK] getNet]
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $px) + abs($y - $py)}]
        if {$distance < $best_distance && [ungated $leaf]} {
            set best $leaf
            set best_distance $distance
        }
    }
    foreach iterm [$best getITerms] {
        if {[$iterm isOutputSignal]} { set leaf_driver [$iterm getInst] }
    }
    set feed [[$leaf_driver findITerm A] getNet]
    set name "[$macro getName]_clock"
    set buffer [odb::dbInst_create $block $macro_buffer "${name}_buffer"]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $pin connect $net
    set x [expr {[$macro getOrient] eq "MY" ? $px + $halo : $px - $halo - [$macro_buffer getWidth]}]
    $buffer setLocation $x [expr {$py - [$macro_buffer getHeight]}]
    $buffer setPlacementStatus PLACED
    puts "[$macro getName]/clk on [$feed getName] through [$buffer getName]"
}
global_connect
detailed_placement

# Stitch the chains again along the tree
# Chains stitched by location hop between flops on different clock branches, and most such hops
# missed hold in shift, which cost about 2,500 buffers.
source flow/mc_pipe/restitch.tcl

# Time the ports against the tree
# The port budgets count from the mean arrival at the flops, which exists only now.
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC_FILE)
read_sdc -mode shift $::env(SHIFT_SDC_FILE)
set_mode shift
unset_case_analysis [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]
set_mode func
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Report the tree before repair
foreach scene {slow fast} {
    report_clock_latency -scenes $scene
}
foreach scene {slow fast shift} {
    puts "Scene $scene before repair"
    report_checks -path_delay max -scenes $scene -format end -group_path_count 1
    report_checks -path_delay min -scenes $scene -format end -group_path_count 1
}

# Repair setup, then hold at both corners and in shift
# The macro inputs need about 50 ps of hold at every corner. Hold keeps 5 ps in hand, because
# flat timing across the top has read hold inside a partition a few picoseconds worse.
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Connect the supplies of new cells
global_connect

# Report the tree and the timing
foreach scene {slow fast} {
    report_clock_latency -scenes $scene
}
foreach scene {slow fast shift} {
    puts "Scene $scene"
    report_checks -path_delay max -scenes $scene -format end -group_path_count 1
    report_checks -path_delay min -scenes $scene -format end -group_path_count 1
}
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count 5 -format end
report_design_area

write_db $::env(BUILD_DIR)/8_cts.odb
write_def $::env(BUILD_DIR)/8_cts.def

# Sum up the clock arrival at the flops and at the macros
# Each pin has an early and a late arrival of the rising edge; the spread is taken among the late
# ones and among the early ones.
proc report_insertion {scene} {
    set block [ord::get_db_block]
    foreach kind {flops macros} {
        set early($kind) {}
        set late($kind) {}
    }
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
            set kind flops
            set pin "[$inst getName]/CLK"
        } elseif {[[$inst getMaster] isBlock]} {
            set kind macros
            set pin "[$inst getName]/clk"
        } else {
            continue
        }
        sta::with_output_to_variable text [list report_arrival -scene $scene -digits 2 [get_pins $pin]]
        if {![regexp {\(clk \^\) r ([0-9.]+):([0-9.]+)} $text -> first last]} {
            error "no clock arrival at $pin"
        }
        lappend early($kind) $first
        lappend late($kind) $last
    }
    foreach kind {flops macros} {
        puts [format "Scene %s %s: %d pins, early %.1f to %.1f ps, late %.1f to %.1f ps" \
            $scene $kind [llength $late($kind)] \
            [tcl::mathfunc::min {*}$early($kind)] [tcl::mathfunc::max {*}$early($kind)] \
            [tcl::mathfunc::min {*}$late($kind)] [tcl::mathfunc::max {*}$late($kind)]]
    }
    set all_early [concat $early(flops) $early(macros)]
    set all_late [concat $late(flops) $late(macros)]
    puts [format "Scene %s: insertion at most %.1f ps, spread %.1f ps early and %.1f ps late" \
        $scene [tcl::mathfunc::max {*}$all_late] \
        [expr {[tcl::mathfunc::max {*}$all_early] - [tcl::mathfunc::min {*}$all_early]}] \
        [expr {[tcl::mathfunc::max {*}$all_late] - [tcl::mathfunc::min {*}$all_late]}]]
}

# Report the tree with and without derates
# The skew budget of the partition is nominal; the top keeps its own share for variation.
foreach scene {slow fast} {
    report_insertion $scene
}
foreach derate {-cell_delay -net_delay} {
    set_timing_derate -early 1.0 $derate
    set_timing_derate -late 1.0 $derate
}
foreach scene {slow fast} {
    report_clock_latency -scenes $scene
    report_insertion $scene
}
