# Layout picture of a saved stage

set stage $::env(XLAT_STAGE)
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(RESULTS_DIR)/$stage.def

# Draw the whole die, then the cells without the power grid
set out $::env(XLAT_REPORTS)
save_image -resolution 0.1 $out/${stage}.png
save_image -resolution 0.1 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $out/${stage}_cells.png
puts "picture: $out/${stage}.png and ${stage}_cells.png"
