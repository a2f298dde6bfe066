set_wire_rc -clock -layer M5

set banks [detach_macro_clocks $macro_masters {rclk wclk}]

# root gates stay where the RTL put them, one copy each
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer {*}[tree_options $clock_skew]
attach_macro_clocks $banks $clock_root_buffer ICGx3_ASAP7_75t_L 3
detailed_placement
