set design mts_top
set macro_masters {}
set block_views {mts_hub mts_slice}

# floorplan
set die_area {0 0 494.64 247.32}
set core_area {1.08 1.08 493.56 246.24}
set spine_height 31.05
set north_height 8.1
set channel_width 10.8
set block_halo 1.08
set pin_layers {M4 M5}
set signal_layers M2-M7
set clock_layers M4-M7

# scan
set scan_chains {clk 5 ring_clk 1}
set scan_first 68
set scan_limit 950
set scan_last_excluded {*stage1*}

# placement
set place_density 0.60

# layout checks
set utilization_target {}
set macro_halo $block_halo
set top_routing_layer M7
set macro_facing any
set pin_sides {
    p*_desc_* south p*_hdr_* south tod_* north
    clk north rst_n north scan_en north test_mode north ring_rst_n north ring_clk north
    ring_in* west scan_in* west ring_out* east scan_out* east
}
