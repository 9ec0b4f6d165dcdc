# Picture of the ECN patch on the final layout

# Draw the final stage as the flow does, which also reads the layout
source [file join [file dirname [file normalize [info script]]] .. flow picture.tcl]

# Read the cells that the patch and its repair added
set handle [open $::env(XLAT_ECN_ADDED)]
set added [lsearch -all -inline -not [split [read $handle] \n] {}]
close $handle
set picture $::env(XLAT_REPORTS)/ecn_patch.png
puts "picture: [llength $added] added cells to mark"

proc draw_patch {} {
    global added picture
    set block [ord::get_db_block]

    # Show the cells in grey and the added ones in the first highlight colour, green
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Blockages/*" visible false
    gui::set_display_controls "Misc/Detailed view" visible true
    foreach name $added {
        gui::highlight_inst [lindex $name 0] 0
    }

    # Write the legend below the die
    set die [$block getDieArea]
    set width [ord::dbu_to_microns [$die dx]]
    set height [ord::dbu_to_microns [$die dy]]
    add_label -position [list 4 -8] -anchor "left center" -color #00ff00 -size 11 \
        "[llength $added] cells added by the ECN patch and its repair"
    save_image -area [list -2 -16 [expr {$width + 2}] [expr {$height + 2}]] -width 800 [file rootname $picture].ppm
}

gui::show draw_patch false
write_palette_png [file rootname $picture].ppm $picture
