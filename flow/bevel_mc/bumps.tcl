# Bump sites of bevel_mc

# Each rail has a bump every 40 um in both directions, and the ground array sits half a pitch off the supply
# array in x and y. Pads are 16 um wide.
set bump_pitch 40.0
set bump_pad 16.0
set bump_origin [dict create VDD {17.5 15.0} VSS {37.5 35.0}]

# Return the centres of one rail's bumps that fit inside the die
proc bump_sites {net die_width die_height} {
    global bump_pitch bump_pad bump_origin
    lassign [dict get $bump_origin $net] x0 y0
    set sites {}
    for {set x $x0} {$x + $bump_pad / 2 <= $die_width} {set x [expr {$x + $bump_pitch}]} {
        for {set y $y0} {$y + $bump_pad / 2 <= $die_height} {set y [expr {$y + $bump_pitch}]} {
            lappend sites [list $x $y]
        }
    }
    return $sites
}

# Print the feed points for signoff: four points along each of the two M9 straps under a pad
if {[info exists argv0] && [file tail $argv0] eq [file tail [info script]]} {
    lassign $argv die_width die_height
    puts "# Written by flow/bevel_mc/bumps.tcl $die_width $die_height"
    foreach net {VDD VSS} {
        set points {}
        foreach site [bump_sites $net $die_width $die_height] {
            lassign $site x y
            foreach dx {-4.0 4.0} {
                foreach dy {-6.0 -2.0 2.0 6.0} {
                    lappend points [format {["M9", %.1f, %.1f]} [expr {$x + $dx}] [expr {$y + $dy}]]
                }
            }
        }
        puts "sources.$net = \[[join $points {, }]\]"
    }
}
