`timescale 1ps/1ps

// status counters to the ring, corrections to the core
bind mts_hub_regs mts_cdc_watch #(
    .WIDTH (256)
) u_status_watch (
    .dst_clk      (ring_clk),
    .dst_rst      (ring_rst),
    .req          (u_status.req),
    .first_stage  (u_status.u_req_sync.stage1),
    .second_stage (u_status.u_req_sync.stage2),
    .capture      (u_status.req_rise && !ring_rst),
    .source       (u_status.shadow)
);

bind mts_hub_regs mts_cdc_watch #(
    .WIDTH (128)
) u_config_watch (
    .dst_clk      (clk),
    .dst_rst      (rst),
    .req          (u_config.req),
    .first_stage  (u_config.u_req_sync.stage1),
    .second_stage (u_config.u_req_sync.stage2),
    .capture      (capture),
    .source       ({corr_ring[3], corr_ring[2], corr_ring[1], corr_ring[0]})
);
