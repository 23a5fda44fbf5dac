# Flat timing of bevel_mc at one corner

set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set started [clock seconds]
file mkdir $out
set results [open $out/results.tsv w]
set report [open $out/report.txt w]

proc progress {text} {
    puts "flat $::corner: [expr {[clock seconds] - $::started}] s: $text"
    flush stdout
}

proc fail {text} {
    progress "FAIL: $text"
    puts $::results "fail\t$text"
    close $::results
    exit 1
}

proc result {args} {
    puts $::results [join $args \t]
    flush $::results
}

proc note {text} {
    puts $::report $text
    flush $::report
}

proc ps {value} { format %.1f $value }

# Check the inputs
# A missing file stops the run here, before any library is read.
set inputs [list top_netlist $::env(FLAT_TOP_NETLIST) partition_netlist $::env(FLAT_PIPE_NETLIST) \
    top_parasitics $::env(FLAT_TOP_SPEF) partition_parasitics $::env(FLAT_PIPE_SPEF) \
    constraints $::env(FLAT_SDC) macro_liberty $::env(FLAT_MACRO_LIB)]
set index 0
foreach lib $::env(FLAT_LIBS) { lappend inputs liberty[incr index] $lib }
note "Flat timing of bevel_mc at $corner"
note ""
note "Inputs:"
foreach {label path} $inputs {
    if {![file isfile $path] || ![file readable $path]} { fail "missing $label: $path" }
    set date [clock format [file mtime $path] -format "%Y-%m-%d %H:%M:%S"]
    result input $label $path $date
    note [format "  %-22s %s  %s" $label $date $path]
}
progress "inputs present"

# Read the libraries
# Warning 1212 (a timing group on an output pin) is the kit's own and harmless.
suppress_msg 1212
foreach lib $::env(FLAT_LIBS) { read_liberty $lib }
read_liberty $::env(FLAT_MACRO_LIB)
progress "libraries read"

# Link the top with the partition's netlist
# Without black boxes, a module or cell that no file defines stops the link.
read_verilog $::env(FLAT_PIPE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
if {![link_design -no_black_boxes bevel_mc]} { fail "the link left unresolved cells" }
progress "linked"

# Count the instances
set partition_module $::env(FLAT_PARTITION_MODULE)
set macro_name $::env(FLAT_MACRO)
set partitions [lsort [lmap cell [get_cells -filter "ref_name == $partition_module" *] { get_full_name $cell }]]
foreach name $partitions {
    if {![get_property [get_cells $name] is_hierarchical]} { fail "$name is a leaf cell, not the partition's netlist" }
}
result count partitions [llength $partitions]
set unresolved 0
set flop_pattern {^(DFF|SDF)}
foreach level [concat top $partitions] {
    set cells($level) 0
    set flops($level) 0
    set macros($level) 0
}
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical]} continue
    set name [get_full_name $cell]
    set level [lindex [split $name /] 0]
    if {$level ni $partitions} { set level top }
    incr cells($level)
    if {[$cell liberty_cell] eq "NULL"} { incr unresolved }
    set ref [get_property $cell ref_name]
    if {[regexp $flop_pattern $ref]} { incr flops($level) }
    if {$ref eq $macro_name} { incr macros($level) }
}
result count unresolved $unresolved
note ""
note "Instances:"
note [format "  %-10s %8s %8s %6s" level cells flops macros]
set total_flops 0
foreach level [concat top $partitions] {
    result count level $level $cells($level) $flops($level) $macros($level)
    note [format "  %-10s %8d %8d %6d" $level $cells($level) $flops($level) $macros($level)]
    incr total_flops $flops($level)
}
result count flops $total_flops
if {$unresolved} { fail "$unresolved leaf cells have no Liberty cell" }
progress "[llength $partitions] partitions, $total_flops flops, $unresolved unresolved cells"

# Read the parasitics, the top's and then each partition copy's
read_spef $::env(FLAT_TOP_SPEF)
progress "top parasitics read"
foreach name $partitions {
    read_spef -path $name $::env(FLAT_PIPE_SPEF)
    progress "parasitics of $name read"
}

# Check the annotation
# Drivers whose net has no load (unused adder carries, an unread input) have no extracted net and are left out.
with_output_to_variable annotation [list report_parasitic_annotation -report_unannotated]
set file [open $out/annotation.rpt w]
puts -nonewline $file $annotation
close $file
set section none
set counted(unannotated) 0
set counted(partial) 0
set loaded 0
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq ""} continue
    if {[regexp {^Found (\d+) (partially )?unannotated drivers} $name -> count partial]} {
        set section [expr {$partial eq "" ? "unannotated" : "partial"}]
        set found($section) $count
        continue
    }
    if {$section eq "none"} { fail "unparsed line in the annotation report: $line" }
    if {$section eq "partial"} {
        # A partly annotated driver is followed by its unannotated loads, indented once more.
        if {![string match "  *" $line]} { incr counted(partial) }
        continue
    }
    incr counted($section)
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} { fail "unparsed line in the annotation report: $line" }
    set net [$pin net]
    if {$net eq "NULL" && [$pin is_top_level_port]} { set net [get_nets -quiet $name] }
    set loads 0
    if {$net ni {NULL {}}} {
        foreach other [get_pins -quiet -of_objects $net] {
            if {$other ne $pin && [get_property $other direction] eq "input"} { incr loads }
        }
    }
    if {$loads} {
        incr loaded
        if {$loaded <= 20} { note "  unannotated driver with $loads loads: $name" }
    }
}
foreach section {unannotated partial} {
    if {![info exists found($section)] || $found($section) != $counted($section)} {
        fail "the annotation report could not be read ($section)"
    }
}
set unannotated $counted(unannotated)
result count unannotated $unannotated
result count unannotated_loaded $loaded
if {$loaded} { fail "drivers with loads but no parasitics: $loaded" }
if {$counted(partial)} { fail "$counted(partial) drivers are only partly annotated" }
note ""
note "Parasitics: $unannotated drivers unannotated, $loaded of them with loads"
progress "parasitics checked: $unannotated unannotated drivers, $loaded with loads"

# Read the constraints
# The clock network is timed here already, because the port budgets count from the top's registers.
source $::env(FLAT_SDC)
progress "constraints read"

# level_of: pin
proc level_of {pin} {
    set first [lindex [split [get_full_name $pin] /] 0]
    expr {$first in $::partitions ? $first : "top"}
}

# slack_by_level: run name, check (max or min)
# A path is inside a partition copy when it starts and ends in that copy, inside the top when it starts and
# ends outside every copy, and crosses the boundary otherwise. Each class takes its worst slack from the
# worst path of every endpoint, and its failing endpoints from up to 20 failing paths an endpoint, so that an
# endpoint counts in every class that fails it.
proc slack_by_level {run side} {
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    set classes [concat $::partitions top crossing]
    foreach class $classes {
        set worst($class) ""
        set worst_end($class) none
        set failing($class) [dict create]
    }
    set ends [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1]
    progress "$run: $check paths of [llength $ends] endpoints found"
    foreach end $ends {
        set slack [get_property $end slack]
        set to [level_of [get_property $end endpoint]]
        set class [expr {[level_of [get_property $end startpoint]] eq $to ? $to : "crossing"}]
        if {$worst($class) eq "" || $slack < $worst($class)} {
            set worst($class) $slack
            set worst_end($class) [get_full_name [get_property $end endpoint]]
        }
    }
    unset ends
    foreach end [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 100000000 \
            -endpoint_path_count 20 -unique_paths_to_endpoint] {
        set slack [get_property $end slack]
        if {$slack >= 0} continue
        set pin [get_property $end endpoint]
        set to [level_of $pin]
        set class [expr {[level_of [get_property $end startpoint]] eq $to ? $to : "crossing"}]
        set name [get_full_name $pin]
        if {![dict exists $failing($class) $name] || $slack < [dict get $failing($class) $name]} {
            dict set failing($class) $name $slack
        }
        if {$worst($class) eq "" || $slack < $worst($class)} {
            set worst($class) $slack
            set worst_end($class) $name
        }
    }

    # Join the copies into one class
    set worst(partition) ""
    set worst_end(partition) none
    set failing(partition) [dict create]
    foreach name $::partitions {
        if {$worst($name) ne "" && ($worst(partition) eq "" || $worst($name) < $worst(partition))} {
            set worst(partition) $worst($name)
            set worst_end(partition) $worst_end($name)
        }
        set failing(partition) [dict merge $failing(partition) $failing($name)]
    }

    foreach class [concat $::partitions partition top crossing] {
        set total 0.0
        foreach value [dict values $failing($class)] { set total [expr {$total + $value}] }
        set count [dict size $failing($class)]
        if {$worst($class) eq ""} {
            result slack $run $check $class none 0 0 none
            note [format "  %-6s %-10s %10s" $check $class "no paths"]
            continue
        }
        result slack $run $check $class [ps $worst($class)] $count [ps $total] $worst_end($class)
        note [format "  %-6s %-10s %10s %8d %10s  %s" $check $class [ps $worst($class)] $count [ps $total] \
            $worst_end($class)]
    }

    # Keep the worst path of each class
    foreach class {partition top crossing} {
        if {$worst_end($class) eq "none"} continue
        append_paths "$run $check $class"
        set end [sta::find_pin $worst_end($class)]
        if {[$end is_top_level_port]} { set end [get_ports $worst_end($class)] }
        report_checks -path_delay $side -to $end -format full_clock_expanded \
            -fields {slew cap fanout} -digits 1 >> $::out/paths.rpt
    }
}

# insertion: run name, clock
# The arrival of the rising edge at every flop and macro clock pin, early and late, from the clock port.
proc insertion {run clock} {
    set falling [all_registers -fall_clock $clock -edge_triggered -clock_pins]
    if {[llength $falling]} { fail "$clock reaches [llength $falling] falling-edge registers, which this run does not measure" }
    foreach level {all top partitions} {
        set count($level) 0
        set flops($level) 0
        set macros($level) 0
        set sum($level) 0.0
    }
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        set name [get_full_name $pin]
        if {![string is double -strict $early] || ![string is double -strict $late] || $late > 1e6 || $early < -1e6} {
            fail "$name has no arrival of $clock"
        }
        set ref [get_property [$pin instance] ref_name]
        set kind [expr {$ref eq $::macro_name ? "macros" : "flops"}]
        set level [expr {[lindex [split $name /] 0] in $::partitions ? "partitions" : "top"}]
        foreach group [list all $level] {
            incr count($group)
            incr ${kind}($group)
            set sum($group) [expr {$sum($group) + ($early + $late) / 2.0}]
            if {![info exists first($group)] || $early < $first($group)} {
                set first($group) $early
                set first_pin($group) $name
            }
            if {![info exists last($group)] || $late > $last($group)} {
                set last($group) $late
                set last_pin($group) $name
            }
        }
    }
    foreach level {all top partitions} {
        if {!$count($level)} {
            result insertion $run $clock $level 0 0 0 none none none none none none
            note [format "  %-5s %-10s %7s" $clock $level "no sinks"]
            continue
        }
        set mean [expr {$sum($level) / $count($level)}]
        set skew [expr {$last($level) - $first($level)}]
        result insertion $run $clock $level $count($level) $flops($level) $macros($level) \
            [ps $first($level)] [ps $last($level)] [ps $mean] [ps $skew] $first_pin($level) $last_pin($level)
        note [format "  %-5s %-10s %7d %7d %6d %8s %8s %8s %8s" $clock $level $count($level) $flops($level) \
            $macros($level) [ps $first($level)] [ps $last($level)] [ps $mean] [ps $skew]]
    }
    note [format "  %-5s earliest %s, latest %s" $clock $first_pin(all) $last_pin(all)]
}

# path_skew: run name
# The timer's own worst skew between launching and capturing registers of real paths, with common path
# pessimism removed. Its capturing pins include clock gate enables, and its figure includes the clock
# uncertainty.
proc path_skew {run} {
    foreach check {setup hold} {
        with_output_to_variable text [list report_clock_skew -$check -digits 1]
        set found 0
        foreach {all clock} [regexp -all -inline {Clock (\S+)} $text] {
            set at [string first "Clock $clock\n" $text]
            if {![regexp -start $at "(-?\[0-9.\]+) $check skew" $text -> skew]} {
                fail "no $check skew for $clock in the skew report"
            }
            result path_skew $run $check $clock $skew
            note [format "  %-6s %-5s %8s" $check $clock $skew]
            incr found
        }
        if {!$found} { fail "the $check skew report names no clock" }
        append_paths "$run $check skew\n$text"
    }
}

# report_run: run name, whether to report the skew on real paths
proc report_run {run with_path_skew} {
    progress "$run: timing"
    report_worst_slack -max -digits 1
    progress "$run: timed"
    note ""
    note "Slack, $run (ps; worst, failing endpoints, total negative, worst endpoint):"
    slack_by_level $run max
    slack_by_level $run min
    progress "$run: slack reported"

    note ""
    note "Clock insertion, $run (ps from the port; early minimum, late maximum, mean of early and late, spread):"
    note [format "  %-5s %-10s %7s %7s %6s %8s %8s %8s %8s" clock level sinks flops macros min max mean skew]
    foreach clock {clk hclk} { insertion $run $clock }
    progress "$run: insertion measured"

    if {$with_path_skew} {
        note ""
        note "Worst skew on real paths, $run (ps):"
        path_skew $run
        progress "$run: path skew reported"
    }
}

# Keep the worst path of each class and the skew reports beside the figures
close [open $out/paths.rpt w]
proc append_paths {text} {
    set file [open $::out/paths.rpt a]
    puts $file $text
    close $file
}

# Time with the derates of the constraints, then without
# The skew on real paths takes over a minute, so it is reported for the derated run alone.
report_run derated 1
unset_timing_derate
report_run plain 0

result complete [expr {[clock seconds] - $started}]
close $results
close $report
progress "done"
