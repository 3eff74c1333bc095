{
  "top": "machias",
  "files": [
    "build/eco1/src/rtl/clock_gate.v",
    "build/eco1/src/rtl/engine_config.v",
    "build/eco1/src/rtl/engine_node.v",
    "build/eco1/src/rtl/engine_priority.v",
    "build/eco1/src/rtl/engine_regs.v",
    "build/eco1/src/rtl/engine_root.v",
    "build/eco1/src/rtl/engine_slot.v",
    "build/eco1/src/rtl/engine_sweep.v",
    "build/eco1/src/rtl/key_compact.v",
    "build/eco1/src/rtl/lookup_engine.v",
    "build/eco1/src/rtl/machias.v",
    "build/eco1/src/rtl/reset_sync.v",
    "build/eco1/src/rtl/ring_node.v",
    "build/eco1/src/rtl/secded_dec_node.v",
    "build/eco1/src/rtl/secded_enc_entry.v",
    "build/eco1/src/rtl/secded_enc_node.v",
    "build/eco1/src/rtl/sram_fs_bank.v",
    "build/eco1/src/rtl/sram_header.v",
    "build/eco1/src/rtl/sram_node.v",
    "build/eco1/src/rtl/sram_wc_bank.v",
    "build/eco1/src/rtl/sync_bit.v",
    "build/eco1/src/rtl/top_command_port.v",
    "build/eco1/src/rtl/top_consume_arbiter.v",
    "build/eco1/src/rtl/top_consumed_bits.v",
    "build/eco1/src/rtl/top_regs.v",
    "build/eco1/src/rtl/top_reset.v",
    "build/eco1/src/rtl/top_update_engine.v",
    "build/eco1/src/rtl/top_window.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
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
      "build/eco1/src/model/machias_model_pkg.sv",
      "build/eco1/src/tb/machias_tb.sv"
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
      "+test=review",
      "+test=tie",
      "+test=copies"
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
    "config": "tools/eco1.mk",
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
