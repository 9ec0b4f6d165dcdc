# M8 opening over the process monitor's bump

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set m8 [[ord::get_db_tech] findLayer M8]

# Cut the two straps nearest the footprint's centre across its width
# These are VDD at y = 73.5 um and VSS at y = 76.5 um, as in the metal-only opening of the released grade, so
# both grades leave the top the same clear area. The straps that graze the footprint's edges carry the V8
# arrays at the M9 strap ends and stay whole.
set footprint [lmap value {165 65 185 85} { expr {round($value * $dbu)} }]
lassign $footprint foot_x1 foot_y1 foot_x2 foot_y2
set centre_y [expr {($foot_y1 + $foot_y2) / 2}]
foreach net_name {VDD VSS} {
    set nearest ""
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia] || [$sbox getTechLayer] ne $m8} {
                continue
            }
            if {[$sbox xMin] > $foot_x1 || [$sbox xMax] < $foot_x2 || [$sbox yMin] < $foot_y1 || [$sbox yMax] > $foot_y2} {
                continue
            }
            set distance [expr {abs(([$sbox yMin] + [$sbox yMax]) / 2 - $centre_y)}]
            if {$nearest eq "" || $distance < $nearest_distance} {
                set nearest $sbox
                set nearest_distance $distance
            }
        }
    }
    if {$nearest eq ""} {
        error "monitor_opening: no $net_name strap on M8 crosses the monitor's footprint"
    }

    # Stop if a via stands on the metal to be removed
    set swire [$nearest getSWire]
    lassign [list [$nearest xMin] [$nearest yMin] [$nearest xMax] [$nearest yMax]] x1 y1 x2 y2
    foreach sbox [$swire getWires] {
        if {[$sbox isVia] && [$sbox xMax] > $foot_x1 && [$sbox xMin] < $foot_x2 && [$sbox yMax] > $y1 && [$sbox yMin] < $y2} {
            error "monitor_opening: a via of $net_name lies on the strap at y = [expr {($y1 + $y2) / 2.0 / $dbu}] um"
        }
    }

    # Replace the strap by its two ends
    set shape [$nearest getWireShapeType]
    odb::dbSBox_destroy $nearest
    odb::dbSBox_create $swire $m8 $x1 $y1 $foot_x1 $y2 $shape
    odb::dbSBox_create $swire $m8 $foot_x2 $y1 $x2 $y2 $shape
    puts [format "monitor_opening: %s strap at y = %.3f um cut from x = %.3f to %.3f um" $net_name \
        [expr {($y1 + $y2) / 2.0 / $dbu}] [expr {$foot_x1 / double($dbu)}] [expr {$foot_x2 / double($dbu)}]]
}

# Write the feed points of the grid
source [file join [file dirname [info script]] feed_points.tcl]
