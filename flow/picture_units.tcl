# Unit picture of the final layout

set block [ord::get_db_block]
set picture $::env(XLAT_REPORTS)/6_final_units.png
file delete -force $picture

# Name the units by instance prefix
# Each unit takes one of the viewer's eight highlight groups, whose colours are fixed, and the legend repeats them.
set units {
    {"ingress and parser" #00ff00 {u_ingress u_parser}}
    {"lookup" #ffff00 {u_lookup}}
    {"translator" #00ffff {u_translator}}
    {"aligners" #ff00ff {u_strip_aligner u_insert_aligner}}
    {"encapsulator" #ff0000 {u_encapsulator u_head_builder u_patch u_head_queue}}
    {"payload FIFO" #00a000 {u_payload_fifo}}
    {"APB and registers" #a040a0 {u_apb_slave u_register_file}}
    {"egress" #4060ff {u_egress}}
}
set group 0
foreach unit $units {
    foreach prefix [lindex $unit 2] {
        set group_of($prefix) $group
    }
    set seeds_of($group) 0
    incr group
}

# Sort the cells into seeds, free logic and neutral cells
# Only registers keep their module prefix after synthesis, so the rest of the logic is given the unit of the
# nearest register below. Clock tree, clock gates, hold and scan buffers stay neutral and are not crossed.
set seeds {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
        continue
    }
    set name [$inst getName]
    if {[string match ICG* [$master getName]]
            || [regexp {^(clkbuf|clkload|hold|scan_)|_clk_clock_buffer$} $name]} {
        continue
    }
    set prefix [lindex [split $name .] 0]
    if {[string first . $name] > 0 && [info exists group_of($prefix)]} {
        set unit_of($inst) $group_of($prefix)
        incr seeds_of($group_of($prefix))
        lappend seeds $inst
    } else {
        set free($inst) 1
    }
}
puts "picture: [llength $seeds] cells named by unit, [array size free] to assign by connection"

# Fail on a unit that no name matched
set group 0
foreach unit $units {
    if {$seeds_of($group) == 0} {
        error "picture: no cell of [lindex $unit 0] found by name"
    }
    incr group
}

# Spread the units through the netlist, nearest register first
# Nets of more than 32 pins (resets, enables, wide selects) are not followed, since they join unrelated logic.
set queue $seeds
set head 0
while {$head < [llength $queue]} {
    set inst [lindex $queue $head]
    incr head
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [info exists crossed($net)]} {
            continue
        }
        set crossed($net) 1
        if {[$net getSigType] ne "SIGNAL"} {
            continue
        }
        set pins [$net getITerms]
        if {[llength $pins] > 32} {
            continue
        }
        foreach pin $pins {
            set next [$pin getInst]
            if {[info exists free($next)]} {
                unset free($next)
                set unit_of($next) $unit_of($inst)
                lappend queue $next
            }
        }
    }
}
puts "picture: [array size free] logic cells left without a unit"
foreach inst [array names unit_of] {
    incr cells_of($unit_of($inst))
}
set group 0
foreach unit $units {
    puts "picture: [lindex $unit 0], $seeds_of($group) cells by name, $cells_of($group) in all"
    incr group
}

proc draw_units {} {
    global units unit_of picture
    set block [ord::get_db_block]

    # Show cells and macro outlines without the power grid and wires
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Shape Types/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Instances/*" visible false
    gui::set_display_controls "Blockages/*" visible false
    gui::set_display_controls "Misc/Detailed view" visible true
    gui::set_display_controls "Instances/StdCells/*" visible false
    gui::set_display_controls "Instances/StdCells/Clock tree/*" visible true
    gui::set_display_controls "Instances/StdCells/Buffers/Inverters/Timing opt." visible true

    # Colour the cells by unit
    foreach inst [array names unit_of] {
        gui::highlight_inst [$inst getName] $unit_of($inst)
    }

    # Name the macros
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "BLOCK"} {
            continue
        }
        set name [$inst getName]
        foreach {pattern text} {*tag* tag *context* context *template* template *payload* FIFO} {
            if {[string match $pattern $name]} {
                set box [$inst getBBox]
                set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
                set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
                add_label -position [list $x $y] -anchor center -color #c0c0c0 -size 9 $text
                break
            }
        }
    }

    # Outline the keep-out with rulers, which also give its size
    # The viewer hatches every macro together with the placement blockages, and a marker would need a rectangle
    # that its Tcl commands do not take, so rulers stand in for an outline.
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft] || [$blockage getInstance] ne "NULL" || ([$blockage getMaxDensity] > 0.0 && [$blockage getMaxDensity] < 100.0)} {
            continue
        }
        set box [$blockage getBBox]
        set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        lassign [lmap dbu $corners {ord::dbu_to_microns $dbu}] x1 y1 x2 y2
        foreach {xa ya xb yb} [list $x1 $y1 $x2 $y1 $x2 $y1 $x2 $y2 $x2 $y2 $x1 $y2 $x1 $y2 $x1 $y1] {
            gui::add_ruler $xa $ya $xb $yb ""
        }
        add_label -position [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2 + 5}]] -anchor center \
            -color #c0c0c0 -size 9 keep-out
    }

    # Write the legend below the die
    set die [$block getDieArea]
    set width [ord::dbu_to_microns [$die dx]]
    set height [ord::dbu_to_microns [$die dy]]
    set index 0
    foreach unit $units {
        lassign $unit text colour
        set x [expr {4 + ($index % 4) * $width / 4}]
        set y [expr {-6 - ($index / 4) * 8}]
        add_label -position [list $x $y] -anchor "left center" -color $colour -size 11 $text
        incr index
    }
    add_label -position [list 4 -22] -anchor "left center" -color #c0c0c0 -size 11 \
        "grey cells are the clock tree and the hold and scan buffers, outlines the macros and the keep-out"

    save_image -area [list -2 -28 [expr {$width + 2}] [expr {$height + 2}]] -width 800 \
        [file rootname $picture].ppm
}

gui::show draw_units false

# Write the picture on a palette
write_palette_png [file rootname $picture].ppm $picture
