tb/cells/ICGx1_ASAP7_75t_L.v
rtl/macros/fakeregfile_64x64.v
rtl/macros/fakeregfile_128x64.v
rtl/common/mts_bank_ram.v
rtl/common/mts_cdc_bus.v
rtl/common/mts_cdc_config.v
rtl/common/mts_clock_gate.v
rtl/common/mts_park_ram.v
rtl/common/mts_reset_sync.v
rtl/common/mts_ring_node.v
rtl/common/mts_sync2.v
rtl/hub/mts_hub_tod.v
rtl/hub/mts_hub_ingress.v
rtl/hub/mts_hub_park.v
rtl/hub/mts_hub_result_queue.v
rtl/hub/mts_hub_egress.v
rtl/hub/mts_hub_regs.v
rtl/hub/mts_hub.v
tb/unit/mts_hub_unit_tb.sv
tb/unit/mts_cdc_watch.sv
tb/unit/mts_hub_watch.sv
