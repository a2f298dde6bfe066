set design mts_hub
set macro_masters {fakeregfile_64x64}
set block_views {}

# floorplan
set die_area {0 0 413.64 71.28}
set core_area {1.08 1.08 412.56 70.2}
set utilization_target 64
set macro_halo 1.0
set pin_layers {M4 M5}
set signal_layers M2-M6
set clock_layers M4-M6

# scan
set scan_chains {clk 39 ring_clk 1}
set scan_first 0
set scan_limit 950
set scan_last_excluded {*stage1*}

# placement
set place_density 0.72

# clock tree
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_skew 25

# repair, in ps
# A partition keeps hold in hand for the flat timing, which reads a few ps worse.
set setup_margin 5
set hold_margin 6

# routing
# M6 over the parking macros carries the spine wires that cross them alone,
# and the detailed route closed clean there with less of it held back.
set route_adjustment {M2-M6 0.25 M6 0.10}

# static drop estimate: activity of the inputs, and where the grid is fed
set ir_activity 0.2
set ir_feed ports

# layout checks
set top_routing_layer M6
set macro_facing apart
set pin_sides {
    p*_desc_* south p*_hdr_* south
    key_* north credit* north res_* north slice_ready* north tod_* north
    clk north rst_n north scan_en north test_mode north ring_rst_n north ring_clk north
    ring_in* north scan_in* north ring_out* north scan_out* north
}
