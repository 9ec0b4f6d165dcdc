# Fill handling of the ECN patch

# Take every filler out, keeping its name, master, place and orientation
proc take_fillers {} {
    set fillers {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
            lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
            odb::dbInst_destroy $inst
        }
    }
    return $fillers
}

# Put back every filler that no new cell covers, then fill the gaps that are left
# The fillers under new cells are returned by name.
proc put_back_fillers {fillers new_cells} {
    set block [ord::get_db_block]
    set rows [dict create]
    foreach inst $new_cells {
        set box [$inst getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
    }
    set restored 0
    set dropped {}
    foreach filler $fillers {
        lassign $filler name master x y orient
        set master_object [[ord::get_db] findMaster $master]
        set x2 [expr {$x + [$master_object getWidth]}]
        set covered 0
        if {[dict exists $rows $y]} {
            foreach span [dict get $rows $y] {
                lassign $span x1 x3
                if {$x < $x3 && $x1 < $x2} {
                    set covered 1
                    break
                }
            }
        }
        if {$covered} {
            lappend dropped $name
            continue
        }
        set inst [odb::dbInst_create $block $master_object $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr restored
    }
    filler_placement $::env(FILL_CELLS)
    puts "ecn: $restored fillers put back, [llength $dropped] under new cells"
    return $dropped
}
