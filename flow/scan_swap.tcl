# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Make sure scan_en has a net
set scan_en [$block findBTerm scan_en]
if {$scan_en eq "NULL"} {
    error "scan_swap: the design has no scan_en port"
}
set scan_en_net [$scan_en getNet]
if {$scan_en_net eq "NULL"} {
    set scan_en_net [odb::dbNet_create $block scan_en]
    $scan_en connect $scan_en_net
}

# Swap plain rising flops for their scan twins
# SDFH stores D through QN as DFFHQN does, so function and polarity stay; only SE and SI are new.
set swapped 0
set kept_other [dict create]
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive flavour]} {
        if {[regexp {^(DFF|SDF|DHL|DLL)} $master_name]} {
            dict incr kept_other $master_name
        }
        continue
    }

    # Replace the instance under its own name
    # swapMaster refuses masters with other pins, so the twin is made anew and wired as the flop was.
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_${flavour}]
    if {$twin eq "NULL"} {
        error "scan_swap: $master_name of [$inst getName] has no twin"
    }
    set name [$inst getName]
    set wiring {}
    foreach pin {CLK D QN} {
        lappend wiring $pin [[$inst findITerm $pin] getNet]
    }
    $inst rename ${name}__plain
    set flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $wiring {
        if {$net ne "NULL"} {
            [$flop findITerm $pin] connect $net
        }
    }
    [$flop findITerm SE] connect $scan_en_net
    odb::dbInst_destroy $inst
    incr swapped
}

puts "scan_swap: $swapped flops swapped to SDFH"

# Stop on any other register, since every flop must join a chain
dict for {master count} $kept_other {
    puts "scan_swap: $count of $master have no scan twin"
}
if {[dict size $kept_other]} {
    error "scan_swap: registers without a scan twin are left"
}
