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
# Only ends under a 4 ps margin are padded, since a full repair to the 8 ps margin of the tree stage
# added 1,500 buffers here for 167 failing ends.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 4 -hold_missed_only
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement -verbose

# Report the rest
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators
report_worst_slack -max
report_worst_slack -min
