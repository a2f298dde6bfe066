set design mts_top
set macro_masters {}
set block_views {mts_hub mts_slice}

# floorplan
set die_area {0 0 416.232 209.52}
set core_area {1.296 1.08 414.936 208.44}
set south_height 5.4
set spine_height 31.05
set north_height 4.86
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

# clock tree
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_skew 30

# Aims of the partitions' registers against the top's own, in ps, as the flow times them with
# the partitions' views. In flat timing the slices' registers sit 6.3 ps later than the views'
# mean latencies say and the hub's 3.0 ps, the slices land up to 3.9 ps earlier against the top
# at FF than at SS, and the hub 7.0 ps later, so the slices are aimed 1 ps late and the hub
# 3.5 ps early in flat timing at SS.
set block_aims {u_hub -6.5 u_slice* -5.3}

# repair, in ps
# Paths into and out of the partitions read up to 20 ps worse flat than through
# the partitions' timing views, so the top repairs setup with that much in hand.
set setup_margin 20
# Just under 0, which ends the repair's padding of ends that meet hold narrowly: on the
# routed top it took 1,867 buffers and the setup slack of the pipe inputs with them.
set hold_margin -0.01
# the final extraction read the pipe inputs 2.5 ps short of a repair to 0
set final_setup_margin 5

# routing
set route_adjustment {M2-M7 0.25}

# static drop estimate: activity of the inputs, and where the grid is fed
set ir_activity 0.2
set ir_feed M9

# layout checks
set die_aspect {1.9 2.1}
set channel_master mts_slice
set channel_limit 12.0
set utilization_target {}
set macro_halo $block_halo
set top_routing_layer M7
set macro_facing any
set pin_sides {
    p*_desc_* south p*_hdr_* south tod_* north
    clk north rst_n north scan_en north test_mode north ring_rst_n north ring_clk north
    ring_in* west scan_in* west ring_out* east scan_out* east
}
