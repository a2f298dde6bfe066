`timescale 1ps/1ps

// event count to the ring, CTRL to the core
bind mts_slice_control mts_cdc_watch #(
    .WIDTH (32)
) u_events_watch (
    .dst_clk      (ring_clk),
    .dst_rst      (ring_rst),
    .req          (u_events.req),
    .first_stage  (u_events.u_req_sync.stage1),
    .second_stage (u_events.u_req_sync.stage2),
    .capture      (u_events.req_rise && !ring_rst),
    .source       (u_events.shadow)
);

bind mts_slice_control mts_cdc_watch #(
    .WIDTH (32)
) u_config_watch (
    .dst_clk      (clk),
    .dst_rst      (rst),
    .req          (u_config.req),
    .first_stage  (u_config.u_req_sync.stage1),
    .second_stage (u_config.u_req_sync.stage2),
    .capture      (capture),
    .source       (ctrl)
);
