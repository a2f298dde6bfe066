{
  "top": "mts_top",
  "files": [
    "build/eco/tree/rtl/common/mts_bank_ram.v",
    "build/eco/tree/rtl/common/mts_cdc_bus.v",
    "build/eco/tree/rtl/common/mts_cdc_config.v",
    "build/eco/tree/rtl/common/mts_clock_gate.v",
    "build/eco/tree/rtl/common/mts_park_ram.v",
    "build/eco/tree/rtl/common/mts_reset_sync.v",
    "build/eco/tree/rtl/common/mts_ring_node.v",
    "build/eco/tree/rtl/common/mts_sync2.v",
    "build/eco/tree/rtl/hub/mts_hub.v",
    "build/eco/tree/rtl/hub/mts_hub_egress.v",
    "build/eco/tree/rtl/hub/mts_hub_ingress.v",
    "build/eco/tree/rtl/hub/mts_hub_park.v",
    "build/eco/tree/rtl/hub/mts_hub_regs.v",
    "build/eco/tree/rtl/hub/mts_hub_result_queue.v",
    "build/eco/tree/rtl/hub/mts_hub_tod.v",
    "build/eco/tree/rtl/slice/mts_slice.v",
    "build/eco/tree/rtl/slice/mts_slice_banks.v",
    "build/eco/tree/rtl/slice/mts_slice_control.v",
    "build/eco/tree/rtl/slice/mts_slice_fifo.v",
    "build/eco/tree/rtl/slice/mts_slice_group.v",
    "build/eco/tree/rtl/slice/mts_slice_lanes.v",
    "build/eco/tree/rtl/slice/mts_slice_merge.v",
    "build/eco/tree/rtl/top/mts_top.v",
    "build/eco/tree/rtl/top/mts_top_ring_node.v",
    "build/eco/tree/rtl/top/mts_top_spine_hub.v",
    "build/eco/tree/rtl/top/mts_top_spine_slice.v",
    "build/eco/tree/rtl/top/mts_top_tod_counter.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    },
    {
      "port": "ring_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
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
    "top": "mts_tb",
    "files": [
      "build/eco/tree/tb/mts_model.sv",
      "build/eco/tree/tb/mts_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=peak",
      "+test=idle",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=backpressure",
      "+test=sessions +eco=groups",
      "+test=order",
      "+test=time",
      "+test=ring",
      "+test=single_slice",
      "+test=random +eco=switch"
    ]
  },
  "spec": "build/eco/tree/doc/specification.rst",
  "model": "build/eco/tree/tb/mts_model.sv",
  "macros": [
    "mts_hub",
    "mts_slice",
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mts_top/setup.tcl",
    "sdc": [
      "constraints/mts_top.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
