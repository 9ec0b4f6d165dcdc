# Hand-off views of the layout

set out $::env(XLAT_HANDOFF)
read_db $::env(RESULTS_DIR)/6_final.odb

# Open the monitor's keep-out in the abstract
# Its obstructions on M1 to M7 and the M9 one over the monitor's bump only kept the block's own router out.
# Written into the abstract they would close the monitor's site to the top, so this session drops them.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set keepout [lmap value {162.5 62.5 187.5 87.5} { expr {round($value * $dbu)} }]
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] >= [lindex $keepout 0] && [$box yMin] >= [lindex $keepout 1] &&
        [$box xMax] <= [lindex $keepout 2] && [$box yMax] <= [lindex $keepout 3]} {
        puts "handoff: keep-out obstruction on [[$box getTechLayer] getName] left out of the abstract"
        odb::dbObstruction_destroy $obstruction
    }
}

# Write the abstract and the netlist with taps and fill
write_abstract_lef $out/xlat.lef
write_verilog -include_pwr_gnd $out/xlat_physical.v

# List the pins by edge
set die [$block getDieArea]
set rows {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            if {[$box yMin] == [$die yMin]} {
                set edge south
                set along $x
            } elseif {[$box yMax] == [$die yMax]} {
                set edge north
                set along $x
            } elseif {[$box xMin] == [$die xMin]} {
                set edge west
                set along $y
            } elseif {[$box xMax] == [$die xMax]} {
                set edge east
                set along $y
            } else {
                error "handoff: pin [$bterm getName] does not touch the die's edge"
            }
            lappend rows [list [$bterm getName] [string tolower [$bterm getIoType]] $edge \
                [[$box getTechLayer] getName] $x $y $along [dict get {north 0 east 1 south 2 west 3} $edge]]
        }
    }
}
set rows [lsort -integer -index 7 [lsort -real -index 6 $rows]]
set pins [open $out/xlat_pins.txt w]
puts $pins "# Pins of xlat, written by flow/handoff_layout.tcl from the final layout"
puts $pins "# Locations are pin centres in um from the die's lower-left corner, with the block in R0."
puts $pins [format "%-20s %-9s %-6s %-6s %9s %9s" "# name" direction edge layer x y]
foreach row $rows {
    lassign $row name direction edge layer x y
    puts $pins [format "%-20s %-9s %-6s %-6s %9.3f %9.3f" $name $direction $edge $layer $x $y]
}
close $pins
puts "handoff: [llength $rows] pins listed"

# List the feed points of the drop analysis by bump
# Each point lies on an M9 strap inside a bump's 20 um footprint, so the nearest site is its bump.
set feeds [open $out/xlat_feed_points.txt w]
puts $feeds "# Feed points of the drop analysis, listed by flow/handoff_layout.tcl from the lists of flow/feed_points.tcl"
puts $feeds "# Points in um from the die's lower-left corner, with the bump site that feeds each."
puts $feeds [format "%-5s %-6s %9s %9s %7s %7s" "# net" layer x y bump_x bump_y]
foreach net {VDD VSS} {
    set source [file rootname $::env(XLAT_POWER_SOURCES)]_$net.txt
    set list [open $source]
    set count 0
    foreach line [split [string trim [read $list]] "\n"] {
        lassign $line x y
        set bump_x [expr {25 + 50 * round(($x - 25) / 50.0)}]
        set bump_y [expr {25 + 50 * round(($y - 25) / 50.0)}]
        puts $feeds [format "%-5s %-6s %9.3f %9.3f %7d %7d" $net M9 $x $y $bump_x $bump_y]
        incr count
    }
    close $list
    if {!$count} {
        error "handoff: $source holds no feed point"
    }
    puts "handoff: $count feed points of $net"
}
close $feeds
