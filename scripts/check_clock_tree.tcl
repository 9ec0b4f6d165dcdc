# Clock tree check of the final layout

set failures 0
set checks 0
set script [file normalize [info script]]

# Run one check and print its verdict
# A body that throws an error counts as a failure, so a check that cannot run never passes.
proc check {name body} {
    incr ::checks
    if {[catch {uplevel 1 $body} result]} {
        set result [list 0 "could not run: [string trim $result]"]
    }
    lassign $result passed detail
    if {$passed} {
        puts [format "PASS  %-24s %s" $name $detail]
    } else {
        puts [format "FAIL  %-24s %s" $name $detail]
        incr ::failures
    }
}

proc finish {} {
    puts "$::checks checks, $::failures failed"
    exit [expr {$::failures ? 1 : 0}]
}

proc fail_inputs {message} {
    puts [format "FAIL  %-24s %s" inputs $message]
    exit 1
}

# Run a body in the caller's scope and keep what it prints
# The timer's own with_output_to_variable runs the body in a scope of its own and swallows its errors. An error
# carries the text printed before it, since the timer's message goes there and not into the error.
proc capture {text_name body} {
    upvar 1 $text_name text
    sta::redirect_string_begin
    set status [catch {uplevel 1 $body} result options]
    set text [sta::redirect_string_end]
    if {$status == 1} {
        return -code error "[string trim $text] ($result)"
    }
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

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc corner_libraries {corner} {
    switch $corner {
        slow { return $::env(SLOW_LIB_FILES) }
        typical { return [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] }
        fast { return $::env(FAST_LIB_FILES) }
    }
    error "no libraries for the corner $corner"
}

# Measure one corner in one mode and write the figures to a result file
# Each corner and mode gets a timer session of its own, because OpenSTA has mixed the clock latencies of
# corners loaded together.
proc measure_session {corner mode result_file} {
    set sdc_file $::env(XLAT_CHECK_[string toupper $mode]_SDC)
    set spef_file [file join $::env(XLAT_CHECK_SPEF_DIR) xlat_$corner.spef]
    set libs [corner_libraries $corner]
    set out [open $result_file w]
    set start [clock seconds]

    # Read the layout with the corner's libraries and parasitics
    puts "session $corner $mode: [llength $libs] Liberty files, $::env(XLAT_CHECK_DEF)"
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(SC_LEF) [setting ADDITIONAL_LEFS {}]] {
        read_lef $lef
    }
    foreach lib $libs {
        read_liberty $lib
    }
    read_def $::env(XLAT_CHECK_DEF)
    puts "session $corner $mode: reading $spef_file after [expr {[clock seconds] - $start}] s"
    capture spef_text { read_spef $spef_file }
    puts $out [list spef_messages [regexp -all -inline -line {^.*(STA|ORD)-[0-9]+.*$} $spef_text]]

    # Sort the drivers that the parasitics left out
    # A driver whose net has no load, such as an unused CON output of a full adder, has no parasitics and is
    # left out.
    capture report { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated_count]
        || ![regexp {Found (\d+) partially unannotated drivers} $report -> partial_count]} {
        error "unparsed annotation report: [string range $report 0 200]"
    }
    set section ""
    set unannotated {}
    set partial {}
    set dangling 0
    foreach line [split $report \n] {
        if {[string match "Found * partially unannotated*" $line]} {
            set section partial
        } elseif {[string match "Found * unannotated*" $line]} {
            set section unannotated
        } elseif {[regexp {^\s+(\S+)\s*$} $line -> name] && $section eq "partial"} {
            lappend partial $name
        } elseif {[regexp {^\s+(\S+)\s*$} $line -> name] && $section eq "unannotated"} {
            set pin [sta::find_pin $name]
            set loads 1
            if {$pin ne "NULL" && $pin ne ""} {
                set net [get_nets -quiet -of_objects $pin]
                if {$net ne ""} {
                    set loads [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
                        + [llength [get_ports -quiet -of_objects $net]]}]
                }
            }
            if {$loads} {
                lappend unannotated $name
            } else {
                incr dangling
            }
        }
    }
    if {[llength $unannotated] + $dangling != $unannotated_count || [llength $partial] != $partial_count} {
        error "annotation report lists [expr {[llength $unannotated] + $dangling}] of $unannotated_count drivers"
    }
    puts $out [list unannotated $unannotated]
    puts $out [list dangling $dangling]
    puts $out [list partial $partial]

    # Read the mode's constraints and propagate the clocks
    puts "session $corner $mode: reading $sdc_file after [expr {[clock seconds] - $start}] s"
    capture sdc_text { read_sdc $sdc_file }
    puts $out [list sdc_messages [regexp -all -inline -line {^.*STA-[0-9]+.*$} $sdc_text]]
    set clocks [all_clocks]
    puts $out [list clocks [lmap clock $clocks { get_name $clock }]]
    if {![llength $clocks]} {
        error "[file tail $sdc_file] defines no clock"
    }
    set_propagated_clock $clocks
    sta::find_timing -full_update
    puts "session $corner $mode: timed after [expr {[clock seconds] - $start}] s"
    set unit [sta::time_sta_ui 1e-12]

    # Walk each clock from its source through every cell that passes it on
    # A pin counts only where the timer sees the clock, so a branch that the mode's case analysis stops is left out.
    # The parity counts the inverters above a pin, to pick the transition of the rising source edge.
    set block [ord::get_db_block]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            dict set macros [sta::find_instance [$inst getName]] $inst
        }
    }
    set register_pins {}
    foreach pin [all_registers -clock_pins] {
        dict set register_pins $pin 1
    }
    set network {}
    foreach clock $clocks {
        set visit {}
        foreach source [get_property $clock sources] {
            set bterm [$block findBTerm [get_full_name $source]]
            if {$bterm ne "NULL"} {
                set net [sta::find_net [[$bterm getNet] getName]]
            } else {
                set net [get_nets -of_objects $source]
            }
            lappend visit [list $net 0]
        }
        while {[llength $visit]} {
            set visit [lassign $visit entry]
            lassign $entry net parity
            foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
                if {[dict exists $network $pin] || ![sta::is_clock $pin]} {
                    continue
                }
                set inst [$pin instance]
                if {[dict exists $macros $inst]} {
                    dict set network $pin [list macro $parity]
                    continue
                }
                if {[dict exists $register_pins $pin]} {
                    dict set network $pin [list register $parity]
                    continue
                }
                set cell [get_lib_cells -of_objects $inst]
                if {[get_property $cell is_buffer]} {
                    set kind buffer
                } elseif {[get_property $cell is_inverter]} {
                    set kind inverter
                } else {
                    set kind gate
                }
                set passed 0
                set next [expr {$kind eq "inverter" ? !$parity : $parity}]
                foreach output [get_pins -quiet -of_objects $inst -filter "direction == output"] {
                    if {[sta::is_clock $output]} {
                        dict set network $output [list $kind $next]
                        lappend visit [list [get_nets -of_objects $output] $next]
                        set passed 1
                    }
                }
                dict set network $pin [list [expr {$passed ? $kind : "other"}] $parity]
            }
        }
    }

    # Read the worst slew at every pin of the network
    set slews {}
    set kinds {}
    dict for {pin entry} $network {
        set slew [get_property $pin slew_max]
        if {![string is double -strict $slew]} {
            error "no slew at [get_full_name $pin]"
        }
        lappend slews [list [get_full_name $pin] [lindex $entry 0] [expr {$slew / $unit}]]
        dict incr kinds [lindex $entry 0]
    }
    set slews [lsort -real -decreasing -index 2 $slews]
    set limit [setting XLAT_CLOCK_SLEW_PS 60]
    set report_file [file join [file dirname $result_file] slew_${corner}_$mode.txt]
    set table [open $report_file w]
    puts $table "# Worst clock slew in ps of every clock network pin at $corner in $mode, written by scripts/check_clock_tree.tcl"
    foreach row $slews {
        puts $table [format "%-72s %-9s %7.2f" {*}$row]
    }
    close $table
    # Judge the clock pins of registers, clock gates and macros, and keep the tree's own pins apart
    set sinks [lmap row $slews { if {[lindex $row 1] in {register gate macro}} { set row } else continue }]
    set tree [lmap row $slews { if {[lindex $row 1] ni {register gate macro}} { set row } else continue }]
    puts $out [list pins [list [llength $sinks] $kinds]]
    puts $out [list worst [lindex $sinks 0]]
    puts $out [list tree [list [llength $tree] [lindex $tree 0]]]
    puts $out [list above [lmap row $sinks { if {[lindex $row 2] > $limit} { set row } else continue }]]
    puts "session $corner $mode: [llength $slews] clock pins ($kinds), slews in $report_file after [expr {[clock seconds] - $start}] s"

    # Average the clock arrival at the rising-edge flops, midway between early and late
    # Fluteon-XLAT integration (Clocks) counts the insertion delay the same way.
    set macro_clock [setting XLAT_MACRO_CLOCK clk]
    if {$mode eq "func"} {
        set clock [get_clocks $macro_clock]
        set rise [sta::time_sta_ui [lindex [$clock waveform] 0]]
        set sum 0.0
        set count 0
        set missing {}
        foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
            if {[dict exists $macros [$pin instance]]} {
                continue
            }
            if {![dict exists $network $pin] || [lindex [dict get $network $pin] 0] ne "register"} {
                lappend missing [get_full_name $pin]
                continue
            }
            set edge [expr {[lindex [dict get $network $pin] 1] ? "fall" : "rise"}]
            set late [get_property $pin arrival_max_$edge]
            set early [get_property $pin arrival_min_$edge]
            if {![string is double -strict $late] || ![string is double -strict $early]} {
                lappend missing [get_full_name $pin]
                continue
            }
            set sum [expr {$sum + ($late + $early) / 2.0 - $rise}]
            incr count
        }
        if {[llength $missing]} {
            error "[llength $missing] flops of $macro_clock with no clock arrival: [some $missing]"
        }
        if {!$count} {
            error "no rising-edge flop on $macro_clock"
        }
        set mean [expr {$sum / $count / $unit}]
        puts $out [list mean [list $mean $count]]
        puts "session $corner $mode: mean arrival of $macro_clock [format %.1f $mean] ps at $count flops"

        # Read the arrival at each macro clock pin
        dict for {sta_inst inst} $macros {
            set master [$inst getMaster]
            set found 0
            foreach pin [get_pins -of_objects $sta_inst] {
                if {![dict exists $network $pin]} {
                    continue
                }
                set edge [expr {[lindex [dict get $network $pin] 1] ? "fall" : "rise"}]
                set late [get_property $pin arrival_max_$edge]
                set early [get_property $pin arrival_min_$edge]
                set arrival [expr {(($late + $early) / 2.0 - $rise) / $unit}]
                puts $out [list macro [$inst getName] [get_property $pin lib_pin_name] [$master getName] $arrival]
                set found 1
            }
            if {!$found} {
                puts $out [list macro [$inst getName] - [$master getName] {}]
            }
        }
    }
    puts $out done
    close $out
}

# Run as one session when the driver below asks for it
if {[info exists ::env(XLAT_CHECK_SESSION)]} {
    lassign $::env(XLAT_CHECK_SESSION) corner mode result_file
    measure_session $corner $mode $result_file
    exit 0
}

# Read inputs
foreach name {XLAT_CHECK_DEF XLAT_CHECK_SPEF_DIR XLAT_CHECK_FUNC_SDC XLAT_CHECK_SHIFT_SDC XLAT_CHECK_OUT OPENROAD_EXE
        TECH_LEF SC_LEF SLOW_LIB_FILES FAST_LIB_FILES TC_NLDM_LIB_FILES ADDITIONAL_LIBS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail_inputs "$name is not set"
    }
}
set corners [setting XLAT_CHECK_CORNERS {slow typical fast}]
set modes [setting XLAT_CHECK_MODES {func shift}]
foreach corner $corners {
    if {$corner ni {slow typical fast}} {
        fail_inputs "no libraries for the corner $corner"
    }
}
foreach mode $modes {
    if {$mode ni {func shift}} {
        fail_inputs "no constraints for the mode $mode"
    }
}
if {"func" ni $modes} {
    fail_inputs "the macro arrivals need the func mode"
}
set files [list $::env(XLAT_CHECK_DEF) $::env(XLAT_CHECK_FUNC_SDC) $::env(XLAT_CHECK_SHIFT_SDC) $::env(TECH_LEF) \
    {*}$::env(SC_LEF) {*}[setting ADDITIONAL_LEFS {}]]
foreach corner $corners {
    lappend files [file join $::env(XLAT_CHECK_SPEF_DIR) xlat_$corner.spef] {*}[corner_libraries $corner]
}
foreach file $files {
    if {![file readable $file]} {
        fail_inputs "cannot read $file"
    }
}

# Read the limits
set slew_limit [setting XLAT_CLOCK_SLEW_PS 60]
set early_band [setting XLAT_EARLY_MACRO_BAND {-80 0}]
set near_band [setting XLAT_NEAR_MACRO_BAND {-50 50}]
set session_seconds [setting XLAT_CLOCK_SESSION_SECONDS 1200]
if {![string is double -strict $slew_limit] || $slew_limit <= 0} {
    fail_inputs "XLAT_CLOCK_SLEW_PS is $slew_limit, not a time in ps"
}
foreach band [list $early_band $near_band] {
    if {[llength $band] != 2 || ![string is double -strict [lindex $band 0]] ||
        ![string is double -strict [lindex $band 1]] || [lindex $band 0] >= [lindex $band 1]} {
        fail_inputs "a macro band is '$band', not two times in ps from low to high"
    }
}

# Give each macro its band
# Templates and FIFOs are clocked ahead of the registers, because their inputs need about 50 ps of hold, so
# they must arrive before the registers' mean, by no more than 80 ps. Tags and contexts stay within 5% of the
# period of the mean, the sign-off bound of registers on port paths; the make targets give that band.
set macro_bands [dict create \
    fakeram7_64x256 [list template $early_band] \
    fakeregfile_64x64 [list fifo $early_band] \
    fakeram7_256x34 [list tag $near_band] \
    fakeram_256x128 [list context $near_band]]

# Run one timer session for each corner and mode
set out $::env(XLAT_CHECK_OUT)
file mkdir $out
set threads [setting NUM_CORES 4]
set start [clock seconds]
set results {}
foreach corner $corners {
    foreach mode $modes {
        set result_file [file join $out ${corner}_$mode.result]
        set log [file join $out ${corner}_$mode.log]
        file delete -force $result_file [file join $out slew_${corner}_$mode.txt]
        set session_start [clock seconds]
        puts "running $corner $mode on $threads threads, log in $log"
        set ::env(XLAT_CHECK_SESSION) [list $corner $mode $result_file]
        set status [catch {exec timeout $session_seconds $::env(OPENROAD_EXE) -no_init -no_splash -exit \
            -threads $threads $script >& $log} message]
        set result [dict create seconds [expr {[clock seconds] - $session_start}] status $status]
        if {$status && [lindex $::errorCode 2] eq "124"} {
            dict set result error "timed out after $session_seconds s"
        } elseif {$status} {
            set input [open $log]
            set text [read $input]
            close $input
            set errors [concat [regexp -all -inline -line {^\[ERROR.*$} $text] [regexp -all -inline -line {^Error.*$} $text]]
            dict set result error "ended with [expr {[llength $errors] ? [lindex $errors 0] : [string trim $message]}]"
        }
        if {[file readable $result_file]} {
            set input [open $result_file]
            foreach line [split [read $input] \n] {
                if {[llength $line] == 0} {
                    continue
                }
                if {[lindex $line 0] eq "macro"} {
                    dict lappend result macros [lrange $line 1 end]
                } else {
                    dict set result [lindex $line 0] [lindex $line 1]
                }
            }
            close $input
        }
        dict set results $corner $mode $result
        puts "ended $corner $mode after [dict get $result seconds] s"
    }
}
unset ::env(XLAT_CHECK_SESSION)

# Fetch a figure of a session, or stop the check that asked for it
proc figure {corner mode key} {
    set result [dict get $::results $corner $mode]
    if {[dict exists $result error]} {
        error "$corner $mode [dict get $result error]"
    }
    if {![dict exists $result done]} {
        error "$corner $mode left an incomplete result"
    }
    if {![dict exists $result $key]} {
        error "$corner $mode gave no $key"
    }
    return [dict get $result $key]
}

# Check that each session ran and read its constraints cleanly
foreach corner $corners {
    foreach mode $modes {
        check session_${corner}_$mode {
            set messages [figure $corner $mode sdc_messages]
            set clocks [figure $corner $mode clocks]
            set seconds [dict get $results $corner $mode seconds]
            if {[llength $messages]} {
                foreach line $messages { puts "  $line" }
                list 0 "[llength $messages] messages while reading the $mode constraints"
            } else {
                list 1 "clocks [join $clocks {, }] read with no message, in $seconds s"
            }
        }
    }
}

# Check that each corner's parasitics annotate every loaded net
foreach corner $corners {
    check parasitics_$corner {
        set problems {}
        foreach mode $modes {
            set messages [figure $corner $mode spef_messages]
            set unannotated [figure $corner $mode unannotated]
            set partial [figure $corner $mode partial]
            if {[llength $messages]} {
                lappend problems "[llength $messages] messages while reading it in $mode: [some $messages 2]"
            }
            if {[llength $unannotated]} {
                lappend problems "[llength $unannotated] loaded drivers unannotated in $mode: [some $unannotated 3]"
            }
            if {[llength $partial]} {
                lappend problems "[llength $partial] drivers partly annotated in $mode: [some $partial 3]"
            }
        }
        if {[llength $problems]} {
            list 0 "xlat_$corner.spef: [join [lsort -unique $problems] {; }]"
        } else {
            list 1 "xlat_$corner.spef annotates every loaded driver ([figure $corner [lindex $modes 0] dangling] without a load left out)"
        }
    }
}

# Check the slew at every clock pin of a register, clock gate or macro
foreach corner $corners {
    foreach mode $modes {
        check clock_slew_${corner}_$mode {
            lassign [figure $corner $mode pins] count
            set worst [figure $corner $mode worst]
            set above [figure $corner $mode above]
            if {$count == 0} {
                list 0 "no clock pin found"
            } elseif {[llength $above]} {
                set by_kind {}
                foreach row $above {
                    dict lappend by_kind [lindex $row 1] $row
                }
                set parts [lmap {kind rows} $by_kind {
                    lassign [lindex $rows 0] pin - slew
                    format "%d %s %s, worst %s %.1f ps" [llength $rows] $kind \
                        [expr {[llength $rows] == 1 ? "pin" : "pins"}] $pin $slew
                }]
                list 0 "[llength $above] of $count pins above $slew_limit ps: [join $parts {; }]"
            } else {
                lassign [figure $corner $mode tree] tree_count tree_worst
                list 1 [format "worst %.1f ps at %s of %d clock pins, limit %s ps; tree buffers' worst %.1f ps at %s of %d pins" \
                    [lindex $worst 2] [lindex $worst 0] $count $slew_limit [lindex $tree_worst 2] [lindex $tree_worst 0] \
                    $tree_count]
            }
        }
    }
}

# Tabulate the macro clock arrivals against the registers' mean
set offsets {}
set rows {}
foreach corner $corners {
    if {[catch {figure $corner func mean} figures]} {
        continue
    }
    lassign $figures mean count
    foreach entry [dict get $results $corner func macros] {
        lassign $entry inst pin master arrival
        if {$arrival ne ""} {
            dict set offsets "$inst/$pin" $corner [expr {$arrival - $mean}]
        } else {
            dict set offsets "$inst/$pin" $corner ""
        }
        dict set rows "$inst/$pin" $master
    }
}
puts "macro clock arrival from the registers' mean, ps"
puts [format "  %-48s %-9s %8s %8s %8s   %s" pin kind {*}[lmap corner {slow typical fast} {
    expr {$corner in $corners ? $corner : "-"}}] band]
foreach name [lsort [dict keys $rows]] {
    set master [dict get $rows $name]
    lassign [expr {[dict exists $macro_bands $master] ? [dict get $macro_bands $master] : {unknown {}}}] kind band
    set cells {}
    foreach corner {slow typical fast} {
        if {[dict exists $offsets $name $corner] && [dict get $offsets $name $corner] ne ""} {
            lappend cells [format %+.1f [dict get $offsets $name $corner]]
        } else {
            lappend cells -
        }
    }
    puts [format "  %-48s %-9s %8s %8s %8s   %s" $name $kind {*}$cells [join $band " to "]]
}

# Check each macro clock pin against its band
foreach corner $corners {
    check macro_clock_$corner {
        lassign [figure $corner func mean] mean count
        set macros [dict get $results $corner func macros]
        set outside {}
        foreach entry $macros {
            lassign $entry inst pin master arrival
            if {![dict exists $macro_bands $master]} {
                lappend outside "$inst ($master has no band)"
                continue
            }
            if {$arrival eq ""} {
                lappend outside "$inst (no clock pin on the tree)"
                continue
            }
            lassign [dict get $macro_bands $master] kind band
            lassign $band low high
            set offset [expr {$arrival - $mean}]
            if {$offset < $low || $offset > $high} {
                lappend outside [format "%s/%s %+.1f ps (%s, %s to %s)" $inst $pin $offset $kind $low $high]
            }
        }
        if {[llength $macros] == 0} {
            list 0 "no macro clock pin found"
        } elseif {[llength $outside]} {
            list 0 "[llength $outside] of [llength $macros] macro clock pins outside their band: [some $outside 4]"
        } else {
            list 1 [format "%d macro clock pins in their bands, registers' mean %.1f ps at %d flops" \
                [llength $macros] $mean $count]
        }
    }
}

puts "sessions took [expr {[clock seconds] - $start}] s"
finish
