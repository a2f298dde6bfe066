--timescale 1ps/1ps
rtl/common/mts_sync2.v
rtl/common/mts_reset_sync.v
rtl/common/mts_cdc_bus.v
rtl/common/mts_cdc_config.v
tb/unit/mts_cdc_watch.sv
tb/unit/mts_cdc_unit_tb.sv
