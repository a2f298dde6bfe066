module mts_hub (
    input  wire          clk,
    input  wire          ring_clk,
    input  wire          rst_n,
    input  wire          ring_rst_n,
    input  wire          scan_en,
    input  wire          test_mode,
    input  wire [39:0]   scan_in,
    output wire [39:0]   scan_out,
    input  wire          p0_desc_valid,
    input  wire [127:0]  p0_desc_data,
    output wire          p0_desc_ready,
    output wire          p0_hdr_valid,
    output wire [255:0]  p0_hdr_data,
    output wire [127:0]  p0_hdr_desc,
    input  wire          p0_hdr_ready,
    input  wire          p1_desc_valid,
    input  wire [127:0]  p1_desc_data,
    output wire          p1_desc_ready,
    output wire          p1_hdr_valid,
    output wire [255:0]  p1_hdr_data,
    output wire [127:0]  p1_hdr_desc,
    input  wire          p1_hdr_ready,
    input  wire          p2_desc_valid,
    input  wire [127:0]  p2_desc_data,
    output wire          p2_desc_ready,
    output wire          p2_hdr_valid,
    output wire [255:0]  p2_hdr_data,
    output wire [127:0]  p2_hdr_desc,
    input  wire          p2_hdr_ready,
    input  wire          p3_desc_valid,
    input  wire [127:0]  p3_desc_data,
    output wire          p3_desc_ready,
    output wire          p3_hdr_valid,
    output wire [255:0]  p3_hdr_data,
    output wire [127:0]  p3_hdr_desc,
    input  wire          p3_hdr_ready,
    output wire [3:0]    key_valid,
    output wire [179:0]  key_data,
    input  wire [15:0]   res_valid,
    input  wire [1023:0] res_data,
    input  wire [15:0]   credit,
    input  wire [3:0]    slice_ready,
    input  wire [47:0]   tod_sec,
    input  wire [29:0]   tod_ns,
    input  wire          tod_step,
    input  wire [47:0]   ring_in,
    output wire [47:0]   ring_out
);

    // chains are stitched after placement
    assign scan_out = 40'd0;

    wire rst;
    wire ring_rst;

    mts_reset_sync u_reset (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .rst       (rst)
    );

    mts_reset_sync u_ring_reset (
        .clk       (ring_clk),
        .rst_n     (ring_rst_n),
        .test_mode (test_mode),
        .rst       (ring_rst)
    );

    // pipe ports as vectors
    wire [3:0]   desc_valid;
    wire [511:0] desc_data;
    wire [3:0]   desc_ready;
    wire [3:0]   hdr_valid;
    wire [1023:0] hdr_data;
    wire [511:0] hdr_desc;
    wire [3:0]   hdr_ready;

    assign desc_valid = {p3_desc_valid, p2_desc_valid, p1_desc_valid, p0_desc_valid};
    assign desc_data  = {p3_desc_data, p2_desc_data, p1_desc_data, p0_desc_data};
    assign hdr_ready  = {p3_hdr_ready, p2_hdr_ready, p1_hdr_ready, p0_hdr_ready};

    assign p0_desc_ready = desc_ready[0];
    assign p1_desc_ready = desc_ready[1];
    assign p2_desc_ready = desc_ready[2];
    assign p3_desc_ready = desc_ready[3];
    assign p0_hdr_valid  = hdr_valid[0];
    assign p1_hdr_valid  = hdr_valid[1];
    assign p2_hdr_valid  = hdr_valid[2];
    assign p3_hdr_valid  = hdr_valid[3];
    assign p0_hdr_data   = hdr_data[255:0];
    assign p1_hdr_data   = hdr_data[511:256];
    assign p2_hdr_data   = hdr_data[767:512];
    assign p3_hdr_data   = hdr_data[1023:768];
    assign p0_hdr_desc   = hdr_desc[127:0];
    assign p1_hdr_desc   = hdr_desc[255:128];
    assign p2_hdr_desc   = hdr_desc[383:256];
    assign p3_hdr_desc   = hdr_desc[511:384];

    // registers and configuration
    wire [127:0] correction;
    wire         loaded;
    wire [3:0]   range_event;
    wire [3:0]   header_event;

    mts_hub_regs u_regs (
        .ring_clk     (ring_clk),
        .ring_rst     (ring_rst),
        .ring_in      (ring_in),
        .ring_out     (ring_out),
        .clk          (clk),
        .rst          (rst),
        .range_event  (range_event),
        .header_event (header_event),
        .correction   (correction),
        .loaded       (loaded)
    );

    // time of day and drain
    wire [5:0]  time_sec;
    wire [5:0]  time_sec_next;
    wire [5:0]  time_sec_prev;
    wire [29:0] time_ns;
    wire [41:0] stamp_upper;
    wire [41:0] stamp_upper_prev;
    wire [5:0]  stamp_low;
    wire [3:0]  pipe_quiet;
    wire        all_quiet;
    wire        admit;

    // each section keeps its own drain state, and the pipes' quiet flags are registers, so
    // the drain-end condition crosses the hub from flop to flop
    assign all_quiet = &pipe_quiet;

    mts_hub_tod u_tod (
        .clk              (clk),
        .rst              (rst),
        .tod_sec          (tod_sec),
        .tod_ns           (tod_ns),
        .tod_step         (tod_step),
        .quiet            (all_quiet),
        .time_sec         (time_sec),
        .time_sec_next    (time_sec_next),
        .time_sec_prev    (time_sec_prev),
        .time_ns          (time_ns),
        .stamp_upper      (stamp_upper),
        .stamp_upper_prev (stamp_upper_prev),
        .stamp_low        (stamp_low)
    );

    assign admit = loaded && &slice_ready;

    // one ingress, parking, four result queues and one egress per pipe
    genvar p;
    genvar s;
    generate
        for (p = 0; p < 4; p = p + 1) begin : g_pipe
            wire         park_write;
            wire [5:0]   park_row;
            wire [127:0] park_desc;
            wire [38:0]  park_slot;
            wire         retire;
            wire [1:0]   head_slice;
            wire [36:0]  head_slot;
            wire [127:0] retire_desc;
            wire [3:0]   queue_pop;
            wire [3:0]   queue_not_empty;
            wire [255:0] queue_head;
            wire [3:0]   credit_return;
            wire         egress_idle;

            mts_hub_ingress u_ingress (
                .clk           (clk),
                .rst           (rst),
                .scan_en       (scan_en),
                .desc_valid    (desc_valid[p]),
                .desc_data     (desc_data[128*p +: 128]),
                .desc_ready    (desc_ready[p]),
                .correction    (correction[32*p +: 32]),
                .time_sec      (time_sec),
                .time_sec_next (time_sec_next),
                .time_sec_prev (time_sec_prev),
                .time_ns       (time_ns),
                .tod_step      (tod_step),
                .all_quiet     (all_quiet),
                .egress_idle   (egress_idle),
                .admit         (admit),
                .credit_return (credit_return),
                .queue_pop     (queue_pop),
                .row_free      (retire),
                .key_valid     (key_valid[p]),
                .key_data      (key_data[45*p +: 45]),
                .park_write    (park_write),
                .park_row      (park_row),
                .park_desc     (park_desc),
                .park_slot     (park_slot),
                .range_event   (range_event[p]),
                .quiet         (pipe_quiet[p])
            );

            mts_hub_park u_park (
                .clk         (clk),
                .rst         (rst),
                .scan_en     (scan_en),
                .write       (park_write),
                .write_row   (park_row),
                .write_desc  (park_desc),
                .write_slot  (park_slot),
                .retire      (retire),
                .head_slice  (head_slice),
                .head_slot   (head_slot),
                .retire_desc (retire_desc)
            );

            for (s = 0; s < 4; s = s + 1) begin : g_slice
                assign credit_return[s] = credit[4*s+p];

                mts_hub_result_queue u_queue (
                    .clk       (clk),
                    .rst       (rst),
                    .scan_en   (scan_en),
                    .push      (res_valid[4*s+p]),
                    .push_data (res_data[64*(4*s+p) +: 64]),
                    .pop       (queue_pop[s]),
                    .head_data (queue_head[64*s +: 64]),
                    .not_empty (queue_not_empty[s])
                );
            end

            mts_hub_egress #(
                .PIPE (p)
            ) u_egress (
                .clk              (clk),
                .rst              (rst),
                .scan_en          (scan_en),
                .head_slice       (head_slice),
                .head_slot        (head_slot),
                .queue_not_empty  (queue_not_empty),
                .queue_head       (queue_head),
                .retire_desc      (retire_desc),
                .stamp_upper      (stamp_upper),
                .stamp_upper_prev (stamp_upper_prev),
                .stamp_low        (stamp_low),
                .retire           (retire),
                .queue_pop        (queue_pop),
                .hdr_valid        (hdr_valid[p]),
                .hdr_data         (hdr_data[256*p +: 256]),
                .hdr_desc         (hdr_desc[128*p +: 128]),
                .hdr_ready        (hdr_ready[p]),
                .header_event     (header_event[p]),
                .idle             (egress_idle)
            );
        end
    endgenerate

endmodule
