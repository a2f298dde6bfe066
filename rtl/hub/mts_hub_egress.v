module mts_hub_egress #(
    parameter [1:0] PIPE = 2'd0
) (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,
    input  wire [1:0]   head_slice,
    input  wire [36:0]  head_slot,
    input  wire [3:0]   queue_not_empty,
    input  wire [255:0] queue_head,
    input  wire [127:0] retire_desc,
    input  wire [41:0]  stamp_upper,
    input  wire [41:0]  stamp_upper_prev,
    input  wire [5:0]   stamp_low,
    output wire         retire,
    output wire [3:0]   queue_pop,
    output wire         hdr_valid,
    output wire [255:0] hdr_data,
    output wire [127:0] hdr_desc,
    input  wire         hdr_ready,
    output wire         header_event,
    output wire         idle
);

    // E2 to E4 stall chain, from flops only
    reg  e2_valid;
    reg  e3_valid;
    reg  out_valid;
    reg  skid_valid;
    wire e3_free;
    wire e2_free;
    wire e2_move;

    assign e3_free = !e3_valid || !skid_valid;
    assign e2_free = !e2_valid || e3_free;
    assign e2_move = e2_valid && e3_free;

    // E2: retire the oldest copy once its result is back
    reg  [36:0] e2_slot;
    reg  [63:0] e2_result;
    wire [63:0] result;
    wire        e2_gclk;

    assign retire    = queue_not_empty[head_slice] && e2_free;
    assign queue_pop = {4{retire}} & (4'b0001 << head_slice);
    assign result    = queue_head[64*head_slice +: 64];

    mts_clock_gate u_gate_e2 (
        .clk     (clk),
        .enable  (retire),
        .scan_en (scan_en),
        .gclk    (e2_gclk)
    );

    always @(posedge e2_gclk) begin
        e2_slot   <= head_slot;
        e2_result <= result;
    end

    always @(posedge clk) begin
        if (rst) begin
            e2_valid <= 1'b0;
        end else if (e2_free) begin
            e2_valid <= retire;
        end
    end

    // E3
    reg  [5:0]   e3_sec;
    reg  [29:0]  e3_ns;
    reg          e3_error;
    reg  [63:0]  e3_result;
    reg  [127:0] e3_desc;
    wire         e3_gclk;

    mts_clock_gate u_gate_e3 (
        .clk     (clk),
        .enable  (e2_move),
        .scan_en (scan_en),
        .gclk    (e3_gclk)
    );

    always @(posedge e3_gclk) begin
        e3_sec    <= e2_slot[36:31];
        e3_ns     <= e2_slot[30:1];
        e3_error  <= e2_slot[0];
        e3_result <= e2_result;
        e3_desc   <= retire_desc;
    end

    always @(posedge clk) begin
        if (rst) begin
            e3_valid <= 1'b0;
        end else if (e3_free) begin
            e3_valid <= e2_move;
        end
    end

    // header seconds: the largest value not above U whose low bits are the kept S[5:0]
    wire [47:0]  stamp_sec;
    wire [154:0] formed;

    assign stamp_sec = {e3_sec <= stamp_low ? stamp_upper : stamp_upper_prev, e3_sec};
    assign formed    = {e3_error, e3_desc[43:32], e3_result[63:32], e3_result[31:0], stamp_sec, e3_ns};

    // E4 output register and skid entry. only the skid control sees hdr_ready.
    reg  [154:0] out_header;
    reg  [127:0] out_desc;
    reg  [154:0] skid_header;
    reg  [127:0] skid_desc;
    wire         depart;
    wire         out_from_skid;
    wire         out_from_e3;
    wire         out_gclk;
    wire         skid_gclk;

    assign depart        = out_valid && hdr_ready;
    assign out_from_skid = skid_valid && depart;
    assign out_from_e3   = !skid_valid && e3_valid && (!out_valid || depart);

    mts_clock_gate u_gate_out (
        .clk     (clk),
        .enable  (e3_valid || skid_valid),
        .scan_en (scan_en),
        .gclk    (out_gclk)
    );

    mts_clock_gate u_gate_skid (
        .clk     (clk),
        .enable  (e3_valid && out_valid && !skid_valid),
        .scan_en (scan_en),
        .gclk    (skid_gclk)
    );

    always @(posedge out_gclk) begin
        if (out_from_skid) begin
            out_header <= skid_header;
            out_desc   <= skid_desc;
        end else if (out_from_e3) begin
            out_header <= formed;
            out_desc   <= e3_desc;
        end
    end

    always @(posedge skid_gclk) begin
        skid_header <= formed;
        skid_desc   <= e3_desc;
    end

    always @(posedge clk) begin
        if (rst) begin
            out_valid  <= 1'b0;
            skid_valid <= 1'b0;
        end else if (skid_valid) begin
            if (depart) begin
                skid_valid <= 1'b0;
            end
        end else if (!out_valid || depart) begin
            out_valid <= e3_valid;
        end else if (e3_valid) begin
            skid_valid <= 1'b1;
        end
    end

    assign hdr_valid    = out_valid;
    assign hdr_data     = {97'd0, out_header[154], PIPE, out_header[153:30], 2'b00, out_header[29:0]};
    assign hdr_desc     = out_desc;
    assign header_event = depart;
    assign idle         = !e2_valid && !e3_valid;

endmodule
