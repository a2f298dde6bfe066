module mts_slice_group #(
    parameter LANES = 4
) (
    input  wire                        clk,
    input  wire                        rst,
    input  wire                        scan_en,
    input  wire                        head_any,
    input  wire [3:0]                  take,
    input  wire [3:0]                  head_drop,
    input  wire [39:0]                 head_session,
    input  wire [5:0]                  order,
    input  wire                        conflict_end,
    input  wire [3*LANES-1:0]          ahead_forward,
    input  wire [30*LANES-1:0]         ahead_session,
    output reg  [3:0]                  group_valid,
    output reg  [3:0]                  group_drop,
    output reg                         group_conflict,
    output wire [LANES-1:0]            lane_valid,
    output wire [LANES-1:0]            lane_copy,
    output wire [2*LANES-1:0]          lane_pipe,
    output wire [10*LANES-1:0]         lane_session,
    output wire [3*LANES-1:0]          lane_seq_term,
    output wire [3*LANES-1:0]          lane_gap_term,
    output wire [LANES-1:0]            lane_earlier,
    output wire [LANES-1:0]            lane_last,
    output wire [(3*LANES+1)*LANES-1:0] lane_select,
    output wire [7:0]                  read_enable,
    output wire [55:0]                 read_row
);

    localparam SELECT = 3 * LANES + 1;

    reg  [39:0] group_session;
    reg  [5:0]  group_order;
    wire        group_clk;

    wire [15:0] precedes;
    wire [15:0] earlier;
    wire [15:0] later;
    wire [15:0] earlier_copy;
    wire [15:0] counted_drop;

    wire [3:0]        copy;
    wire [11:0]       seq_term;
    wire [11:0]       gap_term;
    wire [3:0]        has_earlier;
    wire [3:0]        last;
    wire [4*SELECT-1:0] select;

    genvar i;
    genvar k;
    genvar c;
    genvar b;
    genvar m;

    // group register
    mts_clock_gate u_group_gate (
        .clk     (clk),
        .enable  (head_any),
        .scan_en (scan_en),
        .gclk    (group_clk)
    );

    always @(posedge clk) begin
        if (rst) begin
            group_valid    <= 4'd0;
            group_conflict <= 1'b0;
        end else begin
            group_valid    <= take;
            group_conflict <= conflict_end;
        end
    end

    always @(posedge group_clk) begin
        group_drop    <= head_drop;
        group_session <= head_session;
        group_order   <= order;
    end

    // position order
    assign precedes[0]  = 1'b0;
    assign precedes[1]  = group_order[0];
    assign precedes[2]  = group_order[1];
    assign precedes[3]  = group_order[2];
    assign precedes[4]  = !group_order[0];
    assign precedes[5]  = 1'b0;
    assign precedes[6]  = group_order[3];
    assign precedes[7]  = group_order[4];
    assign precedes[8]  = !group_order[1];
    assign precedes[9]  = !group_order[3];
    assign precedes[10] = 1'b0;
    assign precedes[11] = group_order[5];
    assign precedes[12] = !group_order[2];
    assign precedes[13] = !group_order[4];
    assign precedes[14] = !group_order[5];
    assign precedes[15] = 1'b0;

    // a group holds one session per bank, so a bank match is a session match
    generate
        for (k = 0; k < 4; k = k + 1) begin : g_other
            for (i = 0; i < 4; i = i + 1) begin : g_position
                wire same;

                assign same              = k != i && group_valid[k] && group_session[10*k +: 3] == group_session[10*i +: 3];
                assign earlier[4*k+i]    = same && precedes[4*k+i];
                assign later[4*k+i]      = same && precedes[4*i+k];
                assign earlier_copy[4*k+i] = earlier[4*k+i] && !group_drop[k];
            end
        end

        // a drop counts when no earlier copy of the session lies between it and the key
        for (k = 0; k < 4; k = k + 1) begin : g_drop
            for (i = 0; i < 4; i = i + 1) begin : g_position
                wire [3:0] copy_between;

                for (c = 0; c < 4; c = c + 1) begin : g_copy
                    assign copy_between[c] = earlier_copy[4*c+i] && precedes[4*k+c];
                end

                assign counted_drop[4*k+i] = earlier[4*k+i] && group_drop[k] && copy_between == 4'd0;
            end
        end

        // count terms
        for (i = 0; i < 4; i = i + 1) begin : g_terms
            wire [2:0] copies;
            wire [2:0] drops;

            assign copies         = {2'd0, earlier_copy[i]} + {2'd0, earlier_copy[4+i]} + {2'd0, earlier_copy[8+i]} + {2'd0, earlier_copy[12+i]};
            assign drops          = {2'd0, counted_drop[i]} + {2'd0, counted_drop[4+i]} + {2'd0, counted_drop[8+i]} + {2'd0, counted_drop[12+i]};
            assign copy[i]        = !group_drop[i];
            assign seq_term[3*i +: 3] = copies + {2'd0, copy[i]};
            assign gap_term[3*i +: 3] = drops + {2'd0, group_drop[i]};
            assign has_earlier[i] = copies != 3'd0;
            assign last[i]        = !(later[i] || later[4+i] || later[8+i] || later[12+i]);
        end

        // base select against the three groups ahead, the nearest first
        for (i = 0; i < 4; i = i + 1) begin : g_match
            wire [3*LANES-1:0] hit;
            wire               near;
            wire               middle;
            wire               far;

            for (m = 0; m < 3 * LANES; m = m + 1) begin : g_lane
                assign hit[m] = ahead_forward[m] && ahead_session[10*m +: 10] == group_session[10*i +: 10];
            end

            assign near   = |hit[LANES-1:0];
            assign middle = |hit[2*LANES-1:LANES];
            assign far    = |hit[3*LANES-1:2*LANES];

            assign select[SELECT*i +: LANES]         = hit[LANES-1:0];
            assign select[SELECT*i+LANES +: LANES]   = near ? {LANES{1'b0}} : hit[2*LANES-1:LANES];
            assign select[SELECT*i+2*LANES +: LANES] = near || middle ? {LANES{1'b0}} : hit[3*LANES-1:2*LANES];
            assign select[SELECT*i+3*LANES]          = !(near || middle || far);
        end

        // bank read address
        for (b = 0; b < 8; b = b + 1) begin : g_bank
            wire [3:0] user;

            for (i = 0; i < 4; i = i + 1) begin : g_position
                assign user[i] = group_valid[i] && group_session[10*i +: 3] == b;
            end

            assign read_enable[b]     = |user;
            assign read_row[7*b +: 7] = ({7{user[0]}} & group_session[3 +: 7]) | ({7{user[1]}} & group_session[13 +: 7]) | ({7{user[2]}} & group_session[23 +: 7]) | ({7{user[3]}} & group_session[33 +: 7]);
        end

        // lanes: lane i is pipe i at four lanes, else the keys are packed in group order
        if (LANES == 4) begin : g_direct
            assign lane_valid    = group_valid;
            assign lane_copy     = copy;
            assign lane_pipe     = 8'b11_10_01_00;
            assign lane_session  = group_session;
            assign lane_seq_term = seq_term;
            assign lane_gap_term = gap_term;
            assign lane_earlier  = has_earlier;
            assign lane_last     = last;
            assign lane_select   = select;
        end else begin : g_packed
            wire [7:0] rank;

            for (i = 0; i < 4; i = i + 1) begin : g_rank
                assign rank[2*i +: 2] = {1'b0, group_valid[0] && precedes[i]} + {1'b0, group_valid[1] && precedes[4+i]} + {1'b0, group_valid[2] && precedes[8+i]} + {1'b0, group_valid[3] && precedes[12+i]};
            end

            for (m = 0; m < LANES; m = m + 1) begin : g_lane
                wire [3:0] source;

                for (i = 0; i < 4; i = i + 1) begin : g_position
                    assign source[i] = group_valid[i] && rank[2*i +: 2] == m;
                end

                assign lane_valid[m]             = |source;
                assign lane_copy[m]              = |(source & copy);
                assign lane_pipe[2*m +: 2]       = {source[3] || source[2], source[3] || source[1]};
                assign lane_session[10*m +: 10]  = ({10{source[0]}} & group_session[0 +: 10]) | ({10{source[1]}} & group_session[10 +: 10]) | ({10{source[2]}} & group_session[20 +: 10]) | ({10{source[3]}} & group_session[30 +: 10]);
                assign lane_seq_term[3*m +: 3]   = ({3{source[0]}} & seq_term[0 +: 3]) | ({3{source[1]}} & seq_term[3 +: 3]) | ({3{source[2]}} & seq_term[6 +: 3]) | ({3{source[3]}} & seq_term[9 +: 3]);
                assign lane_gap_term[3*m +: 3]   = ({3{source[0]}} & gap_term[0 +: 3]) | ({3{source[1]}} & gap_term[3 +: 3]) | ({3{source[2]}} & gap_term[6 +: 3]) | ({3{source[3]}} & gap_term[9 +: 3]);
                assign lane_earlier[m]           = |(source & has_earlier);
                assign lane_last[m]              = |(source & last);
                assign lane_select[SELECT*m +: SELECT] = ({SELECT{source[0]}} & select[0 +: SELECT]) | ({SELECT{source[1]}} & select[SELECT +: SELECT]) | ({SELECT{source[2]}} & select[2*SELECT +: SELECT]) | ({SELECT{source[3]}} & select[3*SELECT +: SELECT]);
            end
        end
    endgenerate

endmodule
