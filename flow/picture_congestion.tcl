# Congestion picture at global route

set block [ord::get_db_block]
set text $::env(XLAT_REPORTS)/5_1_grt_overflow.txt
set picture $::env(XLAT_REPORTS)/5_1_grt_congestion.png
file delete -force $text $picture
set guides $::env(RESULTS_DIR)/5_1_grt.guide
set report $::env(REPORTS_DIR)/5_1_grt_congestion.rpt
set log $::env(LOG_DIR)/$::env(XLAT_GRT_LOG).log
foreach file [list $guides $report $log] {
    if {![file exists $file]} {
        error "picture: $file is missing"
    }
}

# Sum the overflow left at the end of the stage
set direction ""
set gcells 0
set total 0
array set by_direction {Horizontal 0 Vertical 0}
set worst 0
set worst_box ""
set in [open $report r]
while {[gets $in line] >= 0} {
    if {[regexp {violation type: (\w+) congestion} $line -> direction]} {
        continue
    }
    if {[regexp {capacity:(\d+) usage:(\d+) congestion:(\d+)} $line -> capacity usage overflow]} {
        incr gcells
        incr total $overflow
        incr by_direction($direction) $overflow
        set last_overflow $overflow
        continue
    }
    if {[regexp {bbox = (\([^)]*\) - \([^)]*\))} $line -> box] && $gcells > 0 && $last_overflow > $worst} {
        set worst $last_overflow
        set worst_box $box
    }
}
close $in

# Read the layer table of the stage's full route
# Only a full route prints the table. In the released layout that is the first, so the split by layer is taken
# before the repairs of the stage, and the total above is the one at its end. The grade's second route, in
# OpenROAD, comes after the repairs.
set layers {}
set in [open $log r]
set table 0
while {[gets $in line] >= 0} {
    if {[string match {*GRT-0096*} $line]} {
        set table 1
        set layers {}
        continue
    }
    if {$table && [regexp {^(\S+)\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $line -> name resource demand \
            percent max_h max_v overflow]} {
        if {$name eq "Total"} {
            set table 0
            set first_total $overflow
        } else {
            lappend layers [list $name $resource $demand $percent $overflow]
        }
    }
}
close $in
if {![info exists first_total] || [llength $layers] == 0} {
    error "picture: no congestion table in $log"
}
set worst_layer [lindex [lsort -integer -index 4 -decreasing $layers] 0]

# Write the overflow for the run record
set out [open $text w]
puts $out "Global route overflow of xlat, written by flow/picture_congestion.tcl"
puts $out ""
puts $out "End of the stage (router's congestion report [file tail $report]):"
puts $out "  total overflow: $total tracks in $gcells gcells ($by_direction(Horizontal) tracks horizontal,\
    $by_direction(Vertical) vertical)"
if {$gcells > 0} {
    puts $out "  worst gcell: $worst tracks over at $worst_box um"
}
puts $out ""
puts $out "Full route of the stage (final congestion table in [file tail $log]):"
puts $out "  total overflow: $first_total tracks"
puts $out "  worst layer: [lindex $worst_layer 0], [lindex $worst_layer 4] tracks"
puts $out [format "  %-6s %10s %10s %8s %9s" layer resource demand usage overflow]
foreach layer $layers {
    lassign $layer name resource demand percent overflow
    puts $out [format "  %-6s %10d %10d %7.2f%% %9d" $name $resource $demand $percent $overflow]
}
close $out
puts "picture: overflow $total at the end of the stage, $first_total in the full route's table, worst layer\
    [lindex $worst_layer 0]"

# Load the router's guides with the platform's layer settings
# A DEF carries no routing adjustments, so they are set again before the guides fill the congestion grid. The
# heat map stays empty after the guides alone, and an incremental pass with no net to route fills it.
source $::env(FASTROUTE_TCL)
read_guides $guides
global_route -start_incremental
global_route -end_incremental
set overflow_markers [odb::dbMarkerCategory_fromTR [[ord::get_db] getChip] Overflow $report]

proc draw_congestion {} {
    global overflow_markers total gcells picture
    set block [ord::get_db_block]

    # Show the heat map over the macros and the keep-out
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Shape Types/*" visible false
    gui::set_display_controls "Instances/StdCells/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Instances/*" visible false
    gui::set_display_controls "Blockages/*" visible false
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    gui::set_heatmap Routing ShowLegend 1
    gui::select_marker_category $overflow_markers

    # Label the picture below the die
    # The area reaches past the east edge, where the viewer puts the legend of the heat map.
    set die [$block getDieArea]
    set width [ord::dbu_to_microns [$die dx]]
    set height [ord::dbu_to_microns [$die dy]]
    add_label -position {4 -6} -anchor "left center" -color white -size 11 \
        "Routing congestion of the guides at global route on M2 to M7, where blocked tracks count as used"
    add_label -position {4 -14} -anchor "left center" -color white -size 11 \
        "Crosses mark the $gcells gcells that overflow at the end of the stage, $total tracks in all"

    save_image -area [list -2 -20 [expr {$width + 44}] [expr {$height + 2}]] -width 800 \
        [file rootname $picture].ppm
}

gui::show draw_congestion false

# Write the picture on a palette
write_palette_png [file rootname $picture].ppm $picture
