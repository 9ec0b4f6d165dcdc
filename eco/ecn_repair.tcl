# Timing repair of the ECN patch's changed paths

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/util.tcl
source [file join [file dirname [info script]] ecn_fill.tcl]
set judge [expr {[info exists ::env(XLAT_ECN_JUDGE)] && $::env(XLAT_ECN_JUDGE)}]
load_design [expr {$judge ? "6_final.odb" : "6_2_ecn_route.odb"}] 6_final.sdc
set block [ord::get_db_block]
set results $::env(RESULTS_DIR)

# Time both modes at both corners, as sign-off does
# These lines repeat the released ECO's set-up, since the released scripts stay as they are.
set ::clock_tree_built 1
read_sdc -mode func $::env(XLAT_SDC_FILE)
set_propagated_clock [all_clocks]
read_sdc -mode shift $::env(XLAT_SHIFT_SDC)
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
set_mode shift
set_propagated_clock [all_clocks]
set_mode func

# Read the sign-off command's parasitics of the routed patch
set source $::env(XLAT_ECO_PARASITICS)
foreach {scene file} {slow SS fast FF shift_slow SS shift_fast FF} {
    if {![file exists $source/$file.spef]} {
        error "ecn: $source/$file.spef is missing"
    }
    read_spef -corner $scene $source/$file.spef
}

# Read the changed ends and the nets that the patch touched
proc read_lines {path} {
    set handle [open $path]
    set lines [lsearch -all -inline -not [split [read $handle] \n] {}]
    close $handle
    return $lines
}
set ends [read_lines $results/6_2_ecn_ends.txt]
set touched [read_lines $results/6_2_ecn_nets.txt]
set added [dict create]
foreach name [read_lines $results/6_2_ecn_added.txt] {
    dict set added [lindex $name 0] 1
}

# Report the slack of every changed end, worst over both modes and corners
proc report_ends {ends label {table ""}} {
    set worst_setup 1e9
    set worst_hold 1e9
    set ::under_setup 0
    set ::under_hold 0
    if {$table ne ""} {
        set handle [open $table w]
        puts $handle "# Changed ends of the ECN patch, $label: worst slack over both modes and corners, ps"
    }
    foreach end [lsort -unique $ends] {
        lassign $end inst pin
        set object [get_pins -quiet "[string map {\\ \\\\} $inst]/$pin"]
        if {![llength $object]} {
            error "ecn: no pin $inst/$pin"
        }
        set setup [get_property $object slack_max]
        set hold [get_property $object slack_min]
        set worst_setup [expr {min($worst_setup, $setup)}]
        set worst_hold [expr {min($worst_hold, $hold)}]
        incr ::under_setup [expr {$setup < $::setup_margin}]
        incr ::under_hold [expr {$hold < $::hold_margin}]
        puts [format "ecn: %s end %s/%s setup %.1f ps hold %.1f ps" $label $inst $pin $setup $hold]
        if {$table ne ""} {
            puts $handle [format "%-64s %8.1f %8.1f" $inst/$pin $setup $hold]
        }
    }
    if {$table ne ""} {
        close $handle
    }
    puts [format "ecn: %s worst of %d changed ends: setup %.1f ps, hold %.1f ps; %d under the setup margin, %d under the hold margin" \
        $label [llength [lsort -unique $ends]] $worst_setup $worst_hold $::under_setup $::under_hold]
}

# Repair margins of the changed ends
# Hold is padded to 7.5 ps, a picosecond over release 1.2's worst end at FF, since the new wires move once they are
# routed again. Setup is repaired to release 1.2's worst slack at SS.
set ::hold_margin 7.5
set ::setup_margin 82.0

# Judge a finished layout with its final parasitics and stop
if {$judge} {
    report_ends $ends final $::env(XLAT_ECN_TABLE)
    foreach scene {slow fast shift_slow shift_fast} {
        report_checks -path_delay min_max -scenes $scene -format end -group_path_count 1
    }
    exit
}
report_ends $ends routed $results/6_2_ecn_ends_routed.txt

# Keep every start net and cell out of the repair, so that only the patch's own wires and gates change
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        $net setDoNotTouch 1
    }
}
foreach name $touched {
    [$block findNet [lindex $name 0]] setDoNotTouch 0
}
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {![dict exists $added [$inst getName]] && [[$inst getMaster] getType] ne "CORE_SPACER"} {
        $inst setDoNotTouch 1
    }
}

# Repair slew and load on the patch's nets, then the changed ends that miss a margin
set fillers [take_fillers]
source $::env(FASTROUTE_TCL)
global_route -start_incremental
repair_design
if {$::under_setup} {
    repair_timing -setup -setup_margin $::setup_margin -skip_cell_moves
}
if {$::under_hold} {
    repair_timing -hold -hold_margin $::hold_margin -hold_missed_only -skip_cell_moves
}

# Legalize the new and resized cells alone
set changed {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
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
puts "ecn: [llength $changed] cells new or resized by the repair"

# Route the nets of the changed cells again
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
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_ecn_repair_drc.rpt -verbose 1
put_back_fillers $fillers $changed
global_connect
check_placement

foreach net [$block getNets] {
    $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}

# List every cell that the patch and the repair added
set handle [open $results/6_final_added.txt w]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getType] ne "CORE_SPACER" && ([dict exists $added $name] || ![dict exists $before $name])} {
        puts $handle [list $name]
    }
}
close $handle

# Write the final database, DEF and netlist as the final report does
write_db $results/6_final.odb
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $results/6_final.def
write_verilog -remove_cells [find_physical_only_masters] $results/6_final.v
puts "ecn: 6_final.odb, .def and .v written"
