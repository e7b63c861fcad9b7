{
  "top": "hiz_slice",
  "files": [
    "rtl/hiz_clock_gate.v",
    "rtl/hiz_sync.v",
    "rtl/hiz_bank_ram.v",
    "rtl/hiz_resid_ram.v",
    "rtl/hiz_ring_node.v",
    "rtl/hiz_tag.v",
    "rtl/hiz_update_pipe.v",
    "rtl/hiz_bank_xbar.v",
    "rtl/hiz_query_lane.v",
    "rtl/hiz_slice.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "hiz_slice_tb",
    "files": [
      "tb/models/icg_cell.v",
      "tb/hiz_ref_model.sv",
      "tb/hiz_slice_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=conflict+stress",
      "+test=alloc",
      "+test=ring",
      "+test=bucket",
      "+test=review",
      "+test=covered+stale +resid_unknown=ffffffff",
      "+test=reset +kind=core +verilator+rand+reset+2 +verilator+seed+11",
      "+test=reset +kind=ring +verilator+rand+reset+2 +verilator+seed+12",
      "+test=reset +kind=both +verilator+rand+reset+2 +verilator+seed+13",
      "+test=mixed +seed=1",
      "+test=mixed +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/hiz_ref_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/hiz_slice.sdc"
    ]
  },
  "goal": {
    "figure": "cull_rate_per_lane",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}