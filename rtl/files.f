rtl/xlat_pkg.sv
rtl/xlat_sync.sv
rtl/xlat_reset_sync.sv
rtl/xlat_clock_gate.sv
rtl/xlat_tag_ram.sv
rtl/xlat_context_ram.sv
rtl/xlat_template_ram.sv
rtl/xlat_payload_ram.sv
rtl/xlat_ingress.sv
rtl/xlat_payload_fifo.sv
rtl/xlat_parser.sv
rtl/xlat_lookup.sv
rtl/xlat_head_builder.sv
rtl/xlat_translator.sv
rtl/xlat_encapsulator.sv
rtl/xlat_head_queue.sv
rtl/xlat_strip_aligner.sv
rtl/xlat_patch.sv
rtl/xlat_insert_aligner.sv
rtl/xlat_egress.sv
rtl/xlat_apb_slave.sv
rtl/xlat_register_file.sv
rtl/xlat.sv
