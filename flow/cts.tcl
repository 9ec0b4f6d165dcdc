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

