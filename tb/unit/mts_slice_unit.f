--timescale 1ps/1ps
rtl/macros/fakeregfile_128x64.v
tb/cells/ICGx1_ASAP7_75t_L.v
rtl/common/mts_bank_ram.v
rtl/common/mts_cdc_bus.v
rtl/common/mts_cdc_config.v
rtl/common/mts_clock_gate.v
rtl/common/mts_reset_sync.v
rtl/common/mts_ring_node.v
rtl/common/mts_sync2.v
rtl/slice/mts_slice_banks.v
rtl/slice/mts_slice_control.v
rtl/slice/mts_slice_fifo.v
rtl/slice/mts_slice_group.v
rtl/slice/mts_slice_lanes.v
rtl/slice/mts_slice_merge.v
rtl/slice/mts_slice.v
tb/unit/mts_slice_unit_tb.sv
tb/unit/mts_cdc_watch.sv
tb/unit/mts_slice_watch.sv
