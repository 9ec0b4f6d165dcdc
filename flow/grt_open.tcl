# Global routing of the 1.2 GHz grade in OpenROAD

# Read the repaired layout of the global-route stage
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(RESULTS_DIR)/5_1_grt.def
source $::env(FASTROUTE_TCL)

# Route the layout anew and replace the guides
# The router of the stage stops once every gcell edge over its derated capacity still has a free track, and
# left 10 such edges in the grade (run r17); this router goes on until none is over. Any overflow that it
# leaves is written to the stage's congestion report, which the congestion picture counts.
set report $::env(REPORTS_DIR)/5_1_grt_congestion.rpt
file delete -force $report
global_route -congestion_iterations 30 -allow_congestion -congestion_report_file $report -verbose
write_guides $::env(RESULTS_DIR)/5_1_grt.guide

# Write an empty report where no gcell is over
if {![file exists $report]} {
    close [open $report w]
}
puts "grt_open: guides written to $::env(RESULTS_DIR)/5_1_grt.guide"
