# Layout picture of a saved stage

set stage $::env(XLAT_STAGE)
set def $::env(RESULTS_DIR)/$stage.def
if {![file exists $def]} {
    error "picture: $def is missing"
}
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $def

# Draw the whole die, then the cells without the power grid
set out $::env(XLAT_REPORTS)
save_image -resolution 0.1 $out/${stage}.png
save_image -resolution 0.1 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $out/${stage}_cells.png
puts "picture: $out/${stage}.png and ${stage}_cells.png"

# Turn a PPM picture into a PNG on a palette of 216 colours
# The viewer blends tens of thousands of shades, which gave PNG files of 450 to 700 kB at 800 pixels. Rounding
# every channel to six levels keeps the colours apart and cuts the files to a fifth or less.
proc write_palette_png {ppm png} {
    set in [open $ppm rb]
    set data [read $in]
    close $in
    file delete $ppm
    if {![regexp {^P6\s+(\d+)\s+(\d+)\s+255\s} $data header width height]} {
        error "picture: $ppm is not an 8-bit PPM"
    }
    binary scan [string range $data [string length $header] end] cu* bytes
    set indices {}
    foreach {red green blue} $bytes {
        lappend indices [expr {(($red + 25) / 51) * 36 + (($green + 25) / 51) * 6 + ($blue + 25) / 51}]
    }
    set rows ""
    for {set y 0} {$y < $height} {incr y} {
        set row [lrange $indices [expr {$y * $width}] [expr {($y + 1) * $width - 1}]]
        append rows [binary format cu* [linsert $row 0 0]]
    }
    set palette ""
    for {set index 0} {$index < 216} {incr index} {
        append palette [binary format cu3 [list [expr {$index / 36 * 51}] [expr {$index / 6 % 6 * 51}] \
            [expr {$index % 6 * 51}]]]
    }
    set software "Software\0flow/[file tail [info script]] in OpenROAD"
    set out [open $png wb]
    puts -nonewline $out "\x89PNG\r\n\x1a\n"
    foreach {type body} [list IHDR [binary format IIccccc $width $height 8 3 0 0 0] PLTE $palette \
            tEXt $software IDAT [zlib compress $rows 9] IEND ""] {
        puts -nonewline $out [binary format I [string length $body]]$type$body[binary format I [zlib crc32 $type$body]]
    }
    close $out
    puts "picture: $png, [file size $png] bytes"
}

# Draw the units of the final layout and the congestion at global route
set here [file dirname [file normalize [info script]]]
if {$stage eq "6_final"} {
    source $here/picture_units.tcl
}
if {$stage eq "5_1_grt"} {
    source $here/picture_congestion.tcl
}
