set design mts_hub
set macro_masters {fakeregfile_64x64}
set block_views {}

# floorplan
set die_area {0 0 492.48 60.21}
set core_area {1.08 1.08 491.4 59.13}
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

# layout checks
set top_routing_layer M6
set macro_facing apart
set pin_sides {
    p*_desc_* south p*_hdr_* south
    key_* north credit* north res_* north slice_ready* north tod_* north
    clk north rst_n north scan_en north test_mode north ring_rst_n north ring_clk north
    ring_in* west scan_in* west ring_out* east scan_out* east
}
