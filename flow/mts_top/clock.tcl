set_wire_rc -clock -layer M5

# the partitions are sinks whose own tree delay comes from their timing views;
# root gates stay where the RTL put them, one copy each
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer {*}[tree_options $clock_skew]
