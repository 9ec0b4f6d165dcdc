# Power grid of xlat

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# Connect the supply pins
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Keep M9 off the monitor's bump
# The bump at (175, 75) feeds the process monitor, so no strap of ours may cross its footprint.
set monitor_footprint {165 65 185 85}
odb::dbObstruction_create $block [$tech findLayer M9] \
    {*}[lmap value $monitor_footprint { expr {round($value * $dbu)} }]

# Lay the core grid
# M5 straps every 2.7 um: at 5.4, as the platform has them, the rails' via stacks left 2.8% of early drop.
# M8 and M9 straps alternate every 5 um, so each 20 um bump footprint holds two straps of its own net.
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set top_width 2.0
set top_pitch 10.0
set top_first 17.5
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width $top_width -pitch $top_pitch \
    -spacing [expr {$top_pitch / 2 - $top_width}] -offset [expr {$top_first - $core_y}]
add_pdn_stripe -grid core -layer M9 -width $top_width -pitch $top_pitch \
    -spacing [expr {$top_pitch / 2 - $top_width}] -offset [expr {$top_first - $core_x}]

# Add VDD straps around the keep-out
# The monitor's own bump sits over it, so its surroundings draw on the four diagonal VDD bumps. Two M8 and
# two M9 straps run in the gaps of the mesh just outside the keep-out and cross the straps of those bumps.
# pdngen drops them as too close to the mesh from 0.9 um up, so they are 0.5 um wide.
lassign {162.5 62.5 187.5 87.5} keep_x1 keep_y1 keep_x2 keep_y2
set ring_gap [expr {$top_pitch / 4}]
set ring_width 0.5
add_pdn_stripe -grid core -layer M8 -width $ring_width -nets VDD -number_of_straps 2 \
    -pitch [expr {$keep_y2 - $keep_y1 + 2 * $ring_gap}] -offset [expr {$keep_y1 - $ring_gap - $core_y}]
add_pdn_stripe -grid core -layer M9 -width $ring_width -nets VDD -number_of_straps 2 \
    -pitch [expr {$keep_x2 - $keep_x1 + 2 * $ring_gap}] -offset [expr {$keep_x1 - $ring_gap - $core_x}]

# Join the layers
# Above M6 the default via arrays break the deck's cut spacing, hence the cut pitches.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Join the macros' M4 supply bars to the M5 straps
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeram.* fakeregfile.*} \
    -orient {R0 MY} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid macros -layers {M4 M5}
