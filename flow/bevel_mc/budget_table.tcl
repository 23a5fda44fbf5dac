# Slack table of the partition ports

# Write the worst slack of each group of pins of each partition, and print it
proc budget_table {file} {
    set groups {cmd_* pred_* miss_* fill_* cfg_* sts_* rst_n}
    set table [list [format "%-8s %s" partition [join [lmap group $groups {format %8s $group}]]]]
    foreach inst [lsort [lmap cell [get_cells -filter "ref_name == mc_pipe" *] {get_full_name $cell}]] {
        set row {}
        foreach group $groups {
            set worst ""
            foreach pin [get_pins $inst/$group] {
                set slack [get_property $pin slack_max]
                if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
                    set worst $slack
                }
            }
            lappend row [format %8.1f $worst]
        }
        lappend table [format "%-8s %s" $inst [join $row]]
    }
    puts "budgets: worst slack at the partition ports, ps, in [file tail $file]"
    puts [join $table \n]
    set report [open $file w]
    puts $report [join $table \n]
    close $report
}
