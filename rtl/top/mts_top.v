module mts_top (
    input  wire         clk,
    input  wire         ring_clk,
    input  wire         rst_n,
    input  wire         ring_rst_n,
    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [73:0]  scan_in,
    output wire [73:0]  scan_out,
    input  wire         p0_desc_valid,
    input  wire [127:0] p0_desc_data,
    output wire         p0_desc_ready,
    output wire         p0_hdr_valid,
    output wire [255:0] p0_hdr_data,
    output wire [127:0] p0_hdr_desc,
    input  wire         p0_hdr_ready,
    input  wire         p1_desc_valid,
    input  wire [127:0] p1_desc_data,
    output wire         p1_desc_ready,
    output wire         p1_hdr_valid,
    output wire [255:0] p1_hdr_data,
    output wire [127:0] p1_hdr_desc,
    input  wire         p1_hdr_ready,
    input  wire         p2_desc_valid,
    input  wire [127:0] p2_desc_data,
    output wire         p2_desc_ready,
    output wire         p2_hdr_valid,
    output wire [255:0] p2_hdr_data,
    output wire [127:0] p2_hdr_desc,
    input  wire         p2_hdr_ready,
    input  wire         p3_desc_valid,
    input  wire [127:0] p3_desc_data,
    output wire         p3_desc_ready,
    output wire         p3_hdr_valid,
    output wire [255:0] p3_hdr_data,
    output wire [127:0] p3_hdr_desc,
    input  wire         p3_hdr_ready,
    input  wire         tod_load,
    input  wire [47:0]  tod_sec,
    input  wire [29:0]  tod_ns,
    input  wire [31:0]  tod_incr,
    input  wire [47:0]  ring_in,
    output wire [47:0]  ring_out
);

    wire          core_rst;
    wire          ring_rst;

    wire [47:0]   time_sec;
    wire [29:0]   time_ns;
    wire          time_step;

    wire [3:0]    hub_key_valid;
    wire [179:0]  hub_key_data;
    wire [15:0]   hub_res_valid;
    wire [1023:0] hub_res_data;
    wire [15:0]   hub_credit;
    wire [3:0]    hub_slice_ready;

    wire [3:0]    spine_key_valid;
    wire [179:0]  spine_key_data;
    wire [15:0]   spine_res_valid;
    wire [1023:0] spine_res_data;
    wire [15:0]   spine_credit;
    wire [3:0]    spine_init_done;

    wire [15:0]   slice_key_valid;
    wire [719:0]  slice_key_data;
    wire [15:0]   slice_res_valid;
    wire [1023:0] slice_res_data;
    wire [15:0]   slice_credit;
    wire [3:0]    slice_init_done;

    wire [47:0]   ring_node0_out;
    wire [47:0]   ring_hub_out;
    wire [47:0]   ring_slice0_out;
    wire [47:0]   ring_slice1_out;
    wire [47:0]   ring_slice2_out;

    // the top's own chains are stitched after placement
    assign scan_out[73:68] = 6'd0;

    // resets of the top's own logic
    mts_reset_sync u_core_reset (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .rst       (core_rst)
    );

    mts_reset_sync u_ring_reset (
        .clk       (ring_clk),
        .rst_n     (ring_rst_n),
        .test_mode (test_mode),
        .rst       (ring_rst)
    );

    // time of day
    mts_top_tod_counter u_tod (
        .clk       (clk),
        .rst       (core_rst),
        .scan_en   (scan_en),
        .tod_load  (tod_load),
        .tod_sec   (tod_sec),
        .tod_ns    (tod_ns),
        .tod_incr  (tod_incr),
        .time_sec  (time_sec),
        .time_ns   (time_ns),
        .time_step (time_step)
    );

    // ring node 0
    mts_top_ring_node u_node0 (
        .ring_clk (ring_clk),
        .ring_rst (ring_rst),
        .scan_en  (scan_en),
        .ring_in  (ring_in),
        .ring_out (ring_node0_out)
    );

    // hub
    mts_hub u_hub (
        .clk           (clk),
        .ring_clk      (ring_clk),
        .rst_n         (rst_n),
        .ring_rst_n    (ring_rst_n),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (scan_in[39:0]),
        .scan_out      (scan_out[39:0]),
        .p0_desc_valid (p0_desc_valid),
        .p0_desc_data  (p0_desc_data),
        .p0_desc_ready (p0_desc_ready),
        .p0_hdr_valid  (p0_hdr_valid),
        .p0_hdr_data   (p0_hdr_data),
        .p0_hdr_desc   (p0_hdr_desc),
        .p0_hdr_ready  (p0_hdr_ready),
        .p1_desc_valid (p1_desc_valid),
        .p1_desc_data  (p1_desc_data),
        .p1_desc_ready (p1_desc_ready),
        .p1_hdr_valid  (p1_hdr_valid),
        .p1_hdr_data   (p1_hdr_data),
        .p1_hdr_desc   (p1_hdr_desc),
        .p1_hdr_ready  (p1_hdr_ready),
        .p2_desc_valid (p2_desc_valid),
        .p2_desc_data  (p2_desc_data),
        .p2_desc_ready (p2_desc_ready),
        .p2_hdr_valid  (p2_hdr_valid),
        .p2_hdr_data   (p2_hdr_data),
        .p2_hdr_desc   (p2_hdr_desc),
        .p2_hdr_ready  (p2_hdr_ready),
        .p3_desc_valid (p3_desc_valid),
        .p3_desc_data  (p3_desc_data),
        .p3_desc_ready (p3_desc_ready),
        .p3_hdr_valid  (p3_hdr_valid),
        .p3_hdr_data   (p3_hdr_data),
        .p3_hdr_desc   (p3_hdr_desc),
        .p3_hdr_ready  (p3_hdr_ready),
        .key_valid     (hub_key_valid),
        .key_data      (hub_key_data),
        .res_valid     (hub_res_valid),
        .res_data      (hub_res_data),
        .credit        (hub_credit),
        .slice_ready   (hub_slice_ready),
        .tod_sec       (time_sec),
        .tod_ns        (time_ns),
        .tod_step      (time_step),
        .ring_in       (ring_node0_out),
        .ring_out      (ring_hub_out)
    );

    // spine, hub end
    mts_top_spine_hub u_spine_hub (
        .clk             (clk),
        .rst             (core_rst),
        .scan_en         (scan_en),
        .hub_key_valid   (hub_key_valid),
        .hub_key_data    (hub_key_data),
        .key_valid       (spine_key_valid),
        .key_data        (spine_key_data),
        .res_valid       (spine_res_valid),
        .res_data        (spine_res_data),
        .credit          (spine_credit),
        .slice_ready     (spine_init_done),
        .hub_res_valid   (hub_res_valid),
        .hub_res_data    (hub_res_data),
        .hub_credit      (hub_credit),
        .hub_slice_ready (hub_slice_ready)
    );

    // slice 0
    mts_top_spine_slice u_spine_slice0 (
        .clk             (clk),
        .rst             (core_rst),
        .scan_en         (scan_en),
        .key_valid       (spine_key_valid),
        .key_data        (spine_key_data),
        .slice_key_valid (slice_key_valid[3:0]),
        .slice_key_data  (slice_key_data[179:0]),
        .slice_res_valid (slice_res_valid[3:0]),
        .slice_res_data  (slice_res_data[255:0]),
        .slice_credit    (slice_credit[3:0]),
        .slice_init_done (slice_init_done[0]),
        .res_valid       (spine_res_valid[3:0]),
        .res_data        (spine_res_data[255:0]),
        .credit          (spine_credit[3:0]),
        .init_done       (spine_init_done[0])
    );

    mts_slice u_slice0 (
        .clk        (clk),
        .ring_clk   (ring_clk),
        .rst_n      (rst_n),
        .ring_rst_n (ring_rst_n),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .scan_in    (scan_in[46:40]),
        .scan_out   (scan_out[46:40]),
        .slice_id   (2'd0),
        .key_valid  (slice_key_valid[3:0]),
        .key_data   (slice_key_data[179:0]),
        .res_valid  (slice_res_valid[3:0]),
        .res_data   (slice_res_data[255:0]),
        .credit     (slice_credit[3:0]),
        .init_done  (slice_init_done[0]),
        .ring_in    (ring_hub_out),
        .ring_out   (ring_slice0_out)
    );

    // slice 1
    mts_top_spine_slice u_spine_slice1 (
        .clk             (clk),
        .rst             (core_rst),
        .scan_en         (scan_en),
        .key_valid       (spine_key_valid),
        .key_data        (spine_key_data),
        .slice_key_valid (slice_key_valid[7:4]),
        .slice_key_data  (slice_key_data[359:180]),
        .slice_res_valid (slice_res_valid[7:4]),
        .slice_res_data  (slice_res_data[511:256]),
        .slice_credit    (slice_credit[7:4]),
        .slice_init_done (slice_init_done[1]),
        .res_valid       (spine_res_valid[7:4]),
        .res_data        (spine_res_data[511:256]),
        .credit          (spine_credit[7:4]),
        .init_done       (spine_init_done[1])
    );

    mts_slice u_slice1 (
        .clk        (clk),
        .ring_clk   (ring_clk),
        .rst_n      (rst_n),
        .ring_rst_n (ring_rst_n),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .scan_in    (scan_in[53:47]),
        .scan_out   (scan_out[53:47]),
        .slice_id   (2'd1),
        .key_valid  (slice_key_valid[7:4]),
        .key_data   (slice_key_data[359:180]),
        .res_valid  (slice_res_valid[7:4]),
        .res_data   (slice_res_data[511:256]),
        .credit     (slice_credit[7:4]),
        .init_done  (slice_init_done[1]),
        .ring_in    (ring_slice0_out),
        .ring_out   (ring_slice1_out)
    );

    // slice 2
    mts_top_spine_slice u_spine_slice2 (
        .clk             (clk),
        .rst             (core_rst),
        .scan_en         (scan_en),
        .key_valid       (spine_key_valid),
        .key_data        (spine_key_data),
        .slice_key_valid (slice_key_valid[11:8]),
        .slice_key_data  (slice_key_data[539:360]),
        .slice_res_valid (slice_res_valid[11:8]),
        .slice_res_data  (slice_res_data[767:512]),
        .slice_credit    (slice_credit[11:8]),
        .slice_init_done (slice_init_done[2]),
        .res_valid       (spine_res_valid[11:8]),
        .res_data        (spine_res_data[767:512]),
        .credit          (spine_credit[11:8]),
        .init_done       (spine_init_done[2])
    );

    mts_slice u_slice2 (
        .clk        (clk),
        .ring_clk   (ring_clk),
        .rst_n      (rst_n),
        .ring_rst_n (ring_rst_n),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .scan_in    (scan_in[60:54]),
        .scan_out   (scan_out[60:54]),
        .slice_id   (2'd2),
        .key_valid  (slice_key_valid[11:8]),
        .key_data   (slice_key_data[539:360]),
        .res_valid  (slice_res_valid[11:8]),
        .res_data   (slice_res_data[767:512]),
        .credit     (slice_credit[11:8]),
        .init_done  (slice_init_done[2]),
        .ring_in    (ring_slice1_out),
        .ring_out   (ring_slice2_out)
    );

    // slice 3
    mts_top_spine_slice u_spine_slice3 (
        .clk             (clk),
        .rst             (core_rst),
        .scan_en         (scan_en),
        .key_valid       (spine_key_valid),
        .key_data        (spine_key_data),
        .slice_key_valid (slice_key_valid[15:12]),
        .slice_key_data  (slice_key_data[719:540]),
        .slice_res_valid (slice_res_valid[15:12]),
        .slice_res_data  (slice_res_data[1023:768]),
        .slice_credit    (slice_credit[15:12]),
        .slice_init_done (slice_init_done[3]),
        .res_valid       (spine_res_valid[15:12]),
        .res_data        (spine_res_data[1023:768]),
        .credit          (spine_credit[15:12]),
        .init_done       (spine_init_done[3])
    );

    mts_slice u_slice3 (
        .clk        (clk),
        .ring_clk   (ring_clk),
        .rst_n      (rst_n),
        .ring_rst_n (ring_rst_n),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .scan_in    (scan_in[67:61]),
        .scan_out   (scan_out[67:61]),
        .slice_id   (2'd3),
        .key_valid  (slice_key_valid[15:12]),
        .key_data   (slice_key_data[719:540]),
        .res_valid  (slice_res_valid[15:12]),
        .res_data   (slice_res_data[1023:768]),
        .credit     (slice_credit[15:12]),
        .init_done  (slice_init_done[3]),
        .ring_in    (ring_slice2_out),
        .ring_out   (ring_out)
    );

endmodule
