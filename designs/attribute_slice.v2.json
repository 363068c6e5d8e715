{
  "top": "attribute_slice",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/common/record_memory.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/slot_regfile.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/common/tag_memory.sv",
    "rtl/slice/attribute_array.sv",
    "rtl/slice/attribute_slice.sv",
    "rtl/slice/entry_fifo.sv",
    "rtl/slice/fp32_adder.sv",
    "rtl/slice/fp32_align.sv",
    "rtl/slice/fp32_round.sv",
    "rtl/slice/fp_multiplier.sv",
    "rtl/slice/input_skid.sv",
    "rtl/slice/interpolator.sv",
    "rtl/slice/miss_buffer.sv",
    "rtl/slice/prefix_adder.sv",
    "rtl/slice/significand_multiplier.sv",
    "rtl/slice/slice_input.sv",
    "rtl/slice/slice_output.sv",
    "rtl/slice/tag_array.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "attribute_cache_tb",
    "files": [
      "rtl/top/attribute_cache.sv",
      "rtl/top/candidate_input.sv",
      "rtl/top/csr_block.sv",
      "rtl/top/distributor.sv",
      "rtl/top/fill_router.sv",
      "rtl/top/miss_arbiter.sv",
      "rtl/top/ordering_table.sv",
      "rtl/top/port_queue.sv",
      "rtl/top/replay_queue.sv",
      "rtl/top/ring_node.sv",
      "tb/attribute_cache_tb_pkg.sv",
      "tb/attribute_cache_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_slice0",
    "seconds": 30,
    "plusargs": [
      "+test=hits +seed=1",
      "+test=misses,miss_race +seed=1",
      "+test=same_ray +seed=1",
      "+test=east_stall +seed=1",
      "+test=full,wake_bound +seed=1",
      "+test=install +seed=1",
      "+test=bad_fill +seed=1",
      "+test=reset_core,reset_sweep +seed=1",
      "+test=latency,reset_ring +seed=1",
      "+test=registers +seed=1",
      "+test=workload +seed=1"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/attribute_cache_model.py",
  "macros": [
    "fakeram7_128x64",
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/attribute_slice.v2.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
