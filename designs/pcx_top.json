{
  "top": "pcx_top",
  "files": [
    "rtl/pcx_pkg.sv",
    "rtl/pcx_sync.sv",
    "rtl/pcx_clock_gate.sv",
    "rtl/pcx_ring_node.sv",
    "rtl/pcx_factor.sv",
    "rtl/pcx_ingress.sv",
    "rtl/pcx_sram.sv",
    "rtl/pcx_queue.sv",
    "rtl/pcx_send.sv",
    "rtl/pcx_egress.sv",
    "rtl/pcx_slice_regs.sv",
    "rtl/pcx_slice.sv",
    "rtl/pcx_clock_mux.sv",
    "rtl/pcx_reset_sync.sv",
    "rtl/pcx_reset_pipe.sv",
    "rtl/pcx_rank.sv",
    "rtl/pcx_sequencer.sv",
    "rtl/pcx_xbar_station.sv",
    "rtl/pcx_crossbar.sv",
    "rtl/pcx_top_regs.sv",
    "rtl/pcx_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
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
    "top": "pcx_tb",
    "files": [
      "tb/pcx_tb_pkg.sv",
      "tb/pcx_hull_stage.sv",
      "tb/pcx_tessellator.sv",
      "tb/pcx_ring_requester.sv",
      "tb/pcx_scoreboard.sv",
      "tb/pcx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=random",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_both +verilator+rand+reset+2",
      "+test=ring",
      "+test=ring_mode",
      "+test=wrap",
      "+test=factor",
      "+test=review",
      "+test=murphi"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/pcx_model.py",
  "macros": [
    "fakeram7_64x256",
    "pcx_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/pcx_top_func.sdc"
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
