{
  "top": "mts_slice",
  "files": [
    "rtl/common/mts_bank_ram.v",
    "rtl/common/mts_cdc_bus.v",
    "rtl/common/mts_cdc_config.v",
    "rtl/common/mts_clock_gate.v",
    "rtl/common/mts_park_ram.v",
    "rtl/common/mts_reset_sync.v",
    "rtl/common/mts_ring_node.v",
    "rtl/common/mts_sync2.v",
    "rtl/slice/mts_slice.v",
    "rtl/slice/mts_slice_banks.v",
    "rtl/slice/mts_slice_control.v",
    "rtl/slice/mts_slice_fifo.v",
    "rtl/slice/mts_slice_group.v",
    "rtl/slice/mts_slice_lanes.v",
    "rtl/slice/mts_slice_merge.v"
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
      "rtl/hub/mts_hub.v",
      "rtl/hub/mts_hub_egress.v",
      "rtl/hub/mts_hub_ingress.v",
      "rtl/hub/mts_hub_park.v",
      "rtl/hub/mts_hub_regs.v",
      "rtl/hub/mts_hub_result_queue.v",
      "rtl/hub/mts_hub_tod.v",
      "rtl/top/mts_top.v",
      "rtl/top/mts_top_ring_node.v",
      "rtl/top/mts_top_spine_hub.v",
      "rtl/top/mts_top_spine_slice.v",
      "rtl/top/mts_top_tod_counter.v",
      "tb/mts_model.sv",
      "tb/mts_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=peak",
      "+test=idle",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=backpressure",
      "+test=sessions",
      "+test=order",
      "+test=time",
      "+test=ring",
      "+test=single_slice",
      "+test=random"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/mts_model.sv",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mts_slice/setup.tcl",
    "sdc": [
      "constraints/mts_slice.sdc"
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
