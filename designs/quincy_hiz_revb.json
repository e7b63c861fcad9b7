{
  "top": "quincy_hiz",
  "files": [
    "build/revb/rtl/hiz_clock_gate.v",
    "build/revb/rtl/hiz_sync.v",
    "build/revb/rtl/hiz_bank_ram.v",
    "build/revb/rtl/hiz_resid_ram.v",
    "build/revb/rtl/hiz_ring_node.v",
    "build/revb/rtl/hiz_tag.v",
    "build/revb/rtl/hiz_update_pipe.v",
    "build/revb/rtl/hiz_bank_xbar.v",
    "build/revb/rtl/hiz_query_lane.v",
    "build/revb/rtl/hiz_slice.v",
    "build/revb/rtl/quincy_hiz.v"
  ],
  "inc": [
    "build/revb/rtl"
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
    "top": "quincy_hiz_tb",
    "files": [
      "build/revb/tb/models/icg_cell.v",
      "build/revb/tb/hiz_ref_model.sv",
      "build/revb/tb/quincy_hiz_tb.sv"
    ],
    "inc": [
      "build/revb/tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=order",
      "+test=mapping",
      "+test=mixed +seed=1",
      "+test=ring",
      "+test=sets",
      "+test=edges",
      "+test=kill",
      "+test=stress",
      "+test=reset +kind=core +verilator+rand+reset+2 +verilator+seed+21",
      "+test=reset +kind=ring +verilator+rand+reset+2 +verilator+seed+22",
      "+test=reset +kind=both +verilator+rand+reset+2 +verilator+seed+23"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/revb/tb/hiz_ref_model.sv",
  "macros": [
    "hiz_slice",
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/quincy_hiz.sdc"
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