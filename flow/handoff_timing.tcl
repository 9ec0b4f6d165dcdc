# Hand-off timing reports of one mode and corner

set view_corner $::env(XLAT_CORNER)
set mode $::env(XLAT_MODE)
set out $::env(XLAT_HANDOFF)
set paths 20

# Load the corner's Liberty and the layout
set ::env(CORNERS) $view_corner
set ::env(TYPICAL_LIB_FILES) [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)]
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(LAYER_PARASITICS_FILE)
read_spef $out/xlat_$view_corner.spef

# Time the layout as the top will read it
source $::env(XLAT_VIEW_TIMER_TCL)

# Read the mode's own constraints behind the tree
set ::clock_tree_built 1
uplevel #0 [list source $::env(XLAT_MODE_SDC)]
set_propagated_clock [all_clocks]

# Write the worst paths
file mkdir $out/timing
set stem $out/timing/${mode}_$view_corner
report_checks -path_delay max -group_path_count $paths -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 2 > ${stem}_setup.rpt
report_checks -path_delay min -group_path_count $paths -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 2 > ${stem}_hold.rpt

# Write the worst slack for the summary
set setup [worst_slack -max]
set hold [worst_slack -min]
set summary [open ${stem}.slack w]
puts $summary [format "%-6s %-8s %10.2f %10.2f" $mode $view_corner $setup $hold]
close $summary
puts [format "handoff: %s at %s, setup %.2f ps, hold %.2f ps" $mode $view_corner $setup $hold]

# Write the mode's constraints once, from the slow session
# The port delays there name the register nearest the tree's mean arrival as their reference pin.
if {$view_corner eq "slow"} {
    write_sdc -digits 4 $out/xlat_$mode.sdc
}
