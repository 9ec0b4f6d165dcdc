# Drop-analysis feed points

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

# Collect the M9 straps of each supply net
proc m9_straps {net_name} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set straps {}
    foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
                continue
            }
            lappend straps [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
        }
    }
    return $straps
}

# Walk the bump sites, VDD where i + j is even
# The site at (175, 75) belongs to the process monitor and feeds nothing of ours.
set bump_pitch 50.0
set bump_first 25.0
set bump_half 10.0
set point_step 4.0
set monitor {175.0 75.0}
set points [dict create VDD {} VSS {}]
set straps [dict create VDD [m9_straps VDD] VSS [m9_straps VSS]]
for {set i 0} {$bump_first + $i * $bump_pitch < $die_width} {incr i} {
    for {set j 0} {$bump_first + $j * $bump_pitch < $die_height} {incr j} {
        set bump_x [expr {$bump_first + $i * $bump_pitch}]
        set bump_y [expr {$bump_first + $j * $bump_pitch}]
        if {[list $bump_x $bump_y] eq $monitor} {
            continue
        }
        set net [expr {($i + $j) % 2 == 0 ? "VDD" : "VSS"}]

        # Put points along each strap of the net inside the footprint
        foreach strap [dict get $straps $net] {
            lassign $strap x1 y1 x2 y2
            set left [expr {max($x1, $bump_x - $bump_half)}]
            set right [expr {min($x2, $bump_x + $bump_half)}]
            set bottom [expr {max($y1, $bump_y - $bump_half)}]
            set top [expr {min($y2, $bump_y + $bump_half)}]
            if {$right - $left < ($x2 - $x1) - 1e-6 || $top <= $bottom} {
                continue
            }
            set x [expr {($x1 + $x2) / 2}]
            for {set y [expr {$bottom + $point_step / 2}]} {$y < $top} {set y [expr {$y + $point_step}]} {
                dict lappend points $net [list $x $y]
            }
        }
    }
}

# Write the points for sign-off and for the early analysis
set out $::env(XLAT_POWER_SOURCES)
file mkdir [file dirname $out]
set toml [open $out w]
puts $toml "# Feed points of the supply nets, written by flow/feed_points.tcl from the grid"
puts $toml "\[power\]"
foreach net {VDD VSS} {
    if {![llength [dict get $points $net]]} {
        error "feed_points: no M9 strap of $net crosses one of its bumps"
    }
    puts $toml "sources.$net = \["
    foreach point [dict get $points $net] {
        puts $toml [format "  \[\"M9\", %.3f, %.3f\]," {*}$point]
    }
    puts $toml "\]"
    set list [open [file rootname $out]_$net.txt w]
    foreach point [dict get $points $net] {
        puts $list [format "%.3f %.3f" {*}$point]
    }
    close $list
    puts "feed_points: $net [llength [dict get $points $net]] points on M9"
}
close $toml
