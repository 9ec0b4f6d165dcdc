# Timing repair on the routed layout

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]
set results $::env(RESULTS_DIR)

# Time both modes at both corners, as sign-off does
set ::clock_tree_built 1
read_sdc -mode func $::env(XLAT_SDC_FILE)
set_propagated_clock [all_clocks]
read_sdc -mode shift $::env(XLAT_SHIFT_SDC)
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
set_mode shift
set_propagated_clock [all_clocks]
set_mode func

# Read the sign-off command's parasitics of this layout
# The router's own extraction read hold at the macros' inputs about 3 ps better than sign-off (r07, r08), so the
# repair works from sign-off's. Its corners are named SS and FF, the flow's slow and fast.
set source $::env(XLAT_ECO_PARASITICS)
foreach file {SS.spef FF.spef} {
    if {![file exists $source/$file] || [file mtime $source/$file] < [file mtime $results/6_final.def]} {
        error "eco: $source/$file is missing or older than the layout"
    }
}
foreach {scene file} {slow SS fast FF shift_slow SS shift_fast FF} {
    read_spef -corner $scene $source/$file.spef
}
puts "eco: parasitics of sign-off from $source"

# Count what fails, hold by the repair's own margin
# With sign-off's parasitics this timer reads hold as sign-off does, and the margin covers the new cells' wires,
# which are estimated until they are routed. The 1.2 GHz grade sets its own margin (XLAT_ECO_HOLD_MARGIN).
set ::hold_margin [expr {[info exists ::env(XLAT_ECO_HOLD_MARGIN)] ? $::env(XLAT_ECO_HOLD_MARGIN) : 6.0}]
proc failures {} {
    set setup [sta::worst_slack_cmd max]
    set hold [sta::worst_slack_cmd min]
    set slew [sta::max_slew_violation_count]
    set capacitance [sta::max_capacitance_violation_count]
    set fanout [sta::max_fanout_violation_count]
    puts [format "eco: setup %.1f ps, hold %.1f ps, slew %d, capacitance %d, fanout %d" \
        [expr {$setup * 1e12}] [expr {$hold * 1e12}] $slew $capacitance $fanout]
    expr {($setup < 0) + ($hold * 1e12 < $::hold_margin) + $slew + $capacitance + $fanout}
}
foreach scene {slow fast shift_slow shift_fast} {
    report_checks -path_delay min_max -scenes $scene -format end -group_path_count 1
}

# Find the crossings' slow edges
# The 1 ns bound of the crossings is the shift mode's worst setup, and their capture registers are scan flops,
# whose setup time grows with the edge at D (54 ps behind a 109 ps edge, r09). Each driver of an edge slower
# than the limit at a capture register is sized up below.
set crossing_slew 50.0
set slow_edges [dict create]
foreach {from to} {pclk clk clk pclk} {
    foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
            -group_path_count 1000 -endpoint_path_count 1] {
        set end [get_property $path endpoint]
        if {[get_property $end slew_max] > $crossing_slew} {
            set driver [get_pins -of_objects [get_nets -of_objects $end] -filter "direction == output"]
            dict set slow_edges [get_full_name $end] [list $end [get_property $driver instance]]
        }
    }
}
puts "eco: [dict size $slow_edges] crossing ends with an edge slower than $crossing_slew ps"

# Leave the layout as it is when nothing fails
set done [open $results/6_eco.txt w]
if {![failures] && ![dict size $slow_edges]} {
    puts $done kept
    close $done
    puts "eco: nothing fails, the layout is kept"
    exit
}

# Note each cell's master and place before the repair
proc cell_state {inst} {
    list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [cell_state $inst]
}

# Open the routing for changes
source $::env(FASTROUTE_TCL)
remove_fillers
global_route -start_incremental

# Size up the crossings' slow drivers
# Each takes the smallest equivalent data cell of its own threshold voltage that brings the edge under the
# limit, or the strongest where none does. The flow's barred cells stay out.
sta::make_equiv_cells [get_libs *]
proc allowed {name} {
    foreach pattern [concat $::env(DONT_USE_CELLS) CK*] {
        if {[string match $pattern $name]} {
            return 0
        }
    }
    return 1
}
dict for {name entry} $slow_edges {
    lassign $entry end driver
    set master [get_property $driver ref_name]
    set flavour [regsub {^.*_} $master {}]
    set current [lindex [get_lib_cells */$master] 0]
    set sizes {}
    foreach cell [sta::find_equiv_cells $current] {
        set area [get_property $cell area]
        if {[string match *_$flavour [get_name $cell]] && [allowed [get_name $cell]] \
                && $area > [get_property $current area]} {
            lappend sizes [list $area [get_name $cell]]
        }
    }
    set before_slew [get_property $end slew_max]
    foreach size [lsort -real -index 0 $sizes] {
        replace_cell $driver [lindex $size 1]
        if {[get_property $end slew_max] <= $crossing_slew} {
            break
        }
    }
    puts [format "eco: %s from %s to %s, edge at %s from %.1f to %.1f ps" [get_full_name $driver] $master \
        [get_property $driver ref_name] $name $before_slew [get_property $end slew_max]]
}

# Repair slew, setup and hold
# Only ends under the margin are padded; the flow's margin of 8 ps would pad hundreds of ends that sign-off
# passes.
repair_design
repair_timing -setup -setup_margin 0 -skip_cell_moves
repair_timing -hold -hold_margin $::hold_margin -hold_missed_only -skip_cell_moves

# Legalize the new and resized cells alone
set changed {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [cell_state $inst]} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
puts "eco: [llength $changed] cells new, resized or moved"

# Take the wires off every net of a changed cell
set nets [dict create]
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set nets [$net getName] $net
        }
    }
}
dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [dict size $nets] nets to route again"

# Route the changes
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Time the result
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/6_eco.spef
read_spef $results/6_eco.spef
foreach scene {slow fast shift_slow shift_fast} {
    report_checks -path_delay min_max -scenes $scene -format end -group_path_count 1
}
failures

# Rewrite the final database, DEF and netlist as the final report does
write_db $results/6_final.odb
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $results/6_final.def
write_verilog -remove_cells [find_physical_only_masters] $results/6_final.v
file copy -force $results/6_eco.spef $results/6_final.spef
puts $done changed
close $done
puts "eco: 6_final.odb, .def, .v and .spef rewritten"
