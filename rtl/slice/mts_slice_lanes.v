module mts_slice_lanes #(
    parameter LANES = 4
) (
    input  wire                         clk,
    input  wire                         rst,
    input  wire                         scan_en,
    input  wire [LANES-1:0]             lane_valid,
    input  wire [LANES-1:0]             lane_copy,
    input  wire [2*LANES-1:0]           lane_pipe,
    input  wire [10*LANES-1:0]          lane_session,
    input  wire [3*LANES-1:0]           lane_seq_term,
    input  wire [3*LANES-1:0]           lane_gap_term,
    input  wire [LANES-1:0]             lane_earlier,
    input  wire [LANES-1:0]             lane_last,
    input  wire [(3*LANES+1)*LANES-1:0] lane_select,
    input  wire [7:0]                   read_enable,
    input  wire [55:0]                  read_row,
    output wire [3*LANES-1:0]           ahead_forward,
    output wire [30*LANES-1:0]          ahead_session,
    output reg  [7:0]                   bank_read,
    output reg  [55:0]                  bank_read_row,
    input  wire [511:0]                 bank_read_data,
    output wire [7:0]                   bank_write,
    output wire [55:0]                  bank_write_row,
    output wire [511:0]                 bank_write_data,
    output wire [3:0]                   res_valid,
    output wire [255:0]                 res_data
);

    localparam SELECT = 3 * LANES + 1;

    // S4: bank read address
    reg  [LANES-1:0]        s4_valid;
    reg  [LANES-1:0]        s4_copy;
    reg  [10*LANES-1:0]     s4_session;
    reg  [3*LANES-1:0]      s4_seq_term;
    reg  [3*LANES-1:0]      s4_gap_term;
    reg  [LANES-1:0]        s4_earlier;
    reg  [LANES-1:0]        s4_last;
    reg  [SELECT*LANES-1:0] s4_select;
    wire                    s4_clk;

    // S5: bank word on the macro outputs
    reg  [LANES-1:0]        s5_valid;
    reg  [LANES-1:0]        s5_copy;
    reg  [10*LANES-1:0]     s5_session;
    reg  [3*LANES-1:0]      s5_seq_term;
    reg  [3*LANES-1:0]      s5_gap_term;
    reg  [LANES-1:0]        s5_earlier;
    reg  [LANES-1:0]        s5_last;
    reg  [SELECT*LANES-1:0] s5_select;
    wire                    s5_clk;

    // S6: assign
    reg  [LANES-1:0]        s6_valid;
    reg  [LANES-1:0]        s6_copy;
    reg  [10*LANES-1:0]     s6_session;
    reg  [3*LANES-1:0]      s6_seq_term;
    reg  [3*LANES-1:0]      s6_gap_term;
    reg  [LANES-1:0]        s6_earlier;
    reg  [LANES-1:0]        s6_last;
    reg  [SELECT*LANES-1:0] s6_select;
    reg  [64*LANES-1:0]     s6_word;
    wire                    s6_clk;
    wire [32*LANES-1:0]     s6_seq;
    wire [32*LANES-1:0]     s6_gap;
    wire [32*LANES-1:0]     s6_state_gap;

    // S7: results
    reg  [LANES-1:0]        s7_valid;
    reg  [LANES-1:0]        s7_report;
    reg  [32*LANES-1:0]     s7_state_gap;
    reg  [10*LANES-1:0]     s7_session;
    reg  [LANES-1:0]        s7_last;
    reg  [32*LANES-1:0]     s7_seq;
    reg  [32*LANES-1:0]     s7_gap;
    wire [64*LANES-1:0]     s7_state;
    wire                    s7_clk;

    // S8 and S9: states that the bank cannot return yet
    reg  [LANES-1:0]        s8_forward;
    reg  [64*LANES-1:0]     s8_state;
    wire                    s8_clk;
    reg  [64*LANES-1:0]     s9_state;
    wire                    s9_clk;

    // valids of every stage
    wire                    valid_enable;
    wire                    valid_clk;

    genvar lane;
    genvar source;
    genvar pipe;
    genvar b;

    // valid registers, stopped while no key is in the lanes. bank_read is never set without an
    // S4 valid, nor s7_report without an S7 valid, so neither needs to open the gate
    assign valid_enable = rst || |lane_valid || |s4_valid || |s5_valid || |s6_valid || |s7_valid || |s8_forward;

    mts_clock_gate u_valid_gate (
        .clk     (clk),
        .enable  (valid_enable),
        .scan_en (scan_en),
        .gclk    (valid_clk)
    );

    // S4
    mts_clock_gate u_s4_gate (
        .clk     (clk),
        .enable  (|lane_valid),
        .scan_en (scan_en),
        .gclk    (s4_clk)
    );

    always @(posedge valid_clk) begin
        if (rst) begin
            s4_valid  <= {LANES{1'b0}};
            bank_read <= 8'd0;
        end else begin
            s4_valid  <= lane_valid;
            bank_read <= read_enable;
        end
    end

    always @(posedge s4_clk) begin
        s4_copy       <= lane_copy;
        s4_session    <= lane_session;
        s4_seq_term   <= lane_seq_term;
        s4_gap_term   <= lane_gap_term;
        s4_earlier    <= lane_earlier;
        s4_last       <= lane_last;
        s4_select     <= lane_select;
        bank_read_row <= read_row;
    end

    // S5
    mts_clock_gate u_s5_gate (
        .clk     (clk),
        .enable  (|s4_valid),
        .scan_en (scan_en),
        .gclk    (s5_clk)
    );

    always @(posedge valid_clk) begin
        if (rst) begin
            s5_valid <= {LANES{1'b0}};
        end else begin
            s5_valid <= s4_valid;
        end
    end

    always @(posedge s5_clk) begin
        s5_copy     <= s4_copy;
        s5_session  <= s4_session;
        s5_seq_term <= s4_seq_term;
        s5_gap_term <= s4_gap_term;
        s5_earlier  <= s4_earlier;
        s5_last     <= s4_last;
        s5_select   <= s4_select;
    end

    // S6, with the bank word taken from the lane's own bank
    mts_clock_gate u_s6_gate (
        .clk     (clk),
        .enable  (|s5_valid),
        .scan_en (scan_en),
        .gclk    (s6_clk)
    );

    always @(posedge valid_clk) begin
        if (rst) begin
            s6_valid <= {LANES{1'b0}};
        end else begin
            s6_valid <= s5_valid;
        end
    end

    always @(posedge s6_clk) begin
        s6_copy     <= s5_copy;
        s6_session  <= s5_session;
        s6_seq_term <= s5_seq_term;
        s6_gap_term <= s5_gap_term;
        s6_earlier  <= s5_earlier;
        s6_last     <= s5_last;
        s6_select   <= s5_select;
    end

    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_word
            always @(posedge s6_clk) begin
                s6_word[64*lane +: 64] <= bank_read_data[64*s5_session[10*lane +: 3] +: 64];
            end
        end
    endgenerate

    // assign loop: one-hot base select, then increments of three-bit terms
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_assign
            wire [64*SELECT-1:0] candidate;
            wire [63:0]          chain [0:SELECT];
            wire [63:0]          base;

            for (source = 0; source < LANES; source = source + 1) begin : g_source
                assign candidate[64*source +: 64]           = s7_state[64*source +: 64];
                assign candidate[64*(LANES+source) +: 64]   = s8_state[64*source +: 64];
                assign candidate[64*(2*LANES+source) +: 64] = s9_state[64*source +: 64];
            end
            assign candidate[64*3*LANES +: 64] = s6_word[64*lane +: 64];

            assign chain[0] = 64'd0;
            for (source = 0; source < SELECT; source = source + 1) begin : g_mask
                assign chain[source+1] = chain[source] | ({64{s6_select[SELECT*lane+source]}} & candidate[64*source +: 64]);
            end

            assign base = chain[SELECT];

            // an earlier copy in the group resets the gap, so the base gap is not added
            assign s6_seq[32*lane +: 32] = base[31:0] + {29'd0, s6_seq_term[3*lane +: 3]};
            assign s6_gap[32*lane +: 32] = s6_earlier[lane] ? {29'd0, s6_gap_term[3*lane +: 3]} : base[63:32] + {29'd0, s6_gap_term[3*lane +: 3]};

            // a copy leaves its session with a gap of zero. this is settled before the result
            // register, so that the loop reads a state from the register with no select after it
            assign s6_state_gap[32*lane +: 32] = s6_copy[lane] ? 32'd0 : s6_gap[32*lane +: 32];
        end
    endgenerate

    // S7
    mts_clock_gate u_s7_gate (
        .clk     (clk),
        .enable  (|s6_valid),
        .scan_en (scan_en),
        .gclk    (s7_clk)
    );

    always @(posedge valid_clk) begin
        if (rst) begin
            s7_valid  <= {LANES{1'b0}};
            s7_report <= {LANES{1'b0}};
        end else begin
            s7_valid  <= s6_valid;
            s7_report <= s6_valid & s6_copy;
        end
    end

    always @(posedge s7_clk) begin
        s7_session   <= s6_session;
        s7_last      <= s6_last;
        s7_seq       <= s6_seq;
        s7_gap       <= s6_gap;
        s7_state_gap <= s6_state_gap;
    end

    // the session's state, and the gap that a copy reports
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_state
            assign s7_state[64*lane +: 64] = {s7_state_gap[32*lane +: 32], s7_seq[32*lane +: 32]};
        end
    endgenerate

    // S8 and S9
    mts_clock_gate u_s8_gate (
        .clk     (clk),
        .enable  (|(s7_valid & s7_last)),
        .scan_en (scan_en),
        .gclk    (s8_clk)
    );

    mts_clock_gate u_s9_gate (
        .clk     (clk),
        .enable  (|s8_forward),
        .scan_en (scan_en),
        .gclk    (s9_clk)
    );

    always @(posedge valid_clk) begin
        if (rst) begin
            s8_forward <= {LANES{1'b0}};
        end else begin
            s8_forward <= s7_valid & s7_last;
        end
    end

    always @(posedge s8_clk) begin
        s8_state <= s7_state;
    end

    always @(posedge s9_clk) begin
        s9_state <= s8_state;
    end

    // the groups ahead, seen from S3
    assign ahead_forward = {s6_valid & s6_last, s5_valid & s5_last, s4_valid & s4_last};
    assign ahead_session = {s6_session, s5_session, s4_session};

    // bank write from the last key of each session
    generate
        for (b = 0; b < 8; b = b + 1) begin : g_write
            wire [LANES-1:0] writer;
            wire [6:0]       row [0:LANES];
            wire [63:0]      data [0:LANES];

            assign row[0]  = 7'd0;
            assign data[0] = 64'd0;

            for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
                assign writer[lane] = s7_valid[lane] && s7_last[lane] && s7_session[10*lane +: 3] == b;
                assign row[lane+1]  = row[lane] | ({7{writer[lane]}} & s7_session[10*lane+3 +: 7]);
                assign data[lane+1] = data[lane] | ({64{writer[lane]}} & s7_state[64*lane +: 64]);
            end

            assign bank_write[b]              = |writer;
            assign bank_write_row[7*b +: 7]   = row[LANES];
            assign bank_write_data[64*b +: 64] = data[LANES];
        end
    endgenerate

    // results to the pipes, routed by pipe number when the lanes are packed
    generate
        if (LANES == 4) begin : g_direct
            assign res_valid = s7_report;
            for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
                assign res_data[64*lane +: 64] = {s7_gap[32*lane +: 32], s7_seq[32*lane +: 32]};
            end
        end else begin : g_routed
            reg [2*LANES-1:0] s4_pipe;
            reg [2*LANES-1:0] s5_pipe;
            reg [2*LANES-1:0] s6_pipe;
            reg [2*LANES-1:0] s7_pipe;

            always @(posedge s4_clk) begin
                s4_pipe <= lane_pipe;
            end

            always @(posedge s5_clk) begin
                s5_pipe <= s4_pipe;
            end

            always @(posedge s6_clk) begin
                s6_pipe <= s5_pipe;
            end

            always @(posedge s7_clk) begin
                s7_pipe <= s6_pipe;
            end

            for (pipe = 0; pipe < 4; pipe = pipe + 1) begin : g_pipe
                wire [LANES-1:0] from;
                wire [63:0]      result [0:LANES];

                assign result[0] = 64'd0;

                for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
                    assign from[lane]     = s7_report[lane] && s7_pipe[2*lane +: 2] == pipe;
                    assign result[lane+1] = result[lane] | ({64{from[lane]}} & {s7_gap[32*lane +: 32], s7_seq[32*lane +: 32]});
                end

                assign res_valid[pipe]         = |from;
                assign res_data[64*pipe +: 64] = result[LANES];
            end
        end
    endgenerate

endmodule
