module mts_slice_merge #(
    parameter LANES = 4
) (
    input  wire [3:0]   head_valid,
    input  wire [127:0] head_key,
    input  wire [11:0]  head_bank,
    input  wire [27:0]  head_row,
    input  wire [23:0]  head_time,
    input  wire [3:0]   head_expired,
    input  wire [3:0]   second_valid,
    input  wire [127:0] second_key,
    input  wire [23:0]  second_time,
    input  wire [3:0]   second_expired,
    output wire [3:0]   take,
    output wire [5:0]   order,
    output wire         conflict_end
);

    wire [15:0] head_older;
    wire [15:0] second_older;
    wire [15:0] second_first;
    wire [15:0] precede;
    wire [15:0] blocks;
    wire [15:0] conflicts;
    wire [15:0] stops;
    wire [3:0]  blocked;
    wire [3:0]  conflict;
    wire [3:0]  eligible;
    wire [3:0]  prefix;
    wire [3:0]  limit;

    genvar i;
    genvar k;

    generate
        for (k = 0; k < 4; k = k + 1) begin : g_ahead
            for (i = 0; i < 4; i = i + 1) begin : g_behind
                if (i == k) begin : g_same
                    assign head_older[4*k+i]   = 1'b0;
                    assign second_older[4*k+i] = 1'b0;
                    assign second_first[4*k+i] = 1'b0;
                    assign precede[4*k+i]      = 1'b0;
                end else begin : g_other
                    wire [31:0] second_difference;
                    wire [5:0]  entry_difference;

                    // second of pipe k against head of pipe i
                    assign second_difference   = head_key[32*i +: 32] - second_key[32*k +: 32];
                    assign second_older[4*k+i] = second_difference != 32'd0 && !second_difference[31];

                    // entered its FIFO no later than the head; an expired entry counts as earlier
                    assign entry_difference    = head_time[6*i +: 6] - second_time[6*k +: 6];
                    assign second_first[4*k+i] = second_expired[k] || (!head_expired[i] && !entry_difference[5]);

                    // head against head, one subtractor per pair
                    if (k < i) begin : g_pair
                        wire [31:0] head_difference;

                        assign head_difference   = head_key[32*i +: 32] - head_key[32*k +: 32];
                        assign head_older[4*k+i] = head_difference != 32'd0 && !head_difference[31];
                        assign head_older[4*i+k] = head_difference[31] && head_difference[30:0] != 31'd0;

                        // equal keys go in pipe order
                        assign precede[4*k+i] = !head_older[4*i+k];
                        assign precede[4*i+k] = head_older[4*i+k];
                    end
                end

                // a second key counts as young as the younger of itself and its head, and holds
                // back only the heads that entered no earlier than it
                assign blocks[4*k+i]    = second_valid[k] && second_older[4*k+i] && head_older[4*k+i] && second_first[4*k+i];
                assign conflicts[4*k+i] = head_valid[k] && precede[4*k+i] && head_bank[3*k +: 3] == head_bank[3*i +: 3] && head_row[7*k +: 7] != head_row[7*i +: 7];
                assign stops[4*k+i]     = head_valid[k] && precede[4*k+i] && !eligible[k];
            end
        end

        for (i = 0; i < 4; i = i + 1) begin : g_head
            assign blocked[i]  = blocks[i] || blocks[4+i] || blocks[8+i] || blocks[12+i];
            assign conflict[i] = conflicts[i] || conflicts[4+i] || conflicts[8+i] || conflicts[12+i];
            assign eligible[i] = head_valid[i] && !blocked[i] && !conflict[i];
            assign prefix[i]   = !(stops[i] || stops[4+i] || stops[8+i] || stops[12+i]);

            // lane limit, counted over the valid heads ahead in the order
            if (LANES < 4) begin : g_limit
                wire [2:0] ahead;

                assign ahead    = {2'd0, head_valid[0] && precede[i]} + {2'd0, head_valid[1] && precede[4+i]} + {2'd0, head_valid[2] && precede[8+i]} + {2'd0, head_valid[3] && precede[12+i]};
                assign limit[i] = {29'd0, ahead} < LANES;
            end else begin : g_no_limit
                assign limit[i] = 1'b1;
            end
        end
    endgenerate

    assign order        = {precede[11], precede[7], precede[6], precede[3], precede[2], precede[1]};
    assign take         = eligible & prefix & limit;
    assign conflict_end = |(head_valid & ~blocked & conflict & prefix & limit);

endmodule
