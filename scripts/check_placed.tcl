# Placed layout check

set failures 0
set checks 0

# Run one check and print its verdict
# A body that throws an error counts as a failure, so a check that cannot run never passes.
proc check {name body} {
    incr ::checks
    if {[catch {uplevel 1 $body} result]} {
        set result [list 0 "could not run: [string trim $result]"]
    }
    lassign $result passed detail
    if {$passed} {
        puts [format "PASS  %-22s %s" $name $detail]
    } else {
        puts [format "FAIL  %-22s %s" $name $detail]
        incr ::failures
    }
}

proc finish {} {
    puts "$::checks checks, $::failures failed"
    exit [expr {$::failures ? 1 : 0}]
}

# Run a body in the caller's scope and keep what it prints
# The timer's own with_output_to_variable runs the body in a scope of its own and swallows its errors.
proc capture {text_name body} {
    upvar 1 $text_name text
    sta::redirect_string_begin
    catch {uplevel 1 $body} result options
    set text [sta::redirect_string_end]
    return -options $options $result
}

# Name a few items of a list, with the count of the rest
proc some {items {count 4}} {
    set shown [lrange $items 0 [expr {$count - 1}]]
    set rest [expr {[llength $items] - [llength $shown]}]
    set text [join $shown ", "]
    if {$rest > 0} {
        append text " and $rest more"
    }
    return $text
}

# Read inputs
foreach name {XLAT_PLACED_DEF XLAT_CHECK_SDC TECH_LEF SC_LEF LIB_FILES} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL  inputs                 $name is not set"
        exit 1
    }
}
set def_file $::env(XLAT_PLACED_DEF)
set sdc_file $::env(XLAT_CHECK_SDC)
set lefs [list $::env(TECH_LEF) {*}$::env(SC_LEF)]
if {[info exists ::env(ADDITIONAL_LEFS)]} {
    lappend lefs {*}$::env(ADDITIONAL_LEFS)
}
set libs $::env(LIB_FILES)
foreach file [list {*}$lefs {*}$libs $def_file $sdc_file] {
    if {![file readable $file]} {
        puts "FAIL  inputs                 cannot read $file"
        exit 1
    }
}
puts "reading [llength $lefs] LEF and [llength $libs] Liberty files"
if {[catch {
    foreach lef $lefs { read_lef $lef }
    foreach lib $libs { read_liberty $lib }
    puts "reading DEF: $def_file"
    read_def $def_file
} message]} {
    puts "FAIL  inputs                 $message"
    exit 1
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    puts "FAIL  inputs                 no design in $def_file"
    exit 1
}
set tech [ord::get_db_tech]
puts "checking [llength [$block getInsts]] instances of $def_file"

# Read the constraints, failing on any message of the timer
# A get_ports or get_pins that matches nothing is only a warning in the timer, and the constraint then binds nothing.
check sdc_matches {
    puts "reading SDC: $sdc_file"
    capture sdc_messages { read_sdc $sdc_file }
    set problems [regexp -all -inline -line {^.*STA-[0-9]+.*$} $sdc_messages]
    set clocks [llength [all_clocks]]
    if {[llength $problems]} {
        foreach line $problems { puts "  $line" }
        list 0 "[llength $problems] messages while reading [file tail $sdc_file]"
    } elseif {$clocks == 0} {
        list 0 "[file tail $sdc_file] defines no clock"
    } else {
        list 1 "[file tail $sdc_file] read with no message, $clocks clocks"
    }
}

# Find endpoints with no required time
# The reset synchronizers' first stages have no clocked check, only the set_max_delay from their port, so an
# endpoint counts as constrained when the timer reports a path to it.
check unconstrained {
    capture report { check_setup -verbose -unconstrained_endpoints -no_clock }
    set listed {}
    set section ""
    foreach line [split $report \n] {
        if {[regexp {unconstrained endpoints} $line]} {
            set section endpoint
        } elseif {[regexp {unclocked} $line]} {
            set section unclocked
        } elseif {[regexp {^\s+(\S+)$} $line -> name] && $section ne ""} {
            lappend listed [list $section $name]
        } elseif {[string trim $line] ne ""} {
            set section ""
        }
    }
    set bounded {}
    set open {}
    foreach item $listed {
        lassign $item section name
        if {$section eq "endpoint"} {
            set pins [get_pins -quiet $name]
            if {$pins eq ""} {
                set pins [get_ports -quiet $name]
            }
            if {$pins ne "" && [llength [find_timing_paths -to $pins -path_delay max]]} {
                lappend bounded $name
                continue
            }
        }
        lappend open [expr {$section eq "unclocked" ? "$name (no clock)" : $name}]
    }
    if {[llength $open]} {
        list 0 "[llength $open] endpoints without a required time: [some $open]"
    } else {
        list 1 "every endpoint clocked or bounded ([llength $bounded] by a path delay alone: [some $bounded 2])"
    }
}

# Check the placement for legality
check placement {
    set status [catch {capture report { check_placement -verbose }} message]
    if {$status} {
        set lines [regexp -all -inline -line {^.*DPL-.*$} $report]
        list 0 "[string trim $message]: [some $lines 3]"
    } else {
        list 1 "every cell on a row and site, with no overlap"
    }
}

# Collect the macros
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set core [$block getCoreArea]

check macros_in_core {
    set outside {}
    foreach inst $macros {
        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend outside [$inst getName]
        }
    }
    if {[llength $macros] == 0} {
        list 0 "no macro in the layout"
    } elseif {[llength $outside]} {
        list 0 "[llength $outside] macros reach outside the core: [some $outside]"
    } else {
        list 1 "[llength $macros] macros inside the core"
    }
}

# Check each macro pin against the tracks of its layer
# The macros are placed so that every signal pin lies on a routing track, and the origin on the manufacturing grid.
check macros_on_grid {
    set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
    set off {}
    foreach inst $macros {
        lassign [$inst getLocation] x y
        if {$x % $grid || $y % $grid} {
            lappend off "[$inst getName] origin"
            continue
        }
        set missed 0
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} {
                continue
            }
            set layer NULL
            foreach mpin [$mterm getMPins] {
                foreach shape [$mpin getGeometry] {
                    if {[$shape getTechLayer] ne "NULL"} {
                        set layer [$shape getTechLayer]
                    }
                }
            }
            if {$layer eq "NULL"} {
                continue
            }
            set tracks [$block findTrackGrid $layer]
            if {$tracks eq "NULL"} {
                error "no tracks on [$layer getName]"
            }
            set box [$iterm getBBox]
            if {[$layer getDirection] eq "HORIZONTAL"} {
                lassign [$tracks getGridPatternY 0] origin count step
                set centre [expr {([$box yMin] + [$box yMax]) / 2}]
            } else {
                lassign [$tracks getGridPatternX 0] origin count step
                set centre [expr {([$box xMin] + [$box xMax]) / 2}]
            }
            if {($centre - $origin) % $step} {
                incr missed
            }
        }
        if {$missed} {
            lappend off "[$inst getName] ($missed pins off track)"
        }
    }
    if {[llength $off]} {
        list 0 "[llength $off] macros off the grid: [some $off]"
    } else {
        list 1 "[llength $macros] macros with every signal pin on a track"
    }
}

check macros_overlap {
    set pairs {}
    for {set i 0} {$i < [llength $macros]} {incr i} {
        set first [lindex $macros $i]
        set a [$first getBBox]
        for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
            set second [lindex $macros $j]
            set b [$second getBBox]
            if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
                lappend pairs "[$first getName] and [$second getName]"
            }
        }
    }
    if {[llength $pairs]} {
        list 0 "[llength $pairs] overlapping pairs: [some $pairs 2]"
    } else {
        list 1 "no two macros overlap"
    }
}

check macro_orientation {
    set wrong {}
    foreach inst $macros {
        if {[$inst getOrient] ni {R0 MY}} {
            lappend wrong "[$inst getName] [$inst getOrient]"
        }
    }
    if {[llength $wrong]} {
        list 0 "[llength $wrong] macros neither R0 nor MY: [some $wrong]"
    } else {
        list 1 "[llength $macros] macros in R0 or MY"
    }
}

# Check that every supply pin is on its supply net
check supply_pins {
    set loose {}
    set count 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set kind [[$iterm getMTerm] getSigType]
            if {$kind ni {POWER GROUND}} {
                continue
            }
            incr count
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $kind} {
                lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {$count == 0} {
        list 0 "no supply pin found"
    } elseif {[llength $loose]} {
        list 0 "[llength $loose] of $count supply pins off their net: [some $loose]"
    } else {
        list 1 "$count supply pins on VDD or VSS"
    }
}

# Check that each supply net is in one piece
# The DEF carries no supply pins, since the grid is fed at the bump crossings, so terminals are not required.
foreach net_name {VDD VSS} {
    check power_grid_$net_name {
        if {[$block findNet $net_name] eq "NULL"} {
            error "no net $net_name"
        }
        set status [catch {capture report { check_power_grid -net $net_name -dont_require_terminals }} message]
        set loose [regexp -all -inline -line {^.*PSM-0039.*$} $report]
        if {$status || [llength $loose]} {
            list 0 "[llength $loose] unconnected instances, [string trim $message]: [some [lmap line $loose { lindex $line 4 }] 3]"
        } else {
            list 1 "every shape and instance connected"
        }
    }
}

# Trace the scan chains from the ports and count every register on them
# The walk follows each scan_in through buffers to a scan input, then from each QN to the next scan input.
check scan_chains {
    set on_chain [dict create]
    set problems {}
    set chain_count 0
    foreach bterm [$block getBTerms] {
        if {![string match {scan_in*} [$bterm getName]]} continue
        incr chain_count
        set net [$bterm getNet]
        set length 0
        for {set step 0} {$step < 100000} {incr step} {
            set next ""
            set visit [list $net]
            while {[llength $visit] && $next eq ""} {
                set visit [lassign $visit current]
                if {$current eq "NULL"} continue
                foreach iterm [$current getITerms] {
                    if {[$iterm isOutputSignal]} continue
                    set load [$iterm getInst]
                    if {[[$iterm getMTerm] getName] eq "SI"} {
                        set next $load
                    } elseif {[regexp {^(BUF|HB)} [[$load getMaster] getName]]} {
                        lappend visit [[$load findITerm Y] getNet]
                    }
                }
            }
            if {$next eq ""} break
            if {[dict exists $on_chain [$next getName]]} {
                lappend problems "[$next getName] reached twice"
                break
            }
            dict set on_chain [$next getName] [$bterm getName]
            incr length
            set net [[$next findITerm QN] getNet]
        }
        if {!$length} { lappend problems "[$bterm getName] reaches no flop" }
    }
    set outside {}
    set registers 0
    foreach inst [$block getInsts] {
        if {![regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} [[$inst getMaster] getName]]} continue
        incr registers
        if {![dict exists $on_chain [$inst getName]]} { lappend outside [$inst getName] }
    }
    if {[llength $outside]} { lappend problems "[llength $outside] registers on no chain: [some $outside]" }
    if {$chain_count != 8} { lappend problems "$chain_count scan_in ports (8 wanted)" }
    if {[llength $problems]} {
        list 0 [join $problems "; "]
    } else {
        list 1 "$registers registers on $chain_count chains traced from scan_in"
    }
}

finish
