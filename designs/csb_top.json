{
  "top": "csb_top",
  "files": [
    "rtl/csb_pkg.sv",
    "rtl/csb_sram_1r1w.sv",
    "rtl/csb_clock_gate.sv",
    "rtl/csb_sync.sv",
    "rtl/csb_reset_sync.sv",
    "rtl/csb_decoder.sv",
    "rtl/csb_onehot_select.sv",
    "rtl/csb_prefix_or.sv",
    "rtl/csb_round_robin.sv",
    "rtl/csb_ring_node.sv",
    "rtl/csb_context.sv",
    "rtl/csb_event_pipe.sv",
    "rtl/csb_open.sv",
    "rtl/csb_order.sv",
    "rtl/csb_commit.sv",
    "rtl/csb_cmpl_fifo.sv",
    "rtl/csb_poison_queue.sv",
    "rtl/csb_slice_regs.sv",
    "rtl/csb_slice.sv",
    "rtl/csb_skid_buffer.sv",
    "rtl/csb_pipe_stage.sv",
    "rtl/csb_ingress.sv",
    "rtl/csb_place_steer.sv",
    "rtl/csb_slice_switch.sv",
    "rtl/csb_merge.sv",
    "rtl/csb_top_regs.sv",
    "rtl/csb_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "ring_clk",
      "period_ns": 10,
      "target_ns": 10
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
    "top": "csb_tb",
    "files": [
      "tb/csb_ref_model.sv",
      "tb/csb_tb.sv"
    ],
    "inc": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=b2b",
      "+test=reuse",
      "+test=errors",
      "+test=poison",
      "+test=ring",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=fairness",
      "+test=random +seed=1",
      "+test=sweep"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/csb_ref_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_32x46",
    "csb_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/csb_top/config.mk",
    "sdc": [
      "constraints/csb_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_slice_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
