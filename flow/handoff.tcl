# Hand-off views of one corner

set view_corner $::env(XLAT_CORNER)
set out $::env(XLAT_HANDOFF)

# Load the corner's Liberty alone
# With several corners in one session, every timing view gets the slow clock-to-output.
set ::env(CORNERS) $view_corner
set ::env(TYPICAL_LIB_FILES) [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)]
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(LAYER_PARASITICS_FILE)

# Extract and write the corner's parasitics
# The kit has one set of extraction rules, so the three corners' files hold the same wires.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/xlat_$view_corner.spef
read_spef $out/xlat_$view_corner.spef

# Time the layout as the top will read it
source $::env(XLAT_VIEW_TIMER_TCL)

# Read the constraints behind the tree, without port drivers
# write_timing_model counts an input's driving cell into every arc, so the copy leaves set_driving_cell out.
set ::clock_tree_built 1
uplevel #0 [list source $::env(XLAT_VIEW_SDC)]
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min

# Write the timing view
write_timing_model -corner $view_corner -library_name xlat_$view_corner -cell_name xlat $out/xlat_$view_corner.lib
puts "handoff: $view_corner views written to $out"
