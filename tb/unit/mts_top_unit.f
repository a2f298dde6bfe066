tb/cells/ICGx1_ASAP7_75t_L.v
rtl/common/mts_clock_gate.v
rtl/common/mts_ring_node.v
rtl/top/mts_top_tod_counter.v
rtl/top/mts_top_ring_node.v
rtl/top/mts_top_spine_hub.v
rtl/top/mts_top_spine_slice.v
tb/unit/mts_top_unit_tb.sv
