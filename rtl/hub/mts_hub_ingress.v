module mts_hub_ingress (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,
    input  wire         desc_valid,
    input  wire [127:0] desc_data,
    output reg          desc_ready,
    input  wire [31:0]  correction,
    input  wire [5:0]   time_sec,
    input  wire [5:0]   time_sec_next,
    input  wire [5:0]   time_sec_prev,
    input  wire [29:0]  time_ns,
    input  wire         tod_step,
    input  wire         all_quiet,
    input  wire         egress_idle,
    input  wire         admit,
    input  wire [3:0]   credit_return,
    input  wire [3:0]   queue_pop,
    input  wire         row_free,
    output wire         key_valid,
    output wire [44:0]  key_data,
    output wire         park_write,
    output wire [5:0]   park_row,
    output wire [127:0] park_desc,
    output wire [38:0]  park_slot,
    output wire         range_event,
    output reg          quiet
);

    localparam signed [33:0] SECOND    = 34'sd1000000000;
    localparam signed [31:0] HALF      = 32'sd500000000;
    localparam [4:0]         CREDITS   = 5'd16;
    localparam [4:0]         QUEUE_MAX = 5'd15;
    localparam [6:0]         PARK_MAX  = 7'd61;

    integer s;

    // time-of-day drain, this pipe's own copy of the state. hold equals step || drain.
    reg  step;
    reg  drain;
    reg  hold;
    reg  settled;
    wire drain_next;
    wire hold_next;

    assign drain_next = step || (drain && !settled);
    assign hold_next  = tod_step || drain_next;

    always @(posedge clk) begin
        if (rst) begin
            step  <= 1'b0;
            drain <= 1'b0;
            hold  <= 1'b0;
        end else begin
            step  <= tod_step;
            drain <= drain_next;
            hold  <= hold_next;
        end
    end

    // I1 skid buffer
    wire         transfer;
    reg  [127:0] skid_entry0;
    reg  [127:0] skid_entry1;
    reg  [1:0]   skid_count;
    reg          skid_write;
    reg          skid_read;
    wire         skid_gclk0;
    wire         skid_gclk1;
    wire [127:0] skid_head;
    wire         advance1;

    assign transfer = desc_valid && desc_ready;
    assign skid_head = skid_read ? skid_entry1 : skid_entry0;
    assign advance1 = skid_count != 2'd0 && !hold;

    // the one port-driven enable: a leaf gate beside each entry
    mts_clock_gate u_gate_skid0 (
        .clk     (clk),
        .enable  (transfer && !skid_write),
        .scan_en (scan_en),
        .gclk    (skid_gclk0)
    );

    mts_clock_gate u_gate_skid1 (
        .clk     (clk),
        .enable  (transfer && skid_write),
        .scan_en (scan_en),
        .gclk    (skid_gclk1)
    );

    always @(posedge skid_gclk0) begin
        skid_entry0 <= desc_data;
    end

    always @(posedge skid_gclk1) begin
        skid_entry1 <= desc_data;
    end

    always @(posedge clk) begin
        if (rst) begin
            skid_count <= 2'd0;
            skid_write <= 1'b0;
            skid_read  <= 1'b0;
        end else begin
            skid_count <= skid_count + {1'b0, transfer} - {1'b0, advance1};
            if (transfer) begin
                skid_write <= !skid_write;
            end
            if (advance1) begin
                skid_read <= !skid_read;
            end
        end
    end

    // arrival correction, three sums in parallel
    wire signed [33:0] arrival;
    wire signed [33:0] corr_wide;
    wire signed [33:0] sum;
    wire signed [33:0] sum_low;
    wire signed [33:0] sum_high;
    reg  [29:0]        corrected_ns;
    reg  [1:0]         corrected_sec;
    reg                corrected_bad;

    assign arrival   = {4'd0, skid_head[29:0]};
    assign corr_wide = {{2{correction[31]}}, correction};
    assign sum       = arrival + corr_wide;
    assign sum_low   = arrival + corr_wide - SECOND;
    assign sum_high  = arrival + corr_wide + SECOND;

    always @(*) begin
        if (!sum_low[33]) begin
            corrected_ns  = sum_low[29:0];
            corrected_sec = skid_head[31:30] + 2'd1;
            corrected_bad = sum_low >= SECOND;
        end else if (sum[33]) begin
            corrected_ns  = sum_high[29:0];
            corrected_sec = skid_head[31:30] - 2'd1;
            corrected_bad = sum_high[33];
        end else begin
            corrected_ns  = sum[29:0];
            corrected_sec = skid_head[31:30];
            corrected_bad = 1'b0;
        end
    end

    // I2 register
    reg  [127:0] i2_desc;
    reg  [29:0]  i2_ns;
    reg  [1:0]   i2_sec;
    reg          i2_bad;
    reg          i2_valid;
    wire         i2_gclk;
    wire         advance2;

    assign advance2 = i2_valid && !hold;

    mts_clock_gate u_gate_i2 (
        .clk     (clk),
        .enable  (advance1),
        .scan_en (scan_en),
        .gclk    (i2_gclk)
    );

    always @(posedge i2_gclk) begin
        i2_desc <= skid_head;
        i2_ns   <= corrected_ns;
        i2_sec  <= corrected_sec;
        i2_bad  <= corrected_bad;
    end

    always @(posedge clk) begin
        if (rst) begin
            i2_valid <= 1'b0;
        end else if (!hold) begin
            i2_valid <= advance1;
        end
    end

    // window check against T
    wire [1:0]         second_diff;
    wire signed [31:0] window_arrival;
    wire signed [31:0] window_time;
    wire signed [31:0] ns_diff;
    wire               diff_below;
    wire               diff_above_low;
    wire               diff_below_high;
    wire               diff_above;
    wire               same_second;
    wire               next_second;
    wire               prev_second;
    wire               in_range;
    reg  [5:0]         window_sec;
    reg  [29:0]        window_ns;

    assign second_diff     = i2_sec - time_sec[1:0];
    assign window_arrival  = {2'b00, i2_ns};
    assign window_time     = {2'b00, time_ns};
    assign ns_diff         = window_arrival - window_time;
    assign diff_below      = ns_diff < -HALF;
    assign diff_above_low  = ns_diff > -HALF;
    assign diff_below_high = ns_diff < HALF;
    assign diff_above      = ns_diff > HALF;
    assign same_second     = second_diff == 2'd0 && diff_above_low && diff_below_high;
    assign next_second     = second_diff == 2'd1 && diff_below;
    assign prev_second     = second_diff == 2'd3 && diff_above;
    assign in_range        = !i2_bad && (same_second || next_second || prev_second);

    always @(*) begin
        if (!in_range) begin
            window_sec = time_sec;
            window_ns  = time_ns;
        end else if (next_second) begin
            window_sec = time_sec_next;
            window_ns  = i2_ns;
        end else if (prev_second) begin
            window_sec = time_sec_prev;
            window_ns  = i2_ns;
        end else begin
            window_sec = time_sec;
            window_ns  = i2_ns;
        end
    end

    // credits, result entries and parking rows, taken as a descriptor leaves I2
    wire [1:0] slice;
    wire       drop;
    wire       reserve;
    reg  [4:0] credits [0:3];
    reg  [4:0] credits_next [0:3];
    reg  [4:0] queue_used [0:3];
    reg  [4:0] queue_used_next [0:3];
    reg  [6:0] park_used;
    wire [6:0] park_used_next;
    reg  [5:0] park_write_ptr;
    reg        room;
    reg        home;

    assign slice   = i2_desc[33:32];
    assign drop    = i2_desc[44];
    assign reserve = advance2 && !drop;
    assign park_used_next = park_used + {6'd0, reserve} - {6'd0, row_free};

    always @(*) begin
        home = park_used == 7'd0;
        for (s = 0; s < 4; s = s + 1) begin
            credits_next[s] = credits[s] + {4'd0, credit_return[s]} - {4'd0, advance2 && slice == s[1:0]};
            queue_used_next[s] = queue_used[s] + {4'd0, reserve && slice == s[1:0]} - {4'd0, queue_pop[s]};
            if (credits[s] != CREDITS) begin
                home = 1'b0;
            end
        end
    end

    // room after this cycle's changes. each count is compared in all three outcomes and the
    // late take and return signals only select, to keep the adders off the ready path.
    reg [3:0] credit_short;
    reg [3:0] queue_full;
    reg       park_full;

    always @(*) begin
        for (s = 0; s < 4; s = s + 1) begin
            case ({credit_return[s], advance2 && slice == s[1:0]})
                2'b10:   credit_short[s] = credits[s] + 5'd1 < 5'd3;
                2'b01:   credit_short[s] = credits[s] - 5'd1 < 5'd3;
                default: credit_short[s] = credits[s] < 5'd3;
            endcase
            case ({reserve && slice == s[1:0], queue_pop[s]})
                2'b10:   queue_full[s] = queue_used[s] + 5'd1 > QUEUE_MAX;
                2'b01:   queue_full[s] = queue_used[s] - 5'd1 > QUEUE_MAX;
                default: queue_full[s] = queue_used[s] > QUEUE_MAX;
            endcase
        end
        case ({reserve, row_free})
            2'b10:   park_full = park_used + 7'd1 > PARK_MAX;
            2'b01:   park_full = park_used - 7'd1 > PARK_MAX;
            default: park_full = park_used > PARK_MAX;
        endcase
        room = !park_full && credit_short == 4'd0 && queue_full == 4'd0;
    end

    // the pipe's part of the drain-end condition, and all four parts registered once more.
    // a step clears both, so they count only from the cycle after it.
    always @(posedge clk) begin
        if (rst) begin
            quiet   <= 1'b0;
            settled <= 1'b0;
        end else begin
            quiet   <= home && egress_idle && !step;
            settled <= all_quiet && !step;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            for (s = 0; s < 4; s = s + 1) begin
                credits[s]    <= CREDITS;
                queue_used[s] <= 5'd0;
            end
            park_used      <= 7'd0;
            park_write_ptr <= 6'd0;
        end else begin
            for (s = 0; s < 4; s = s + 1) begin
                credits[s]    <= credits_next[s];
                queue_used[s] <= queue_used_next[s];
            end
            park_used <= park_used_next;
            if (reserve) begin
                park_write_ptr <= park_write_ptr + 6'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            desc_ready <= 1'b0;
        end else begin
            desc_ready <= admit && !hold_next && room;
        end
    end

    // I3 register
    reg  [127:0] i3_desc;
    reg  [31:0]  i3_key;
    reg  [3:0]   i3_sec_high;
    reg          i3_error;
    reg  [5:0]   i3_row;
    reg          i3_valid;
    wire         i3_gclk;

    mts_clock_gate u_gate_i3 (
        .clk     (clk),
        .enable  (advance2),
        .scan_en (scan_en),
        .gclk    (i3_gclk)
    );

    always @(posedge i3_gclk) begin
        i3_desc     <= i2_desc;
        i3_key      <= {window_sec[1:0], window_ns};
        i3_sec_high <= window_sec[5:2];
        i3_error    <= !in_range;
        i3_row      <= park_write_ptr;
    end

    always @(posedge clk) begin
        if (rst) begin
            i3_valid <= 1'b0;
        end else begin
            i3_valid <= advance2;
        end
    end

    assign key_valid   = i3_valid;
    assign key_data    = {i3_desc[44:32], i3_key};
    assign park_write  = i3_valid && !i3_desc[44];
    assign park_row    = i3_row;
    assign park_desc   = i3_desc;
    assign park_slot   = {i3_desc[33:32], i3_sec_high, i3_key, i3_error};
    assign range_event = i3_valid && i3_error;

endmodule
