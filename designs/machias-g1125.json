{
  "top": "machias",
  "files": [
    "rtl/clock_gate.v",
    "rtl/engine_config.v",
    "rtl/engine_node.v",
    "rtl/engine_priority.v",
    "rtl/engine_regs.v",
    "rtl/engine_root.v",
    "rtl/engine_slot.v",
    "rtl/engine_sweep.v",
    "rtl/key_compact.v",
    "rtl/lookup_engine.v",
    "rtl/machias.v",
    "rtl/reset_sync.v",
    "rtl/ring_node.v",
    "rtl/secded_dec_header.v",
    "rtl/secded_dec_node.v",
    "rtl/secded_enc_entry.v",
    "rtl/secded_enc_header.v",
    "rtl/secded_enc_node.v",
    "rtl/sram_fs_bank.v",
    "rtl/sram_header.v",
    "rtl/sram_node.v",
    "rtl/sram_wc_bank.v",
    "rtl/sync_bit.v",
    "rtl/top_command_port.v",
    "rtl/top_consume_arbiter.v",
    "rtl/top_consumed_bits.v",
    "rtl/top_regs.v",
    "rtl/top_reset.v",
    "rtl/top_update_engine.v",
    "rtl/top_window.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.888,
      "target_ns": 0.888
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "machias_tb",
    "files": [
      "model/machias_model_pkg.sv",
      "tb/machias_tb.sv"
    ],
    "inc": [],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=consume",
      "+test=splits",
      "+test=fill",
      "+test=resets",
      "+test=ring",
      "+test=ecc",
      "+test=latency",
      "+test=xcheck",
      "+test=review +then=readback",
      "+test=tie",
      "+test=copies +then=header"
    ]
  },
  "spec": "doc/plan.rst",
  "model": null,
  "macros": [
    "lookup_engine",
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeregfile_32x46",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "tools/top.mk",
    "sdc": [
      "constraints/machias_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
