{
  "top": "cvf_top",
  "files": [
    "rtl/lib/cvf_clock_gate.v",
    "rtl/lib/cvf_clock_mux.v",
    "rtl/lib/cvf_clock_out.v",
    "rtl/lib/cvf_reset_sync.v",
    "rtl/lib/cvf_sram_256x64.v",
    "rtl/lib/cvf_sync.v",
    "rtl/slice/cvf_blend.v",
    "rtl/slice/cvf_gate.v",
    "rtl/slice/cvf_gather.v",
    "rtl/slice/cvf_hist_window.v",
    "rtl/slice/cvf_slice.v",
    "rtl/slice/cvf_write_buffer.v",
    "rtl/top/cvf_pll.v",
    "rtl/top/cvf_addr_gen.v",
    "rtl/top/cvf_refill_seq.v",
    "rtl/top/cvf_frame_ctrl.v",
    "rtl/top/cvf_ring_node.v",
    "rtl/top/cvf_top.v"
  ],
  "inc": [
    "rtl/lib"
  ],
  "clocks": [
    {
      "port": "pll_ref_clk",
      "period_ns": 16.0,
      "target_ns": 16.0
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "scan_clk",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cvf_tb",
    "files": [
      "tb/cvf_tb_pkg.sv",
      "tb/cvf_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases/small"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=vectors",
      "+test=workload",
      "+test=residual",
      "+test=backpressure +seed=2",
      "+test=nohist",
      "+test=edges",
      "+test=reset_fuse",
      "+test=reset_ring",
      "+test=reset_both",
      "+test=commit",
      "+test=pll",
      "+test=ring"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/cvf_model.py",
  "macros": [
    "fakeram_256x64",
    "cvf_pll",
    "cvf_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "flow/top/cvf_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sustained_pixels_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
