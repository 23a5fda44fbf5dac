# Pipe port registers

# Reach of a port register
# The port budgets leave 334 ps inside the pipe, which allows for up to 60 um of wire between a pin
# and its register.
set register_reach 60.0
set budgeted_ports {cmd_* pred_* miss_* cfg_* sts_* fill_*}

# Find the flops, clock gates and macros behind a port, each with its distance from the pin
proc port_registers {port} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set box [[$block findBTerm [get_full_name $port]] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {[get_property $port direction] eq "input"} {
        set cells [get_fanout -from $port -endpoints_only -only_cells]
    } else {
        set cells [get_fanin -to $port -startpoints_only -only_cells]
    }
    set found {}
    foreach cell $cells {
        set inst [$block findInst [get_full_name $cell]]
        if {$inst eq "NULL"} continue
        set master [$inst getMaster]
        if {![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]] && ![$master isBlock]} continue
        set cell_box [$inst getBBox]
        set x [expr {([$cell_box xMin] + [$cell_box xMax]) / 2.0 / $dbu}]
        set y [expr {([$cell_box yMin] + [$cell_box yMax]) / 2.0 / $dbu}]
        lappend found [list $inst [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $pin_x]
    }
    return $found
}

# Check that every budgeted port has its registers within reach
proc check_port_registers {} {
    global register_reach budgeted_ports
    set report [open $::env(BUILD_DIR)/port_registers.txt w]
    puts $report [format "%-16s %-6s %9s %8s  %s" port dir registers far_um farthest]
    set far {}
    foreach port [get_ports $budgeted_ports] {
        set name [get_full_name $port]
        set registers [port_registers $port]
        if {![llength $registers]} {
            error "port $name reaches no register"
        }
        lassign [lindex [lsort -real -decreasing -index 1 $registers] 0] inst farthest
        puts $report [format "%-16s %-6s %9d %8.1f  %s" $name [get_property $port direction] \
            [llength $registers] $farthest [$inst getName]]
        if {$farthest > $register_reach} {
            lappend far [format "%s %.1f um from %s" $name $farthest [$inst getName]]
        }
    }
    close $report
    if {[llength $far]} {
        error "registers lie more than $register_reach um from their pins:\n[join $far \n]"
    }
    puts "Every budgeted port has its registers within $register_reach um"
}
