{
  "top": "attribute_cache",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/tag_memory.sv",
    "rtl/common/record_memory.sv",
    "rtl/common/slot_regfile.sv",
    "rtl/slice/attribute_slice.sv",
    "rtl/top/attribute_cache.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 1.176, "target_ns": 1.176},
    {"port": "clk_ring", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_ring_n", "active": "low", "sync": false}],
  "bench": null,
  "spec": "doc/plan.rst",
  "model": "model/attribute_cache_model.py",
  "macros": ["fakeram7_128x64", "fakeram_256x128", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/attribute_cache.func.sdc"]},
  "goal": {"figure": "bench_throughput", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
