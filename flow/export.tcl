# Stage export as DEF and Verilog

set stage $::env(XLAT_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
write_def $::env(RESULTS_DIR)/$stage.def
write_verilog $::env(RESULTS_DIR)/$stage.v
puts "export: $stage.def and $stage.v written"
