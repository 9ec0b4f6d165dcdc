# Scan chain stitching and scan_en tree

source [file join [file dirname [info script]] scan_trace.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]

# Add a buffer at a place, from one net to another
proc add_buffer {master name input output x y} {
    set buffer [odb::dbInst_create [ord::get_db_block] $master $name]
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    return $buffer
}

# Find the place of a port, pulled 2 um into the core
proc port_place {bterm} {
    set core [[ord::get_db_block] getCoreArea]
    set inset [expr {2 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
    lassign [lrange [$bterm getFirstPinLocation] 1 2] x y
    list [expr {min(max($x, [$core xMin] + $inset), [$core xMax] - $inset)}] \
        [expr {min(max($y, [$core yMin] + $inset), [$core yMax] - $inset)}]
}

# Sort the scan flops by clock
set domains [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set clock [clock_root [[$inst findITerm CLK] getNet]]
    if {$clock eq ""} {
        error "scan_stitch: no clock port found for [$inst getName]"
    }
    dict lappend domains $clock $inst
}
dict for {clock flops} $domains {
    puts "scan_stitch: [llength $flops] scan flops on $clock"
}
foreach clock [dict keys $domains] {
    if {$clock ni {clk pclk}} {
        error "scan_stitch: scan flops on an unexpected clock $clock"
    }
}

# Order flops along a serpentine over bands of the die
# Cutting that one path into pieces keeps each chain in one region and its wires short.
proc serpentine {flops band} {
    set keyed {}
    foreach inst $flops {
        lassign [centre_of $inst] x y
        set row [expr {int($y / $band)}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

# Seven chains on clk, one on pclk, each synchronizer's stages side by side
set band [expr {10 * $dbu}]
set pairs [synchronizer_pairs [concat [dict get $domains clk] [dict get $domains pclk]] $::env(XLAT_SYNC_PATTERN)]
puts "scan_stitch: [dict size $pairs] synchronizers chained first stage, then second stage"
set clk_order [keep_pairs_together [serpentine [dict get $domains clk] $band] $pairs]
set pclk_order [keep_pairs_together [serpentine [dict get $domains pclk] $band] $pairs]
set chains [concat [cut_between_pairs [cut_even $clk_order 7] $pairs] [list $pclk_order]]

# Stitch each chain from scan_in to scan_out
set report [open $::env(XLAT_SCAN_CHAINS) w]
puts $report "# Scan chains of xlat, written by flow/scan_stitch.tcl after the first global placement"
puts $report "# Each chain runs from scan_in\[N\] to scan_out\[N\]; its flops follow, one a line, from scan_in on."
set index 0
foreach chain $chains {
    set clock [expr {$index < 7 ? "clk" : "pclk"}]
    set port_in [$block findBTerm "scan_in\[$index\]"]
    set port_out [$block findBTerm "scan_out\[$index\]"]
    if {$port_in eq "NULL" || $port_out eq "NULL"} {
        error "scan_stitch: scan_in\[$index\] or scan_out\[$index\] is missing"
    }

    # Buffer the input port onto the first flop
    set in_net [$port_in getNet]
    if {$in_net eq "NULL"} {
        set in_net [odb::dbNet_create $block "scan_in\[$index\]"]
        $port_in connect $in_net
    }
    set head_net [odb::dbNet_create $block scan_chain_${index}_head]
    add_buffer $buffer_master scan_in_buffer_$index $in_net $head_net {*}[port_place $port_in]
    [[lindex $chain 0] findITerm SI] connect $head_net

    # Link each QN to the next SI
    # SDFH has only QN, so every stage inverts the shifted data; the chain test has to allow for it.
    set previous [lindex $chain 0]
    foreach flop [lrange $chain 1 end] {
        set qn [$previous findITerm QN]
        set qn_net [$qn getNet]
        if {$qn_net eq "NULL"} {
            set qn_net [odb::dbNet_create $block [$previous getName]_scan]
            $qn connect $qn_net
        }
        [$flop findITerm SI] connect $qn_net
        set previous $flop
    }

    # Take the tie off scan_out and drive it from the last flop
    set out_net [$port_out getNet]
    if {$out_net eq "NULL"} {
        set out_net [odb::dbNet_create $block "scan_out\[$index\]"]
        $port_out connect $out_net
    }
    set driver [driver_of $out_net]
    if {$driver ne ""} {
        set tie [$driver getInst]
        $driver disconnect
        if {[string match TIE* [[$tie getMaster] getName]]} {
            set used 0
            foreach iterm [$tie getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    incr used
                }
            }
            if {!$used} {
                odb::dbInst_destroy $tie
            }
        }
    }
    set tail [$previous findITerm QN]
    set tail_net [$tail getNet]
    if {$tail_net eq "NULL"} {
        set tail_net [odb::dbNet_create $block [$previous getName]_scan]
        $tail connect $tail_net
    }
    add_buffer $buffer_master scan_out_buffer_$index $tail_net $out_net {*}[port_place $port_out]

    puts "scan_stitch: chain $index on $clock, [llength $chain] flops"
    puts $report "chain $index clock $clock length [llength $chain]"
    foreach flop $chain {
        puts $report "  [$flop getName]"
    }
    incr index
}
close $report

# Take out the buffers and inverter pairs that placement put on scan_en
# Every SE pin is traced up to the port; the cells on the way go, and their loads return to the port's net.
set scan_en_net [[$block findBTerm scan_en] getNet]
set old_cells [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match SDFH* $master] && ![string match ICG* $master]} {
        continue
    }
    set net [[$inst findITerm SE] getNet]
    while {$net ne $scan_en_net} {
        set driver [expr {$net eq "NULL" ? "" : [driver_of $net]}]
        if {$driver eq "" || ![regexp {^(BUF|HB|INV|CKINV)} [[[$driver getInst] getMaster] getName]]} {
            set what [expr {$driver eq "" ? "nothing" : [[[$driver getInst] getMaster] getName]}]
            error "scan_stitch: [$inst getName]/SE does not reach scan_en through buffers, net [$net getName] driven by $what"
        }
        dict set old_cells [$driver getInst] 1
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

# Note the polarity of each old net from the port down
set parity [dict create [$scan_en_net getName] 0]
set visit [list $scan_en_net]
while {[llength $visit]} {
    set visit [lassign $visit net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || ![dict exists $old_cells $inst]} {
            continue
        }
        set out_net [[$inst findITerm Y] getNet]
        dict set parity [$out_net getName] [expr {[dict get $parity [$net getName]] ^ [string match *INV* [[$inst getMaster] getName]]}]
        lappend visit $out_net
    }
}

# Move the loads up and remove the old cells
set inverted_loads {}
foreach inst [dict keys $old_cells] {
    set out_net [[$inst findITerm Y] getNet]
    set odd [dict get $parity [$out_net getName]]
    odb::dbInst_destroy $inst
    foreach load [$out_net getITerms] {
        if {[dict exists $old_cells [$load getInst]]} {
            continue
        }
        $load disconnect
        if {$odd} {
            lappend inverted_loads $load
        } else {
            $load connect $scan_en_net
        }
    }
}
foreach name [dict keys $parity] {
    if {$name ne [$scan_en_net getName]} {
        odb::dbNet_destroy [$block findNet $name]
    }
}
if {[llength $inverted_loads]} {
    set inverted_net [odb::dbNet_create $block scan_en_inverted]
    foreach load $inverted_loads {
        $load connect $inverted_net
    }
    lassign [centre_of [[lindex $inverted_loads 0] getInst]] x y
    set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_L] scan_en_inverter]
    [$inverter findITerm A] connect $scan_en_net
    [$inverter findITerm Y] connect $inverted_net
    $inverter setLocation $x $y
    $inverter setPlacementStatus PLACED
}
puts "scan_stitch: [dict size $old_cells] buffers and inverters taken off scan_en, [llength $inverted_loads] inverted loads kept"

# Build the scan_en tree by place
# Sinks are grouped in tiles, each group behind a buffer at its centre, level by level up to one port buffer.
set scan_en_loads {}
foreach iterm [$scan_en_net getITerms] {
    if {![$iterm isOutputSignal]} {
        lappend scan_en_loads $iterm
    }
}
set tree_master [$db findMaster BUFx4_ASAP7_75t_L]
set fanout 24
set level 0
set loads $scan_en_loads
set tile [expr {25 * $dbu}]
while {[llength $loads] > 1} {
    set groups [dict create]
    foreach load $loads {
        lassign [centre_of [$load getInst]] x y
        dict lappend groups "[expr {$x / $tile}],[expr {$y / $tile}]" $load
    }
    set next {}
    set count 0
    dict for {key group} $groups {
        foreach piece [cut_even $group [expr {([llength $group] + $fanout - 1) / $fanout}]] {
            set sum_x 0
            set sum_y 0
            foreach load $piece {
                lassign [centre_of [$load getInst]] x y
                incr sum_x $x
                incr sum_y $y
            }
            set net [odb::dbNet_create $block scan_en_tree_${level}_$count]
            foreach load $piece {
                $load disconnect
                $load connect $net
            }
            set buffer [add_buffer $tree_master scan_en_buffer_${level}_$count $scan_en_net $net \
                [expr {$sum_x / [llength $piece]}] [expr {$sum_y / [llength $piece]}]]
            lappend next [$buffer findITerm A]
            incr count
        }
    }
    puts "scan_stitch: scan_en level $level, $count buffers for [llength $loads] loads"
    set loads $next
    set tile [expr {$tile * 3}]
    incr level
}
puts "scan_stitch: scan_en tree of $level levels, [llength $scan_en_loads] loads"

# Connect the supply pins of the new cells
global_connect
