{
  "top": "xlat",
  "files": [
    "rtl/xlat_pkg.sv",
    "rtl/xlat_sync.sv",
    "rtl/xlat_reset_sync.sv",
    "rtl/xlat_clock_gate.sv",
    "rtl/xlat_tag_ram.sv",
    "rtl/xlat_context_ram.sv",
    "rtl/xlat_template_ram.sv",
    "rtl/xlat_payload_ram.sv",
    "rtl/xlat_ingress.sv",
    "rtl/xlat_payload_fifo.sv",
    "rtl/xlat_parser.sv",
    "rtl/xlat_lookup.sv",
    "rtl/xlat_head_builder.sv",
    "rtl/xlat_translator.sv",
    "rtl/xlat_encapsulator.sv",
    "rtl/xlat_head_queue.sv",
    "rtl/xlat_strip_aligner.sv",
    "rtl/xlat_patch.sv",
    "rtl/xlat_insert_aligner.sv",
    "rtl/xlat_egress.sv",
    "rtl/xlat_apb_slave.sv",
    "rtl/xlat_register_file.sv",
    "rtl/xlat.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "xlat_tb",
    "files": [
      "tb/models/xlat_model_faults_pkg.sv",
      "tb/models/ICGx1_ASAP7_75t_L.sv",
      "tb/models/fakeram7_256x34.sv",
      "tb/models/fakeram_256x128.sv",
      "tb/models/fakeram7_64x256.sv",
      "tb/models/fakeregfile_64x64.sv",
      "model/xlat_model.sv",
      "tests/cases/xlat_cases.sv",
      "tb/xlat_bench_if.sv",
      "tb/xlat_tb_pkg.sv",
      "tb/xlat_tb_tests.sv",
      "tb/xlat_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=exceptions",
      "+test=formats",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=tables",
      "+test=reset_clk",
      "+test=reset_apb",
      "+test=reset_both",
      "+test=registers",
      "+test=packet_limit"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/xlat_model.sv",
  "macros": [
    "fakeram7_256x34",
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/xlat_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ingress_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
