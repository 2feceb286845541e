{
  "top": "texel_bank",
  "files": [
    "rtl/macros/fakeram7_64x256.sv",
    "rtl/texel_data_ram.sv",
    "rtl/texel_clock_gate.sv",
    "rtl/texel_bank_datapath.sv",
    "rtl/texel_bank_lookup.sv",
    "rtl/texel_bank_lookup_queue.sv",
    "rtl/texel_bank_miss_queue.sv",
    "rtl/texel_bank_tag_set.sv",
    "rtl/texel_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "texel_cache_tb",
    "files": [
      "rtl/macros/fakeregfile_64x64.sv",
      "rtl/texel_fifo_ram.sv",
      "rtl/texel_sync.sv",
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
      "rtl/texel_cache.sv",
      "tb/texel_tb_pkg.sv",
      "tb/texel_l2_model.sv",
      "tb/texel_ring_agent.sv",
      "tb/texel_cache_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 2,
    "timescale": "1ns/1ps",
    "instance": "dut.u_bank0",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=conflicts",
      "+test=backpressure",
      "+test=invalidate",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=ring_regs",
      "+test=fill_read"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/texel_ref.py",
  "macros": [
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/texel_bank/setup.tcl",
    "sdc": [
      "constraints/texel_bank.func.sdc"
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
