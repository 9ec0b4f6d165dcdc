# Guides of the 1.2 GHz grade for detailed routing

# Take the guides of the second global route
set guides $::env(RESULTS_DIR)/5_1_grt.guide
if {![file exists $guides]} {
    error "route_guides: $guides is missing"
}
read_guides $guides
puts "route_guides: detailed routing follows $guides"
