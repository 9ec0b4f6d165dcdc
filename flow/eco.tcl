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

# Read sign-off's parasitics where they are newer than the layout, else extract
# Sign-off names its corners SS and FF, the flow slow and fast.
set layout_time [file mtime $results/6_final.def]
set source ""
foreach folder $::env(XLAT_SIGNOFF_PARASITICS) {
    set fresh 1
    foreach file [list $folder/SS.spef $folder/FF.spef] {
        if {![file exists $file] || [file mtime $file] < $layout_time} {
            set fresh 0
        }
    }
    if {$fresh} {
        set source $folder
        break
    }
}
if {$source ne ""} {
    foreach {scene file} {slow SS fast FF shift_slow SS shift_fast FF} {
        read_spef -corner $scene $source/$file.spef
    }
    puts "eco: parasitics of sign-off from $source"
} else {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $results/6_eco_in.spef
    read_spef $results/6_eco_in.spef
    puts "eco: parasitics extracted, since sign-off has none newer than the layout"
}

# Count what fails, hold by the repair's own margin
# The router's extraction read hold at a context macro's input 3.7 ps better than sign-off did (r07), so an end
# under the margin counts as a miss here, even where this timer passes it.
set ::hold_margin 5.0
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

# Leave the layout as it is when nothing fails
set done [open $results/6_eco.txt w]
if {![failures]} {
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

# Repair slew, setup and hold
# Only ends under the margin are padded; the flow's margin of 8 ps would pad hundreds of ends that sign-off
# passes.
source $::env(FASTROUTE_TCL)
remove_fillers
global_route -start_incremental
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
