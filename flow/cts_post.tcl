# Clock tree completion, timing and hold repair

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
    puts [format "cts_post: %s/%s on %s above %s through %s, %.1f um from the leaf's nearest flop" $inst_name \
        $pin_name [$feed getName] [$best getName] [$buffer getName] [expr {$best_distance / double($dbu)}]]
}

# Read the constraints again behind the tree
# Port budgets count from the registers' mean clock arrival, which exists only now.
set ::clock_tree_built 1
uplevel #0 [list source $::env(XLAT_SDC_FILE)]
set_propagated_clock [all_clocks]

# Free scan_en for the repair
# The functional constraints hold it at 0; left free, the shift paths between chain neighbours get hold repair too.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Repair setup and hold at both corners
repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
