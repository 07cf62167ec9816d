{
  "top": "gce_engine",
  "files": [
    "rtl/gce_pkg.sv",
    "rtl/gce_gf_pkg.sv",
    "rtl/gce_aes_round_a.sv",
    "rtl/gce_aes_round_b.sv",
    "rtl/gce_clock_gate.sv",
    "rtl/gce_clock_mux.sv",
    "rtl/gce_counter.sv",
    "rtl/gce_egress.sv",
    "rtl/gce_engine.sv",
    "rtl/gce_expander.sv",
    "rtl/gce_hash.sv",
    "rtl/gce_ingress.sv",
    "rtl/gce_label_store.sv",
    "rtl/gce_reorder.sv",
    "rtl/gce_reset_sync.sv",
    "rtl/gce_sbox_bottom.sv",
    "rtl/gce_sbox_top.sv",
    "rtl/gce_sequencer.sv",
    "rtl/gce_sram_128x64.sv",
    "rtl/gce_sram_256x128.sv",
    "rtl/gce_sram_64x256.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9375,
      "target_ns": 0.9375
    },
    {
      "port": "scan_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "gce_engine_tb",
    "files": [
      "macros/fakeram7_128x64.v",
      "macros/fakeram7_64x256.v",
      "macros/fakeram_256x128.v",
      "model/gce_model_pkg.sv",
      "tb/gce_tb_pkg.sv",
      "tb/gce_engine_tb.sv"
    ],
    "inc": [
      "tests/cases"
    ],
    "data": [],
    "seconds": 13,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=expand +seed=1",
      "+test=xor_chain +seed=1",
      "+test=same_bank +seed=1",
      "+test=wire_reuse +seed=1",
      "+test=window +seed=1",
      "+test=garbler +seed=1",
      "+test=backpressure +seed=1",
      "+test=illegal +seed=1",
      "+test=reconfig +seed=1",
      "+test=reset +seed=1",
      "+test=reset_random +seed=1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/gce_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_128x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/gce_engine_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
