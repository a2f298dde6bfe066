set_wire_rc -clock -layer M5

# the load registers of the time of day take their enable from a port
split_leaf_gates {u_tod.u_load_gate.*} 12 ICGx4_ASAP7_75t_L
detailed_placement

# the partitions are sinks whose own tree delay comes from their timing views;
# root gates stay where the RTL put them, one copy each
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer {*}[tree_options $clock_skew]

# each partition's registers with the top's, by the mean latency that its views were written with
balance_blocks [block_latencies $block_views] BUFx4_ASAP7_75t_L $block_aims
