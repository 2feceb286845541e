{
  "top": "texel_cache",
  "files": [
    "rtl/macros/fakeram7_64x256.sv",
    "rtl/macros/fakeregfile_64x64.sv",
    "rtl/texel_data_ram.sv",
    "rtl/texel_fifo_ram.sv",
    "rtl/texel_clock_gate.sv",
    "rtl/texel_sync.sv",
    "rtl/texel_bank_datapath.sv",
    "rtl/texel_bank_lookup.sv",
    "rtl/texel_bank_lookup_queue.sv",
    "rtl/texel_bank_miss_queue.sv",
    "rtl/texel_bank_tag_set.sv",
    "rtl/texel_bank.sv",
    "rtl/texel_cache_bank_queue.sv",
    "rtl/texel_cache_counters.sv",
    "rtl/texel_cache_fifo.sv",
    "rtl/texel_cache_fill.sv",
    "rtl/texel_cache_handshake.sv",
    "rtl/texel_cache_head.sv",
    "rtl/texel_cache_merge.sv",
    "rtl/texel_cache_miss_arbiter.sv",
    "rtl/texel_cache_output.sv",
    "rtl/texel_cache_request.sv",
    "rtl/texel_cache_ring_node.sv",
    "rtl/texel_cache.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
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
    "top": "texel_cache_tb",
    "files": [
      "tb/texel_tb_pkg.sv",
      "tb/texel_l2_model.sv",
      "tb/texel_ring_agent.sv",
      "tb/texel_cache_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 2,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=conflicts",
      "+test=backpressure",
      "+test=invalidate",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=ring_regs",
      "+test=fill_read",
      "+test=credits",
      "+test=ctrl_window",
      "+test=ctrl_reset"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/texel_ref.py",
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_64x64",
    "texel_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/texel_cache.mk",
    "sdc": [
      "constraints/texel_cache.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hit_quads_per_kcycle",
    "claimed": 1000
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
