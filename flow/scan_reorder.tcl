# Scan chain order along the clock tree

source [file join [file dirname [info script]] scan_trace.tcl]

set block [ord::get_db_block]

# Order the leaf nets of a clock by a walk down its tree
# Children of a net are taken nearest first from the last leaf, so neighbours in the order share a
# parent wherever they can.
proc tree_leaves {root} {
    set leaves {}
    set last {0 0}
    set stack [list $root]
    while {[llength $stack]} {
        set net [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        set children {}
        set registers 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[regexp {^(BUF|CKINV|INV|HB)} $master] && $pin eq "A"} {
                lappend children [list [$inst findITerm Y] [centre_of $inst]]
            } elseif {[string match ICG* $master] && $pin eq "CLK"} {
                lappend children [list [$inst findITerm GCLK] [centre_of $inst]]
            } elseif {[string match SDFH* $master] && $pin eq "CLK"} {
                incr registers
            }
        }
        if {$registers} {
            lappend leaves $net
        }

        # Push the children so that the nearest comes off the stack first
        set ordered {}
        set from $last
        while {[llength $children]} {
            set best 0
            set best_distance ""
            for {set index 0} {$index < [llength $children]} {incr index} {
                lassign [lindex $children $index 1] x y
                set distance [expr {abs($x - [lindex $from 0]) + abs($y - [lindex $from 1])}]
                if {$best_distance eq "" || $distance < $best_distance} {
                    set best $index
                    set best_distance $distance
                }
            }
            lappend ordered [lindex $children $best 0]
            set from [lindex $children $best 1]
            set children [lreplace $children $best $best]
        }
        foreach output [lreverse $ordered] {
            if {[$output getNet] ne "NULL"} {
                lappend stack [$output getNet]
            }
        }
        if {[llength $ordered]} {
            set last [centre_of [[lindex $ordered 0] getInst]]
        }
    }
    return $leaves
}

# Order flops by nearest neighbour from a start point
proc nearest_first {flops from} {
    set keyed [lmap inst $flops { list $inst {*}[centre_of $inst] }]
    set ordered {}
    while {[llength $keyed]} {
        set best 0
        set best_distance ""
        for {set index 0} {$index < [llength $keyed]} {incr index} {
            lassign [lindex $keyed $index] inst x y
            set distance [expr {abs($x - [lindex $from 0]) + abs($y - [lindex $from 1])}]
            if {$best_distance eq "" || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
        }
        lassign [lindex $keyed $best] inst x y
        lappend ordered $inst
        set from [list $x $y]
        set keyed [lreplace $keyed $best $best]
    }
    return $ordered
}

# Find the scan inputs that a net reaches through buffers
# Placement repair can buffer a long link, so a link may pass through buffers on its way.
proc scan_loads {net} {
    set found {}
    set visit [list $net]
    while {[llength $visit]} {
        set visit [lassign $visit current]
        if {$current eq "NULL"} {
            continue
        }
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI" || [string match scan_out_buffer_* [$inst getName]]} {
                lappend found $inst
            } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                lappend visit [[$inst findITerm Y] getNet]
            }
        }
    }
    return $found
}

# Read the chains that stitching left, from each scan_in buffer on
set chains {}
for {set index 0} {$index < 8} {incr index} {
    set head_buffer [$block findInst scan_in_buffer_$index]
    set tail_buffer [$block findInst scan_out_buffer_$index]
    if {$head_buffer eq "NULL" || $tail_buffer eq "NULL"} {
        error "scan_reorder: chain $index has no scan_in or scan_out buffer"
    }
    set chain {}
    set next [scan_loads [[$head_buffer findITerm Y] getNet]]
    while {[llength $next] == 1 && $next ne $tail_buffer} {
        lappend chain $next
        set next [scan_loads [[$next findITerm QN] getNet]]
    }
    if {$next ne $tail_buffer} {
        error "scan_reorder: chain $index stops after [llength $chain] flops at '[lmap inst $next { $inst getName }]'"
    }
    lappend chains $chain
}
set old_chains $chains

# Group each domain's flops by the leaf net that clocks them
set pairs [synchronizer_pairs [concat {*}$chains] $::env(XLAT_SYNC_PATTERN)]
set orders [dict create]
foreach clock {clk pclk} {
    if {$clock eq "clk"} {
        set members [concat {*}[lrange $chains 0 6]]
    } else {
        set members [lindex $chains 7]
    }
    set by_leaf [dict create]
    foreach inst $members {
        dict lappend by_leaf [[$inst findITerm CLK] getNet] $inst
    }
    set order {}
    set from {0 0}
    set leaf_count 0
    foreach leaf [tree_leaves [[$block findBTerm $clock] getNet]] {
        if {![dict exists $by_leaf $leaf]} {
            continue
        }
        set group [nearest_first [dict get $by_leaf $leaf] $from]
        dict unset by_leaf $leaf
        lappend order {*}$group
        set from [centre_of [lindex $group end]]
        incr leaf_count
    }
    if {[dict size $by_leaf]} {
        error "scan_reorder: [dict size $by_leaf] leaf nets of $clock not found below its port"
    }
    dict set orders $clock [keep_pairs_together $order $pairs]
    puts "scan_reorder: [llength $order] flops on $clock under $leaf_count leaf nets"
}
set chains [concat [cut_between_pairs [cut_even [dict get $orders clk] 7] $pairs] [list [dict get $orders pclk]]]

# Count the neighbours that share a leaf, before and after
proc shared_leaf_links {chains} {
    set shared 0
    set links 0
    foreach chain $chains {
        foreach previous [lrange $chain 0 end-1] next [lrange $chain 1 end] {
            incr links
            if {[[$previous findITerm CLK] getNet] eq [[$next findITerm CLK] getNet]} {
                incr shared
            }
        }
    }
    list $shared $links
}
lassign [shared_leaf_links $old_chains] shared links
puts "scan_reorder: before, $shared of $links chain links within one leaf net"
lassign [shared_leaf_links $chains] shared links
puts "scan_reorder: after, $shared of $links chain links within one leaf net"

# Take every scan input off its net
foreach chain $old_chains {
    foreach inst $chain {
        [$inst findITerm SI] disconnect
    }
}
for {set index 0} {$index < 8} {incr index} {
    [[$block findInst scan_out_buffer_$index] findITerm A] disconnect
}

# Link the chains in their new order
proc scan_net_of {inst} {
    set qn [$inst findITerm QN]
    set net [$qn getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan]
        $qn connect $net
    }
    return $net
}
set index 0
foreach chain $chains {
    set net [[[$block findInst scan_in_buffer_$index] findITerm Y] getNet]
    foreach inst $chain {
        [$inst findITerm SI] connect $net
        set net [scan_net_of $inst]
    }
    [[$block findInst scan_out_buffer_$index] findITerm A] connect $net
    incr index
}

# Remove the buffers and nets that lost their last load
# Placement repair buffered some of the old links, and those buffers now drive nothing.
set removed_buffers 0
set removed_nets 0
set changed 1
while {$changed} {
    set changed 0
    foreach net [$block getNets] {
        if {[$net getBTermCount] || [$net isSpecial]} {
            continue
        }
        set loads 0
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads} {
            continue
        }
        if {$driver ne "" && [regexp {^(BUF|HB)} [[$driver getMaster] getName]] && ![string match scan_* [$driver getName]]} {
            odb::dbInst_destroy $driver
            incr removed_buffers
            set changed 1
        } elseif {$driver ne "" && ![string match *_scan [$net getName]]} {
            continue
        }
        odb::dbNet_destroy $net
        incr removed_nets
    }
}
puts "scan_reorder: $removed_buffers unloaded buffers and $removed_nets unloaded nets removed"

# Write the new chain list
set report [open $::env(XLAT_SCAN_CHAINS_CTS) w]
puts $report "# Scan chains of xlat, written by flow/scan_reorder.tcl after the clock tree"
puts $report "# Each chain runs from scan_in\[N\] to scan_out\[N\]; its flops follow, one a line, from scan_in on."
set index 0
foreach chain $chains {
    set clock [expr {$index < 7 ? "clk" : "pclk"}]
    puts $report "chain $index clock $clock length [llength $chain]"
    foreach inst $chain {
        puts $report "  [$inst getName]"
    }
    puts "scan_reorder: chain $index on $clock, [llength $chain] flops"
    incr index
}
close $report
