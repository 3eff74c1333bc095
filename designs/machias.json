{
  "top": "machias",
  "files": [
    "rtl/clock_gate.v", "rtl/sync_bit.v", "rtl/reset_sync.v", "rtl/ring_node.v",
    "rtl/secded_enc_entry.v", "rtl/secded_dec_entry.v", "rtl/secded_enc_node.v", "rtl/secded_dec_node.v",
    "rtl/key_compact.v", "rtl/key_expand.v",
    "rtl/sram_fs_bank.v", "rtl/sram_wc_bank.v", "rtl/sram_node.v", "rtl/sram_header.v",
    "rtl/lookup_engine.v",
    "rtl/machias.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.941, "target_ns": 0.941},
    {"port": "ring_clk", "period_ns": 4.0, "target_ns": 4.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": null,
  "spec": "doc/plan.rst",
  "model": null,
  "macros": ["lookup_engine", "fakeram_256x128", "fakeram7_64x256", "fakeregfile_32x46", "fakeram7_256x32"],
  "platform": "asap7",
  "flow": {"config": "tools/top.mk", "sdc": ["constraints/machias_func.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
