# Clock tree preparation

set block [ord::get_db_block]

# Take the macros' clock pins off their nets
# The tree builder gives macros a tree of their own, clocked ahead of the registers that talk to them.
# They are hung on the register tree once it is built.
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getName] ni {clk rclk wclk}} {
            continue
        }
        lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
        $iterm disconnect
    }
}
puts "cts: [llength $::macro_clock_pins] macro clock pins taken off the tree"

# Free the template channel's clock rows
# The floorplan blocks them for placement, and flow/cts_post.tcl puts the templates' clock buffers there.
set templates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
        lappend templates [$inst getBBox]
    }
}
set channel_y [tcl::mathfunc::min {*}[lmap box $templates { $box yMin }]]
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box yMin] >= $channel_y} {
        odb::dbBlockage_destroy $blockage
        puts "cts: clock rows of the template channel freed"
    }
}
