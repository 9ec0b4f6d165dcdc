# Port timing of the hand-off

foreach name {XLAT_CHECK_CORNER XLAT_CHECK_SIDE XLAT_CHECK_NETLIST XLAT_CHECK_SDC XLAT_CHECK_TABLE ADDITIONAL_LIBS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL  inputs                 $name is not set"
        exit 1
    }
}
set corner $::env(XLAT_CHECK_CORNER)
set side $::env(XLAT_CHECK_SIDE)
set table $::env(XLAT_CHECK_TABLE)

# Pick the corner's cell libraries
switch $corner {
    slow { set libs $::env(SLOW_LIB_FILES) }
    fast { set libs $::env(FAST_LIB_FILES) }
    typical { set libs [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] }
    default {
        puts "FAIL  inputs                 no libraries for the corner $corner"
        exit 1
    }
}

# Read the block flat with its parasitics, or as one cell of its timing view
set inputs [list {*}$libs $::env(XLAT_CHECK_NETLIST) $::env(XLAT_CHECK_SDC)]
if {$side eq "flat"} {
    lappend inputs $::env(XLAT_CHECK_SPEF)
} elseif {$side eq "model"} {
    lappend inputs $::env(XLAT_CHECK_MODEL)
} else {
    puts "FAIL  inputs                 XLAT_CHECK_SIDE is $side, not flat or model"
    exit 1
}
foreach file $inputs {
    if {![file readable $file]} {
        puts "FAIL  inputs                 cannot read $file"
        exit 1
    }
}
puts "reading $side timing at $corner: [llength $libs] cell libraries and [file tail $::env(XLAT_CHECK_NETLIST)]"
if {[catch {
    foreach lib $libs { read_liberty $lib }
    if {$side eq "flat"} {
        read_verilog $::env(XLAT_CHECK_NETLIST)
        link_design xlat
        read_spef $::env(XLAT_CHECK_SPEF)
    } else {
        puts "reading timing view: $::env(XLAT_CHECK_MODEL)"
        read_liberty $::env(XLAT_CHECK_MODEL)
        read_verilog $::env(XLAT_CHECK_NETLIST)
        link_design xlat_check
    }
} message]} {
    puts "FAIL  inputs                 $message"
    exit 1
}

# Read the functional constraints with port delays from the clock port's edge
# The cell of the timing view has no registers of its own, so both sides drop the reference to the tree's mean arrival.
proc at_mean_arrival {clock} {
    list -clock $clock
}
if {[catch {uplevel #0 [list source $::env(XLAT_CHECK_SDC)]} message]} {
    puts "FAIL  inputs                 $message"
    exit 1
}
set_propagated_clock [all_clocks]

# Write the worst setup and hold slack through each port
set clock_ports {}
foreach clock [all_clocks] {
    lappend clock_ports {*}[get_full_name [get_property $clock sources]]
}
set out [open $table w]
puts $out "# Port slack in ps of the $side timing at $corner, written by scripts/check_handoff.tcl"
set count 0
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
        continue
    }
    puts $out [format "%-20s %-6s %s %s" $name [get_property $port direction] \
        [get_property $port slack_max] [get_property $port slack_min]]
    incr count
}
close $out
puts "wrote $table, $count ports"
