set design mts_slice
set macro_masters {fakeregfile_128x64}
set block_views {}

# floorplan
set die_area {0 0 61.182 145.8}
set core_area {1.08 1.08 60.102 144.72}
set utilization_target 62
set macro_halo 1.0
set pin_layers {M4 M5}
set signal_layers M2-M6
set clock_layers M4-M6

# scan
set scan_chains {clk 6 ring_clk 1}
set scan_first 0
set scan_limit 950
set scan_last_excluded {*stage1*}

# placement
set place_density 0.70

# layout checks
set top_routing_layer M6
set macro_facing inward
set pin_sides {
    key_* south credit* south res_* south init_done south
    clk north rst_n north scan_en north test_mode north slice_id* north ring_rst_n north ring_clk north
    ring_in* west scan_in* west ring_out* east scan_out* east
}
