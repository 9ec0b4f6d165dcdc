# Synthesis of xlat

# Read the words of the command line
array set option {-threads 8 -effort medium}
foreach {key value} $argv {
    set option($key) $value
}
foreach key {-filelist -sdc -out -root} {
    if {![info exists option($key)]} {
        error "synth.tcl: $key is missing"
    }
}
set root $option(-root)
set out $option(-out)
file mkdir $out
set_thread_count $option(-threads)

# Read the slow corner, LVT first for the units
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {LVT RVT SLVT} {
    foreach group {INVBUF_${flavour}_SS_nldm_220122.lib.gz SIMPLE_${flavour}_SS_nldm_211120.lib.gz
                   AO_${flavour}_SS_nldm_211120.lib.gz OA_${flavour}_SS_nldm_211120.lib.gz
                   SEQ_${flavour}_SS_nldm_220123.lib} {
        read_liberty $lib_dir/asap7sc7p5t_[subst $group]
    }
}

# Read the macro views last
foreach macro {fakeram7_256x34 fakeram_256x128 fakeram7_64x256 fakeregfile_64x64} {
    read_liberty $lib_dir/$macro.lib
}

# Bar cells that the scan swap cannot replace
# Plain rising flops become SDFH after the floorplan, so every other register kind stays out.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQ* DHL* DLL*}

# Keep LVT the main flavour, with RVT flops
# Priced by leakage, RVT would take over nine cells in ten. LVT flops, though, drew three times the clock
# power of RVT ones and pushed the early drop past its limit, so the flops alone stay RVT.
set_dont_use {*_ASAP7_75t_R DFFHQN*_ASAP7_75t_L DFFHQN*_ASAP7_75t_SL}
unset_dont_use {DFFHQN*_ASAP7_75t_R}

# Read the technology for wire estimates
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef -tech $lef_dir/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram7_256x34 fakeram_256x128 fakeram7_64x256 fakeregfile_64x64} {
    read_lef $lef_dir/$macro.lef
}

# Keep every register of the source
# The register check of sign-off pairs flops by name, so constant and equal registers must survive.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# Name the sources from the file list
set sources {}
set list [open $option(-filelist)]
foreach line [split [read $list] \n] {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} {
        continue
    }
    if {[file pathtype $line] ne "absolute"} {
        set line [file join $root $line]
    }
    lappend sources $line
}
close $list
puts "synth: [llength $sources] source files"
read_rtl -top xlat -include $root/rtl {*}$sources

# Read the constraints
read_sdc -read_dir /opt/signoff -read_dir [file dirname $option(-sdc)] $option(-sdc)

# Build the netlist with stages for equivalence checking
file delete -force $out/stages $out/hints
synthesize -effort $option(-effort) -stages $out/stages
write_hints $out/hints

# Write netlist and reports
write_netlist $out/xlat.v
write_register_record $out/registers.txt
report_results > $out/results.txt
report_results
report_estimate > $out/estimate.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
report_wns
report_tns
