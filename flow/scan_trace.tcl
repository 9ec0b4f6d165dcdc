# Scan tracing procedures

# Trace a clock net back to its port through buffers, inverters and clock gates
proc clock_root {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Name the register that drives a net through buffers and inverters
proc source_register {net} {
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(DFF|SDF)} $master]} {
            return $inst
        }
        if {![regexp {^(BUF|INV|HB)} $master]} {
            return ""
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# Pair each synchronizer's first stage with the stage that it feeds
# A first stage matches the pattern, and its output reaches the D pin of exactly one register, which
# matches the pattern too. Scan pins do not count, so the pairs hold before and after stitching.
proc synchronizer_pairs {flops pattern} {
    set pairs [dict create]
    foreach inst $flops {
        if {![string match $pattern [$inst getName]]} {
            continue
        }
        set loads {}
        set visit [list [[$inst findITerm QN] getNet]]
        while {[llength $visit]} {
            set visit [lassign $visit net]
            if {$net eq "NULL"} {
                continue
            }
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    continue
                }
                set load [$iterm getInst]
                set master [[$load getMaster] getName]
                if {[regexp {^(BUF|INV|HB)} $master]} {
                    lappend visit [[$load findITerm Y] getNet]
                } elseif {[regexp {^(DFF|SDF)} $master] && [[$iterm getMTerm] getName] eq "D"} {
                    lappend loads $load
                }
            }
        }
        if {[llength $loads] == 1 && [string match $pattern [[lindex $loads 0] getName]]} {
            dict set pairs $inst [lindex $loads 0]
        }
    }
    return $pairs
}

# Move each second stage right behind its first stage in a chain order
# No chain may then end on a first stage, and a first stage feeds only its own second stage.
proc keep_pairs_together {order pairs} {
    set seconds [dict values $pairs]
    set kept {}
    foreach inst $order {
        if {$inst in $seconds} {
            continue
        }
        lappend kept $inst
        if {[dict exists $pairs $inst]} {
            lappend kept [dict get $pairs $inst]
        }
    }
    if {[llength $kept] != [llength $order]} {
        error "scan_trace: a second stage is missing its first stage in the order"
    }
    return $kept
}

# Find the pin that drives a net
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Find the centre of an instance
proc centre_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Cut an ordered list into pieces of even length
proc cut_even {items count} {
    set pieces {}
    set total [llength $items]
    for {set piece 0} {$piece < $count} {incr piece} {
        set first [expr {$piece * $total / $count}]
        set last [expr {($piece + 1) * $total / $count - 1}]
        lappend pieces [lrange $items $first $last]
    }
    return $pieces
}

# Keep a chain from ending on a synchronizer's first stage
# A piece that would end on one hands it to the next piece, ahead of its second stage.
proc cut_between_pairs {pieces pairs} {
    for {set index 0} {$index < [llength $pieces] - 1} {incr index} {
        set piece [lindex $pieces $index]
        if {[dict exists $pairs [lindex $piece end]]} {
            lset pieces [expr {$index + 1}] [linsert [lindex $pieces [expr {$index + 1}]] 0 [lindex $piece end]]
            lset pieces $index [lrange $piece 0 end-1]
        }
    }
    return $pieces
}
