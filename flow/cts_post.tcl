# Clock tree completion, timing and hold repair

# Reorder the scan chains along the built tree
# Stitched by place before the tree existed, chain neighbours sat under different leaf buffers, and the
# skew between them cost thousands of hold buffers on the shift paths.
source [file join [file dirname [info script]] scan_reorder.tcl]

set block [ord::get_db_block]

# Walk a clock net down through tree buffers to the nets that clock registers
# Only nets of even inversion count, so a macro keeps the edge it had.
proc register_leaves {root} {
    set leaves {}
    set visit [list [list $root 0]]
    while {[llength $visit]} {
        set visit [lassign $visit entry]
        lassign $entry net inverted
        set registers 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|CKINV|INV|HB)} $master]} {
                set out [$inst findITerm Y]
                if {[$out getNet] ne "NULL"} {
                    lappend visit [list [$out getNet] [expr {$inverted ^ [string match *INV* $master]}]]
                }
            } elseif {[regexp {^(SDF|DFF)} $master]} {
                incr registers
            }
        }
        if {$registers && !$inverted} {
            lappend leaves $net
        }
    }
    return $leaves
}

# Measure from a point to the nearest register that a net clocks
proc nearest_register {net x y} {
    set best ""
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
            continue
        }
        set box [$inst getBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
        if {$best eq "" || $distance < $best} {
            set best $distance
        }
    }
    return $best
}

# Hang each macro clock pin on the register leaf whose flops lie nearest, behind a buffer of its own
# The buffer keeps the macro's pin load and wire off the leaf, and the macro's clock pin slew short.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set clock_buffer [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set macro_clock_buffers {}
set macro_clock_nets {}
foreach entry $::macro_clock_pins {
    lassign $entry inst_name pin_name net_name
    set inst [$block findInst $inst_name]
    set iterm [$inst findITerm $pin_name]
    set leaves [register_leaves [$block findNet $net_name]]
    if {![llength $leaves]} {
        error "cts_post: no register leaf under $net_name for $inst_name/$pin_name"
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best ""
    foreach leaf $leaves {
        set distance [nearest_register $leaf $pin_x $pin_y]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }

    # Feed the buffer from the leaf's own input
    # One tree level up the wire to the macro loads a strong tree buffer instead of the leaf's flops, and the
    # macro's own buffer takes the leaf buffer's place in the latency.
    set feed $best
    foreach driver [$best getITerms] {
        if {[$driver isOutputSignal] && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
            set feed [[[$driver getInst] findITerm A] getNet]
        }
    }

    # Put the buffer just outside the macro's pin edge
    set box [$inst getBBox]
    set outward [expr {$pin_x < ([$box xMin] + [$box xMax]) / 2 ? -1 : 1}]
    set name [regsub -all {[^A-Za-z0-9_]+} "${inst_name}_$pin_name" _]
    set net [odb::dbNet_create $block ${name}_clock]
    set buffer [odb::dbInst_create $block $clock_buffer ${name}_clock_buffer]
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {$pin_x + $outward * round(3.0 * $dbu)}] $pin_y
    $buffer setPlacementStatus PLACED
    $iterm connect $net
    lappend macro_clock_buffers $buffer
    lappend macro_clock_nets [list $buffer [$net getName]]
    puts [format "cts_post: %s/%s on %s above %s through %s, %.1f um from the leaf's nearest flop" $inst_name \
        $pin_name [$feed getName] [$best getName] [$buffer getName] [expr {$best_distance / double($dbu)}]]
}

# Fix the macros' clock buffers in place
# The template channel has rows only beside the clk pins, and hold buffers legalized first would push the
# clock buffers far from them.
detailed_placement
foreach buffer $macro_clock_buffers {
    $buffer setPlacementStatus FIRM
}

# Read the constraints again behind the tree
# Port budgets count from the registers' mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_sdc -mode func $::env(XLAT_SDC_FILE)
set_propagated_clock [all_clocks]

# Free scan_en for the repair
# The functional constraints hold it at 0; left free, the shift paths between chain neighbours get hold repair too.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# Average the registers' clock arrival
proc mean_register_arrival {} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock_pins] {
        if {[get_property [$pin instance] is_macro]} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival]} {
            set sum [expr {$sum + $arrival}]
            incr count
        }
    }
    expr {$sum / $count}
}

# Read a macro's clock arrival
proc macro_arrival {net_name} {
    get_property [lindex [get_pins -of_objects [get_nets $net_name] -filter "direction == input"] 0] arrival_max_rise
}

# Find the net above a tree buffer
proc tree_parent {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
            return [[[$iterm getInst] findITerm A] getNet]
        }
    }
    return ""
}

# Lift the macros' clock buffers up the tree
# Hung one level above its leaf, a macro was clocked up to 100 ps after its registers, and each input then took
# several hold buffers. A buffer climbs through tree buffers while that brings its macro nearer its aim.
# Templates and FIFOs aim 50 ps early: their inputs need 50 ps of hold, their read data has 500 ps of slack,
# and their hold buffers found no room by the template channel, so they ended far off on slow wires.
set macro_lead {fakeram7_64x256 50.0 fakeregfile_64x64 50.0}
proc macro_aim {buffer mean lead} {
    set master ""
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
        if {![$iterm isOutputSignal]} {
            set master [[[$iterm getInst] getMaster] getName]
        }
    }
    expr {$mean - ([dict exists $lead $master] ? [dict get $lead $master] : 0.0)}
}
set settled {}
for {set round 0} {$round < 8} {incr round} {
    set mean [mean_register_arrival]
    set moved {}
    foreach entry $macro_clock_nets {
        lassign $entry buffer net_name
        set late [expr {[macro_arrival $net_name] - [macro_aim $buffer $mean $macro_lead]}]
        set feed [[$buffer findITerm A] getNet]
        set parent [tree_parent $feed]
        if {$late <= 0 || $parent eq "" || $net_name in $settled} {
            continue
        }
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $parent
        lappend moved [list $buffer $net_name $feed $late]
    }
    if {![llength $moved]} {
        break
    }
    estimate_parasitics -placement
    set mean [mean_register_arrival]
    set undone 0
    foreach entry $moved {
        lassign $entry buffer net_name feed late
        if {abs([macro_arrival $net_name] - [macro_aim $buffer $mean $macro_lead]) >= abs($late)} {
            [$buffer findITerm A] disconnect
            [$buffer findITerm A] connect $feed
            lappend settled $net_name
            incr undone
        }
    }
    if {$undone} {
        estimate_parasitics -placement
    }
}
set mean [mean_register_arrival]
foreach entry $macro_clock_nets {
    lassign $entry buffer net_name
    puts [format "cts_post: %s from %s, %+.1f ps from the registers' mean arrival of %.1f ps, aim %+.1f ps" \
        [$buffer getName] [[[$buffer findITerm A] getNet] getName] [expr {[macro_arrival $net_name] - $mean}] $mean \
        [expr {[macro_aim $buffer $mean $macro_lead] - $mean}]]
}
report_worst_slack -max
report_worst_slack -min

# Sharpen the clock gates' edges
# Every clock pin is held to 60 ps at every corner, and after routing a clock gate reads more than the
# placement's estimate. A clock gate on a clock port's net gets a buffer of its own, a tree buffer that gives a
# clock gate an edge slower than XLAT_CLOCK_PIN_SLEW goes one size up, and so does a clock gate whose own output
# is slower.
if {[info exists ::env(XLAT_CLOCK_PIN_SLEW)]} {
    set gate_slew $::env(XLAT_CLOCK_PIN_SLEW)
    foreach port_name {clk pclk} {
        set gate_pins {}
        foreach pin [get_pins -quiet -of_objects [get_nets -of_objects [get_ports $port_name]] -filter "direction == input"] {
            if {[string match ICG* [get_property [get_property $pin instance] ref_name]]} {
                lappend gate_pins $pin
            }
        }
        if {[llength $gate_pins]} {
            insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -load_pins $gate_pins -buffer_name ${port_name}_gate_buffer \
                -net_name ${port_name}_gate
            puts "cts_post: [llength $gate_pins] clock gates on the $port_name port's net behind a buffer of their own"
        }
    }
    estimate_parasitics -placement

    # Size up the tree buffers ahead of slow clock gates
    set buffer_sizes {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
    foreach pin [get_pins -quiet */CLK -filter "direction == input"] {
        set slew [get_property $pin slew_max]
        if {![string match ICG* [get_property [get_property $pin instance] ref_name]] || $slew <= $gate_slew} {
            continue
        }
        set driver [get_property [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] instance]
        set master [get_property $driver ref_name]
        set index [lsearch $buffer_sizes $master]
        if {$index >= 0 && $index < [llength $buffer_sizes] - 1} {
            replace_cell $driver [lindex $buffer_sizes [expr {$index + 1}]]
            puts [format "cts_post: %s from %s to %s for %s, edge %.1f ps before" [get_full_name $driver] $master \
                [lindex $buffer_sizes [expr {$index + 1}]] [get_full_name $pin] $slew]
        }
    }

    # Size up the clock gates with a slow output
    set gate_sizes {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L}
    foreach pin [get_pins -quiet */GCLK] {
        set inst [get_property $pin instance]
        set master [get_property $inst ref_name]
        set index [lsearch $gate_sizes $master]
        set slew [get_property $pin slew_max]
        if {$index < 0 || $index == [llength $gate_sizes] - 1 || $slew <= $gate_slew} {
            continue
        }
        replace_cell $inst [lindex $gate_sizes [expr {$index + 1}]]
        puts [format "cts_post: %s from %s to %s, its output edge %.1f ps before" [get_full_name $inst] $master \
            [lindex $gate_sizes [expr {$index + 1}]] $slew]
    }
    detailed_placement
    estimate_parasitics -placement
}

# Add the shift mode
# There the port resets reach their synchronizers as tester inputs, a hold check that the functional
# constraints leave out.
read_sdc -mode shift $::env(XLAT_SHIFT_SDC)
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
set_mode shift
set_propagated_clock [all_clocks]
set_mode func
estimate_parasitics -placement

# Repair setup and hold at both corners of both modes
repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
