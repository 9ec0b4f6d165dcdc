# Slew and hold repair behind global routing

# Repair slew behind hold repair
# Hold repair can hang weak delay cells on long wires, past the slew limit, and the design repair ahead of it
# saw none of them.
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental

# Repair setup and hold by the routes
# Only ends under a 6 ps margin are padded, since a full repair to the 8 ps margin of the tree stage
# added 1,500 buffers here for 167 failing ends.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 6 -hold_missed_only
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement -verbose

# Report the rest
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators
report_worst_slack -max
report_worst_slack -min

# Save the stage for the congestion picture
# The picture is drawn in OpenROAD, which cannot read this database, so the layout goes out as DEF with its
# guides. A last incremental pass changes no net and writes the overflow that remains at the end of the stage.
write_def $::env(RESULTS_DIR)/5_1_grt.def
write_guides $::env(RESULTS_DIR)/5_1_grt.guide
set congestion_report $::env(REPORTS_DIR)/5_1_grt_congestion.rpt
file delete -force $congestion_report
global_route -start_incremental
global_route -end_incremental -congestion_report_file $congestion_report
