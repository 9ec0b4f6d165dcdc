# Stage report of cells, area and timing

# Load the stage with its constraints
source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(XLAT_STAGE)
load_design $stage.odb $stage.sdc

# Read the extracted parasitics of a routed stage, else estimate
set spef [file join $::env(RESULTS_DIR) $stage.spef]
if {[file exists $spef]} {
    set_propagated_clock [all_clocks]
    read_spef $spef
} else {
    estimate_parasitics -placement
}

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set reports [expr {[info exists ::env(XLAT_REPORTS)] ? $::env(XLAT_REPORTS) : [file join $::env(WORK_HOME) reports]}]
set out [file join $reports ${stage}_report.txt]
file delete $out

# Count cells and area
set counts [dict create cells 0 taps 0 macros 0 buffers 0 registers 0]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set name [$master getName]
    if {[$master isBlock]} {
        dict incr counts macros
        set macro_area [expr {$macro_area + $area}]
    } elseif {[string match TAPCELL* $name] || [string match FILL* $name] || [string match DECAP* $name]} {
        dict incr counts taps
    } else {
        dict incr counts cells
        set cell_area [expr {$cell_area + $area}]
        if {[regexp {^(BUF|HB)} $name]} {
            dict incr counts buffers
        }
        if {[regexp {^(DFF|SDF)} $name]} {
            dict incr counts registers
        }
    }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set summary [format "%s: %d cells (%d buffers, %d registers), %d taps, %d macros, cell area %.1f um2, macro area %.1f um2, core %.1f um2, utilization %.1f%%" \
    $stage [dict get $counts cells] [dict get $counts buffers] [dict get $counts registers] \
    [dict get $counts taps] [dict get $counts macros] $cell_area $macro_area $core_area \
    [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# Flavours of the cells
set flavours [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
    if {[regexp {^(TAPCELL|FILL|DECAP)} [[$inst getMaster] getName]]} {
        continue
    }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavour]} {
        dict incr flavours $flavour
    }
}

# Write the slack reports
proc add_report {out title args} {
    set channel [open $out a]
    puts $channel "\n==== $title"
    close $channel
    report_checks {*}$args >> $out
}
add_report $out "setup, slow corner, worst endpoints" -path_delay max -scenes slow -group_path_count 30 -format end
add_report $out "setup on clk, slow corner, worst paths" -path_delay max -scenes slow -path_group clk -group_path_count 5 \
    -fields {slew capacitance fanout}
add_report $out "hold, fast corner, worst endpoints" -path_delay min -scenes fast -group_path_count 30 -format end
add_report $out "hold, fast corner, worst paths" -path_delay min -scenes fast -group_path_count 3
add_report $out "hold, slow corner, worst endpoints" -path_delay min -scenes slow -group_path_count 10 -format end

# Time the tag-to-context path on its own
set tag_outputs {}
set context_enables {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        fakeram7_256x34 { lappend tag_outputs {*}[get_pins -quiet "[$inst getName]/rd_out*"] }
        fakeram_256x128 { lappend context_enables {*}[get_pins -quiet "[$inst getName]/ce_in"] }
    }
}
if {![llength $tag_outputs] || ![llength $context_enables]} {
    error "report: no tag rd_out or context ce_in pins found"
}
add_report $out "tag rd_out to context ce_in, slow corner" -path_delay max -scenes slow \
    -through $tag_outputs -to $context_enables -group_path_count 1 -fields {slew capacitance fanout}

# Sort the worst setup ends by class
# The classes are the long paths of the 1.2 GHz grade's plan: tag output to context enable, the
# translator's one's complement sums, the 64-bit counters and the ports. Other ends go by their unit.
proc path_class {start end} {
    if {[string match *u_tag_ram* $start] && [string match *u_context_ram* $end]} {
        return tag_to_context
    } elseif {[regexp {^u_translator\.(checksum|l4_delta|header_partial|delta_partial)_q} $end]} {
        return translator_sums
    } elseif {[regexp {^u_register_file\.g_counter} $end]} {
        return counters
    } elseif {![string match */* $start] || ![string match */* $end]} {
        return ports
    }
    return "other [lindex [split $end .] 0]"
}
set class_limit 20000
set class_ends [find_timing_paths -path_delay max -scenes slow -group_path_count $class_limit -endpoint_path_count 1]
set class_worst [dict create]
set class_count [dict create]
set class_failing [dict create]
foreach path_end $class_ends {
    set start [get_full_name [get_property $path_end startpoint]]
    set end [get_full_name [get_property $path_end endpoint]]
    set slack [get_property $path_end slack]
    set class [path_class $start $end]
    dict incr class_count $class
    dict incr class_failing $class [expr {$slack < 0}]
    if {![dict exists $class_worst $class] || $slack < [lindex [dict get $class_worst $class] 0]} {
        dict set class_worst $class [list $slack $start $end]
    }
}
set class_lines {}
foreach class [lsort [dict keys $class_count]] {
    lassign [dict get $class_worst $class] slack start end
    lappend class_lines [format "%-26s %6d ends, %5d failing, worst %8.1f ps, %s to %s" $class [dict get $class_count $class] \
        [dict get $class_failing $class] $slack $start $end]
}
set channel [open $out a]
puts $channel "\n==== setup ends by class, slow corner (the worst [llength $class_ends] ends, at most $class_limit read)"
puts $channel [join $class_lines \n]
close $channel

# Read the clock slews at the macros and the registers, once the tree is built
set macro_names {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_names [string map {\\ {}} [$inst getName]]
    }
}
set macro_slews {}
set register_slew 0.0
set built [get_property [lindex [all_clocks] 0] is_propagated]
foreach pin [expr {$built ? [all_registers -clock_pins] : {}}] {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
        continue
    }
    if {[get_full_name [$pin instance]] in $macro_names} {
        lappend macro_slews [format "%s %.1f" [get_full_name $pin] $slew]
    } elseif {$slew > $register_slew} {
        set register_slew $slew
    }
}

# Count the cells by class
# Classes go by master and by the names that the tree builder, repair and scan stitching give.
set classes [dict create registers 0 clock_gates 0 logic 0 clock_tree 0 hold_buffers 0 repair_buffers 0 \
    port_buffers 0 scan_buffers 0 taps 0 fill 0]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {[[$inst getMaster] isBlock]} {
        continue
    } elseif {[string match TAPCELL* $master]} {
        dict incr classes taps
    } elseif {[regexp {^(FILL|DECAP)} $master]} {
        dict incr classes fill
    } elseif {[regexp {^(DFF|SDF)} $master]} {
        dict incr classes registers
    } elseif {[string match ICG* $master]} {
        dict incr classes clock_gates
    } elseif {[regexp {^(clkbuf|clkload|clkinv)|_clock_buffer$} $name]} {
        dict incr classes clock_tree
    } elseif {[string match hold* $name]} {
        dict incr classes hold_buffers
    } elseif {[regexp {^(input|output)[0-9]+$} $name]} {
        dict incr classes port_buffers
    } elseif {[regexp {^scan_} $name]} {
        dict incr classes scan_buffers
    } elseif {[regexp {^(rebuffer|split|load_slew|max_cap|max_length|wire|gate_sizing)} $name]} {
        dict incr classes repair_buffers
    } else {
        dict incr classes logic
    }
}

# Sort the hold buffers by the pins at the end of their path
# A path ends at the first pin past the buffers: a scan input, a register's data pin, a macro or a port.
set hold_kinds [dict create scan 0 register 0 macro 0 port 0 other 0]
foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} {
        continue
    }
    set ends {}
    set visit [list [[$inst findITerm Y] getNet]]
    while {[llength $visit]} {
        set visit [lassign $visit net]
        if {$net eq "NULL"} {
            continue
        }
        if {[$net getBTermCount]} {
            lappend ends port
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set load [$iterm getInst]
            set load_master [$load getMaster]
            if {[$load_master isBlock]} {
                lappend ends macro
            } elseif {[regexp {^(BUF|HB)} [$load_master getName]]} {
                lappend visit [[$load findITerm Y] getNet]
            } elseif {[regexp {^(DFF|SDF)} [$load_master getName]]} {
                lappend ends [expr {[[$iterm getMTerm] getName] eq "SI" ? "scan" : "register"}]
            } else {
                lappend ends other
            }
        }
    }
    set ends [lsort -unique $ends]
    dict incr hold_kinds [expr {[llength $ends] == 1 ? [lindex $ends 0] : "other"}]
}
set class_line [join [lmap {key value} $classes { string cat "$key $value" }] ", "]
set hold_line [join [lmap {key value} $hold_kinds { string cat "$key $value" }] ", "]

# Print the figures
set channel [open $out a]
puts $channel "\n==== summary"
puts $channel $summary
puts $channel "cells by class: $class_line"
puts $channel "hold buffers by path end: $hold_line"
puts $channel "flavours: L [dict get $flavours L], R [dict get $flavours R], SL [dict get $flavours SL]"
puts $channel [format "clock slew: worst register pin %.1f ps, macro pins:" $register_slew]
foreach line $macro_slews {
    puts $channel "  $line"
}
close $channel
report_worst_slack -max >> $out
report_tns -max >> $out
report_worst_slack -min >> $out
report_tns -min >> $out
report_design_area >> $out
puts "report: $summary"
puts "report: cells by class: $class_line"
puts "report: hold buffers by path end: $hold_line"
foreach line $class_lines {
    puts "report: setup by class, $line"
}
puts "report: flavours L [dict get $flavours L], R [dict get $flavours R], SL [dict get $flavours SL]"
puts [format "report: clock slew, worst register pin %.1f ps, worst macro pin %.1f ps" $register_slew \
    [tcl::mathfunc::max 0 {*}[lmap line $macro_slews { lindex $line 1 }]]]
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
puts "report: written to $out"
