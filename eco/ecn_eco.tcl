# Functional patch of the monitor layout for ECN

source $::env(SCRIPTS_DIR)/util.tcl
source [file join [file dirname [info script]] ecn_fill.tcl]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
read_db $::env(XLAT_ECO_START)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Read the patch
set patch_cells {}
set patch_registers {}
set patch_points {}
proc ecn_cell {name master inputs} {
    lappend ::patch_cells [list $name $master $inputs]
}
proc ecn_register {name master clock} {
    lappend ::patch_registers [list $name $master $clock]
}
proc ecn_point {owner pin source} {
    lappend ::patch_points [list $owner $pin $source]
}
source $::env(XLAT_ECN_PATCH)
puts "ecn: [llength $patch_cells] cells, [llength $patch_registers] registers and [llength $patch_points] compare points to patch"

# Note every start cell and its place
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Take the fill out
set fillers [take_fillers]
puts "ecn: [llength $fillers] fillers taken out"

# Open the routing for changes
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Look up a layout object by name, and stop on a name that the layout lacks
# The layout keeps the brackets of a register's name escaped, as the patch's names are not.
proc layout_name {name} {
    string map {[ \\[ ] \\]} $name
}
proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "ecn: the layout has no instance $name"
    }
    return $inst
}
proc find_iterm {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "ecn: [$inst getName] ([[$inst getMaster] getName]) has no pin $pin"
    }
    return $iterm
}

# Give an output pin a net, making one where the layout left it open
proc output_net {inst pin} {
    set iterm [find_iterm $inst $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [regsub -all {[^A-Za-z0-9_]} "ecn_net_[$inst getName]_$pin" _]]
        $iterm connect $net
    }
    return $net
}

# Make the new flops as scan flops and the new cells, each with a net on its output
set new_cells {}
foreach entry $patch_registers {
    lassign $entry name master clock
    set twin [regsub {^DFFHQN} $master SDFH]
    set master_object [$db findMaster $twin]
    if {$master_object eq "NULL"} {
        error "ecn: no scan twin $twin for $name"
    }
    set flop [odb::dbInst_create $block $master_object [layout_name $name]]
    output_net $flop QN
    lappend new_cells $flop
}
foreach entry $patch_cells {
    lassign $entry name master inputs
    set master_object [$db findMaster $master]
    if {$master_object eq "NULL"} {
        error "ecn: no master $master for $name"
    }
    set inst [odb::dbInst_create $block $master_object $name]
    foreach mterm [$master_object getMTerms] {
        if {[$mterm getIoType] eq "OUTPUT" && [$mterm getSigType] eq "SIGNAL"} {
            output_net $inst [$mterm getName]
        }
    }
    lappend new_cells $inst
}

# Find the net that a reference of the patch names
# A constant gets a tie cell of its own beside the load.
set tie_count 0
proc reference_net {reference} {
    set block [ord::get_db_block]
    lassign $reference kind name pin
    switch -- $kind {
        pin - new - new_register {
            return [output_net [find_inst $name] $pin]
        }
        port {
            set bterm [$block findBTerm $name]
            if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
                error "ecn: the layout has no port net $name"
            }
            return [$bterm getNet]
        }
        const {
            set master [expr {$name eq "1" ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]
            set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master] "ecn_tie_[incr ::tie_count]"]
            set net [output_net $tie [expr {$name eq "1" ? "H" : "L"}]]
            lappend ::new_cells $tie
            return $net
        }
    }
    error "ecn: unknown reference $reference"
}

# Wire the inputs of the new cells
foreach entry $patch_cells {
    lassign $entry name master inputs
    set inst [find_inst $name]
    foreach {pin reference} $inputs {
        [find_iterm $inst $pin] connect [reference_net $reference]
    }
}

# Move each compare point onto its new cone, keeping the nets that it leaves
set left_nets {}
set changed_ends {}
foreach entry $patch_points {
    lassign $entry owner pin source
    set iterm [find_iterm [find_inst $owner] $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $iterm disconnect
        lappend left_nets [$old getName]
    }
    $iterm connect [reference_net $source]
    lappend changed_ends [list [[$iterm getInst] getName] $pin]
}
puts "ecn: [llength $patch_points] compare points moved"

# Sweep the gates that now drive nothing
# A gate goes when no output of it has a load; registers, macros, clock cells and ports stay. Nets are
# followed by name, since a swept net is destroyed.
proc loads_of {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}
set removed {}
set visit $left_nets
while {[llength $visit]} {
    set visit [lassign $visit net_name]
    set net [$block findNet $net_name]
    if {$net eq "NULL" || [$net isSpecial] || [loads_of $net]} {
        continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq ""} {
        odb::dbNet_destroy $net
        continue
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^(DFF|SDF|ICG|fake|TAP)} $master] || [$driver isDoNotTouch]} {
        continue
    }
    set live 0
    foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [loads_of [$iterm getNet]]} {
            set live 1
        }
    }
    if {$live} {
        continue
    }
    foreach iterm [$driver getITerms] {
        set other [$iterm getNet]
        if {$other eq "NULL" || [$other isSpecial]} {
            continue
        }
        if {[$iterm isInputSignal]} {
            lappend visit [$other getName]
            lappend left_nets [$other getName]
        } else {
            $iterm disconnect
            odb::dbNet_destroy $other
        }
    }
    lappend removed [list [$driver getName] $master]
    odb::dbInst_destroy $driver
}
puts "ecn: [llength $removed] dead cells removed"

# Place a cell at the weighted mean of the placed pins on its nets
# Each net counts once, and the nets that the cell drives count three times, so that a gate sits toward the
# registers that capture its result rather than toward the start of its path.
proc pin_centre {iterm} {
    set box [[$iterm getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc mean_place {inst} {
    set sum_x 0.0
    set sum_y 0.0
    set weight 0.0
    set seen [dict create]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK" || [llength [$net getITerms]] > 32
                || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        set factor [expr {[$iterm isOutputSignal] ? 30.0 : 1.0}]
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour ne $inst && [$neighbour isPlaced]} {
                lassign [pin_centre $other] x y
                set sum_x [expr {$sum_x + $factor * $x}]
                set sum_y [expr {$sum_y + $factor * $y}]
                set weight [expr {$weight + $factor}]
            }
        }
        foreach bterm [$net getBTerms] {
            lassign [lrange [$bterm getFirstPinLocation] 1 2] x y
            set sum_x [expr {$sum_x + $factor * $x}]
            set sum_y [expr {$sum_y + $factor * $y}]
            set weight [expr {$weight + $factor}]
        }
    }
    if {$weight == 0} {
        return {}
    }
    list [expr {int($sum_x / $weight)}] [expr {int($sum_y / $weight)}]
}

# Seed the new cells from their placed neighbours, those beside placed cells first
set pending $new_cells
for {set round 0} {$round < 8 && [llength $pending]} {incr round} {
    set left {}
    foreach inst $pending {
        set place [mean_place $inst]
        if {[llength $place]} {
            $inst setLocation {*}$place
            $inst setPlacementStatus PLACED
        } else {
            lappend left $inst
        }
    }
    set pending $left
}
if {[llength $pending]} {
    error "ecn: [llength $pending] new cells have no placed neighbour"
}

# Read the scan chains
# A chain's flops are listed from scan_in on, named as the layout names them.
proc read_chains {path} {
    set chains {}
    set handle [open $path]
    foreach line [split [read $handle] \n] {
        if {[regexp {^chain (\d+) clock (\S+)} $line -> index clock]} {
            lappend chains [list $index $clock {}]
        } elseif {[regexp {^  (\S+)$} $line -> name]} {
            set last [lindex $chains end]
            lset chains end 2 [concat [lindex $last 2] [list $name]]
        }
    }
    close $handle
    return $chains
}
set chains [read_chains $::env(XLAT_ECN_CHAINS_IN)]
set chain_of [dict create]
foreach chain $chains {
    lassign $chain index clock flops
    foreach flop $flops {
        dict set chain_of $flop $index
    }
}
puts "ecn: [llength $chains] scan chains read, [dict size $chain_of] flops"

# Collect the leaf nets under a clock driver, through the tree's buffers and inverters
proc clock_leaves {net} {
    set leaves {}
    set visit [list $net]
    while {[llength $visit]} {
        set visit [lassign $visit current]
        set sinks 0
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(DFF|SDF)} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                incr sinks
            } elseif {[regexp {^(BUF|CKINV|INV)} $master]} {
                lappend visit [[$inst findITerm Y] getNet]
            }
        }
        if {$sinks} {
            lappend leaves $current
        }
    }
    return $leaves
}

# Hang each new flop on the nearest leaf of its clock, beside a flop of chains 0 to 6 on that leaf
# The flop takes that neighbour's place as seed and enters its chain just ahead of it.
set chain_inserts {}
foreach entry $patch_registers {
    lassign $entry name master clock
    set flop [find_inst $name]
    lassign [$flop getLocation] flop_x flop_y
    lassign $clock kind driver pin
    if {$kind eq "port"} {
        set root [[$block findBTerm $driver] getNet]
    } else {
        set root [output_net [find_inst $driver] $pin]
    }
    set best ""
    set best_distance ""
    foreach leaf [clock_leaves $root] {
        foreach iterm [$leaf getITerms] {
            set sink [$iterm getInst]
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && $sink ne $flop \
                    && [dict exists $chain_of [$sink getName]] && [dict get $chain_of [$sink getName]] < 7} {
                lassign [$sink getLocation] x y
                set distance [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
                if {$best eq "" || $distance < $best_distance} {
                    set best $sink
                    set best_distance $distance
                    set best_leaf $leaf
                }
            }
        }
    }
    if {$best eq ""} {
        error "ecn: no flop of chains 0 to 6 on the clock of $name ($driver)"
    }
    [find_iterm $flop CLK] connect $best_leaf
    [find_iterm $flop SE] connect [[find_iterm $best SE] getNet]
    set scan_in [find_iterm $best SI]
    set scan_net [$scan_in getNet]
    $scan_in disconnect
    [find_iterm $flop SI] connect $scan_net
    $scan_in connect [output_net $flop QN]
    lappend changed_ends [list [$flop getName] SI] [list [$best getName] SI]
    $flop setLocation {*}[$best getLocation]
    dict lappend chain_inserts [$best getName] [$flop getName]
    puts [format "ecn: %s on leaf %s of %s, ahead of %s in chain %d, %.1f um from its seed" $name \
        [$best_leaf getName] $driver [$best getName] [dict get $chain_of [$best getName]] \
        [expr {$best_distance / double($dbu)}]]
}

# Pull each new gate to the mean of its nets' pins, the new ones included, until the places settle
# One pass from the placed cells alone leaves a chain of new gates strung out between its ends, and its
# long wires cost hundreds of picoseconds. The flops stay beside their neighbours on the clock leaf.
set gates [lmap inst $new_cells { expr {[regexp {^SDF} [[$inst getMaster] getName]] ? [continue] : $inst} }]
for {set round 0} {$round < 40} {incr round} {
    set moved 0
    foreach inst $gates {
        lassign [$inst getLocation] old_x old_y
        set place [mean_place $inst]
        $inst setLocation {*}$place
        incr moved [expr {abs([lindex $place 0] - $old_x) + abs([lindex $place 1] - $old_y)}]
    }
    if {$moved < [llength $gates] * $dbu / 10} {
        break
    }
}
puts [format "ecn: gate places settled after %d rounds" $round]

# Shield the start nets from the new loads far from their drivers
# A new gate sits toward the registers that capture its result, so its inputs can reach back a long way over a
# start net and slow the released paths on it. Where the new loads lie more than the limit from the driver, a
# buffer beside the driver takes them over, and the start net sees one buffer input.
set isolation_limit [expr {20 * $dbu}]
set isolation_master [$db findMaster BUFx2_ASAP7_75t_L]
set isolated 0
set new_names [dict create]
foreach inst $new_cells {
    dict set new_names [$inst getName] 1
}
set start_nets [dict create]
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isInputSignal] && ![$net isSpecial] && [$net getSigType] ne "CLOCK"} {
            dict set start_nets [$net getName] $net
        }
    }
}
dict for {name net} $start_nets {
    set driver ""
    set new_loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[dict exists $new_names [[$iterm getInst] getName]] && [[$iterm getMTerm] getName] ni {SI SE CLK}} {
            lappend new_loads $iterm
        }
    }
    if {$driver eq "" || [dict exists $new_names [[$driver getInst] getName]] || ![llength $new_loads]} {
        continue
    }
    lassign [pin_centre $driver] driver_x driver_y
    set far 0
    foreach load $new_loads {
        lassign [[$load getInst] getLocation] x y
        if {abs($x - $driver_x) + abs($y - $driver_y) > $isolation_limit} {
            set far 1
        }
    }
    if {!$far} {
        continue
    }
    set buffer [odb::dbInst_create $block $isolation_master "ecn_isolation_[incr isolated]"]
    set branch [odb::dbNet_create $block "ecn_net_isolation_$isolated"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $branch
    foreach load $new_loads {
        $load disconnect
        $load connect $branch
    }
    $buffer setLocation $driver_x $driver_y
    $buffer setPlacementStatus PLACED
    lappend new_cells $buffer
}
puts "ecn: $isolated start nets shielded from new loads by a buffer"

# Legalize the new cells alone, every start cell locked
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_cells $inst] < 0} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Stop on a new cell in the keep-out or a macro's halo
set forbidden {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        set box [$blockage getBBox]
        lappend forbidden [list hard blockage [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set halo [$inst getHalo]
        set margin [expr {$halo eq "NULL" ? 0 : [$halo xMin]}]
        lappend forbidden [list halo of [$inst getName] [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
}
foreach inst $new_cells {
    set box [$inst getBBox]
    foreach area $forbidden {
        lassign [lrange $area end-3 end] x1 y1 x2 y2
        if {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]} {
            error "ecn: [$inst getName] lies in the [lrange $area 0 end-4]"
        }
    }
}
puts "ecn: [llength $new_cells] new cells placed, none in the keep-out or a halo"

# Write the chains with the new flops in them
set handle [open $::env(XLAT_ECN_CHAINS_OUT) w]
puts $handle "# Scan chains of xlat with ECN, written by eco/ecn_eco.tcl from the monitor layout's chains"
puts $handle "# Each chain runs from scan_in\[N\] to scan_out\[N\]; its flops follow, one a line, from scan_in on."
foreach chain $chains {
    lassign $chain index clock flops
    set order {}
    foreach flop $flops {
        if {[dict exists $chain_inserts $flop]} {
            lappend order {*}[dict get $chain_inserts $flop]
        }
        lappend order $flop
    }
    puts $handle "chain $index clock $clock length [llength $order]"
    foreach flop $order {
        puts $handle "  $flop"
    }
    puts "ecn: chain $index on $clock, [llength $order] flops ([expr {[llength $order] - [llength $flops]}] new)"
}
close $handle

# Take the wires off every net that the patch touched
set touched [dict create]
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] 1
        }
    }
}
foreach name $left_nets {
    if {[$block findNet $name] ne "NULL"} {
        dict set touched $name 1
    }
}
dict for {name flag} $touched {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "ecn: [dict size $touched] nets to route"

# Route the touched nets
global_route -end_incremental
detailed_route -output_drc $reports/6_ecn_drc.rpt -verbose 1

# Put back the fill around the new cells
set dropped [put_back_fillers $fillers $new_cells]
global_connect
check_placement

# List what was added and removed
set handle [open $reports/ecn_cells.txt w]
foreach inst $new_cells {
    puts $handle "added [$inst getName] [[$inst getMaster] getName]"
}
foreach entry $removed {
    puts $handle "removed [join $entry]"
}
foreach name $dropped {
    puts $handle "filler [join $name]"
}
close $handle

# List the changed ends and the nets that the patch touched, for the repair
set handle [open $results/6_2_ecn_ends.txt w]
foreach end $changed_ends {
    puts $handle $end
}
close $handle
set handle [open $results/6_2_ecn_added.txt w]
foreach inst $new_cells {
    puts $handle [list [$inst getName]]
}
close $handle
set handle [open $results/6_2_ecn_nets.txt w]
foreach name [dict keys $touched] {
    if {[$block findNet $name] ne "NULL"} {
        puts $handle [list $name]
    }
}
close $handle

# Write the patched layout
# The database keeps the keep-out's routing obstructions for the next stage; the DEF, as sign-off reads it,
# goes without them, as the released flow writes it.
write_db $results/6_2_ecn_route.odb
write_verilog -remove_cells [find_physical_only_masters] $results/6_2_ecn_route.v
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $results/6_2_ecn_route.def
puts "ecn: 6_2_ecn_route.odb, .def and .v written"
