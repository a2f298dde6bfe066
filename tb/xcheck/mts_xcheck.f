rtl/macros/fakeregfile_64x64.v
rtl/macros/fakeregfile_128x64.v
tb/cells/ICGx1_ASAP7_75t_L.v
rtl/common/mts_sync2.v
rtl/common/mts_reset_sync.v
rtl/common/mts_clock_gate.v
rtl/common/mts_cdc_bus.v
rtl/common/mts_cdc_config.v
rtl/common/mts_ring_node.v
rtl/common/mts_park_ram.v
rtl/common/mts_bank_ram.v
-y rtl/hub
-y rtl/slice
-y rtl/top
+libext+.v
tb/xcheck/mts_xcheck_tb.sv
tb/unit/mts_cdc_watch.sv
tb/unit/mts_hub_watch.sv
tb/unit/mts_slice_watch.sv
