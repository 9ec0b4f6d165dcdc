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

# Repair hold misses once more
# The stock step times its hold cells by placement until they are routed. Only ends that miss are padded, since
# a full repair to the margin added 1,900 buffers here for one failing end.
estimate_parasitics -global_routing
repair_timing -hold -hold_margin 0 -hold_missed_only
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement -verbose

# Report the rest
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators
report_worst_slack -max
report_worst_slack -min
