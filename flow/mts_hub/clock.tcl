set_wire_rc -clock -layer M5

set parking [detach_macro_clocks $macro_masters {rclk wclk}]

# root gates stay where the RTL put them, one copy each
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer {*}[tree_options $clock_skew]
attach_macro_clocks $parking $clock_root_buffer
detailed_placement
