# Opening in M8 for the process monitor's supply

set start $::env(XLAT_ECO_START)
set results $::env(RESULTS_DIR)
read_db $start
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set m8 [$tech findLayer M8]
proc um {value} {
    return [format %.3f [expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}]]
}
proc box_text {x1 y1 x2 y2} {
    return "([um $x1], [um $y1]) to ([um $x2], [um $y2]) um"
}
proc overlaps {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

# Find the keep-out and the monitor's bump footprint
# The keep-out is the hard placement blockage that the floorplan also obstructs on M7, and the footprint is the
# grid's M9 obstruction inside it.
set keepout {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne "M7"} {
        continue
    }
    set candidate [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    foreach blockage [$block getBlockages] {
        set area [$blockage getBBox]
        if {![$blockage isSoft] && $candidate eq [list [$area xMin] [$area yMin] [$area xMax] [$area yMax]]} {
            lappend keepout $candidate
        }
    }
}
if {[llength $keepout] != 1} {
    error "monitor: [llength $keepout] keep-outs found where one was expected"
}
set keepout [lindex $keepout 0]
set footprint {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    lassign $keepout kx1 ky1 kx2 ky2
    if {[[$box getTechLayer] getName] eq "M9" && [$box xMin] >= $kx1 && [$box yMin] >= $ky1 &&
        [$box xMax] <= $kx2 && [$box yMax] <= $ky2} {
        lappend footprint [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
if {[llength $footprint] != 1} {
    error "monitor: [llength $footprint] bump footprints found in the keep-out where one was expected"
}
set footprint [lindex $footprint 0]
lassign $footprint fx1 fy1 fx2 fy2
set centre_y [expr {($fy1 + $fy2) / 2}]
puts "monitor: keep-out [box_text {*}$keepout]"
puts "monitor: bump footprint [box_text {*}$footprint]"

# Collect the M8 straps that cross the whole footprint
# A strap that only grazes the footprint's edge carries the V8 arrays at the M9 strap ends, so it is never cut.
set straps {}
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia] || [$sbox getTechLayer] ne $m8} {
                continue
            }
            if {[$sbox xMin] <= $fx1 && [$sbox xMax] >= $fx2 && [$sbox yMin] >= $fy1 && [$sbox yMax] <= $fy2} {
                set distance [expr {abs(([$sbox yMin] + [$sbox yMax]) / 2 - $centre_y)}]
                lappend straps [list $distance [$sbox yMin] $net_name $sbox]
            }
        }
    }
}
puts "monitor: [llength $straps] M8 straps cross the footprint"

# Choose the straps nearest the footprint's centre
# Two straps, one of each net, leave room for one via stack. The cut runs across the footprint's width unless
# XLAT_MONITOR_CUT gives a shorter length, centred on the bump.
set count [expr {[info exists ::env(XLAT_MONITOR_STRAPS)] ? $::env(XLAT_MONITOR_STRAPS) : 2}]
set straps [lrange [lsort -integer -index 0 [lsort -integer -index 1 $straps]] 0 [expr {$count - 1}]]
if {[llength $straps] != $count} {
    error "monitor: [llength $straps] straps found to cut where $count were asked for"
}
set cut_x1 $fx1
set cut_x2 $fx2
if {[info exists ::env(XLAT_MONITOR_CUT)] && $::env(XLAT_MONITOR_CUT) ne ""} {
    set half [expr {round($::env(XLAT_MONITOR_CUT) * $dbu / 2)}]
    set cut_x1 [expr {($fx1 + $fx2) / 2 - $half}]
    set cut_x2 [expr {($fx1 + $fx2) / 2 + $half}]
}
set removed {}
foreach strap $straps {
    lassign $strap distance y1 net_name sbox
    lappend removed [list $net_name $cut_x1 [$sbox yMin] $cut_x2 [$sbox yMax]]
}

# Stop if a via would lose its metal
# M7 is empty in the keep-out and M9 over the footprint, so no V7 or V8 should touch the metal to be removed.
set vias 0
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} {
                continue
            }
            set via [expr {[$sbox getBlockVia] ne "NULL" ? [$sbox getBlockVia] : [$sbox getTechVia]}]
            if {[$via getBottomLayer] ne $m8 && [$via getTopLayer] ne $m8} {
                continue
            }
            set box [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
            foreach cut $removed {
                if {[overlaps $box [lrange $cut 1 4]]} {
                    puts "monitor: [$via getName] of [$net getName] at [box_text {*}$box] lies on the metal to be removed"
                    incr vias
                }
            }
        }
    }
}
if {$vias} {
    error "monitor: $vias vias lie on the metal to be removed, so the cut would change more than M8"
}
puts "monitor: no V7 or V8 lies on the metal to be removed"

# Cut each strap into two segments
set segments {}
foreach strap $straps {
    lassign $strap distance y1 net_name sbox
    set swire [$sbox getSWire]
    set shape [$sbox getWireShapeType]
    lassign [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]] x1 y1 x2 y2
    odb::dbSBox_destroy $sbox
    foreach {left right} [list $x1 $cut_x1 $cut_x2 $x2] {
        odb::dbSBox_create $swire $m8 $left $y1 $right $y2 $shape
        lappend segments [list $net_name $left $y1 $right $y2]
    }
    puts "monitor: $net_name strap at y = [um [expr {($y1 + $y2) / 2}]] um cut from x = [um $cut_x1] to [um $cut_x2] um"
}

# Check that every segment still meets M9 of its net
foreach segment $segments {
    lassign $segment net_name x1 y1 x2 y2
    set joins 0
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} {
                continue
            }
            set via [expr {[$sbox getBlockVia] ne "NULL" ? [$sbox getBlockVia] : [$sbox getTechVia]}]
            if {[$via getBottomLayer] eq $m8 && [[$via getTopLayer] getName] eq "M9" &&
                [overlaps [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]] [list $x1 $y1 $x2 $y2]]} {
                incr joins
            }
        }
    }
    if {!$joins} {
        error "monitor: the $net_name segment [box_text $x1 $y1 $x2 $y2] meets no V8 of its net"
    }
    puts "monitor: $net_name segment [box_text $x1 $y1 $x2 $y2] meets M9 through $joins V8 arrays"
}

# Find the opening between the block's remaining M8
set below $fy1
set above $fy2
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia] || [$sbox getTechLayer] ne $m8 || [$sbox xMax] <= $cut_x1 || [$sbox xMin] >= $cut_x2} {
                continue
            }
            if {[$sbox yMax] <= $centre_y && [$sbox yMax] > $below} {
                set below [$sbox yMax]
            }
            if {[$sbox yMin] >= $centre_y && [$sbox yMin] < $above} {
                set above [$sbox yMin]
            }
        }
    }
}
set opening [list $cut_x1 $below $cut_x2 $above]
puts "monitor: M8 open from [box_text {*}$opening]"

# Write the layout and a note of the cut
# The DEF leaves out the routing obstructions, as the released flow's does.
file mkdir $results
write_db $results/6_final.odb
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $results/6_final.def
set note [open $results/6_monitor_window.txt w]
puts $note "# M8 opening for the process monitor, written by eco/monitor_window.tcl from $start"
puts $note "keep-out [box_text {*}$keepout]"
puts $note "footprint [box_text {*}$footprint]"
foreach cut $removed {
    puts $note "removed [lindex $cut 0] [box_text {*}[lrange $cut 1 4]]"
}
foreach segment $segments {
    puts $note "segment [lindex $segment 0] [box_text {*}[lrange $segment 1 4]]"
}
puts $note "opening [box_text {*}$opening]"
close $note
puts "monitor: $results/6_final.odb, 6_final.def and 6_monitor_window.txt written"
