module mts_hub_tod (
    input  wire        clk,
    input  wire        rst,
    input  wire [47:0] tod_sec,
    input  wire [29:0] tod_ns,
    input  wire        tod_step,
    input  wire        quiet,
    output reg  [5:0]  time_sec,
    output reg  [5:0]  time_sec_next,
    output reg  [5:0]  time_sec_prev,
    output reg  [29:0] time_ns,
    output reg  [41:0] stamp_upper,
    output reg  [41:0] stamp_upper_prev,
    output reg  [5:0]  stamp_low
);

    reg        step;
    reg        drain;
    reg        settled;
    wire       drain_next;
    wire       hold_next;
    wire       carry;
    wire [41:0] upper_inc;
    wire [41:0] upper_dec;

    // time of day as the window check sees it
    always @(posedge clk) begin
        time_sec      <= tod_sec[5:0];
        time_sec_next <= tod_sec[5:0] + 6'd1;
        time_sec_prev <= tod_sec[5:0] - 6'd1;
        time_ns       <= tod_ns;
    end

    always @(posedge clk) begin
        if (rst) begin
            step <= 1'b0;
        end else begin
            step <= tod_step;
        end
    end

    // drain control, this section's own copy
    assign drain_next = step || (drain && !settled);
    assign hold_next  = tod_step || drain_next;

    // quiet comes from the pipes' registers, so settled marks every pipe quiet two cycles
    // back with no step since. no pipe wakes up during a drain, which makes that the same
    // as three quiet cycles in a row.
    always @(posedge clk) begin
        if (rst) begin
            drain   <= 1'b0;
            settled <= 1'b0;
        end else begin
            drain   <= drain_next;
            settled <= quiet && !step;
        end
    end

    // U = T.sec + 1 and U[47:6] - 1 for the header seconds
    assign carry     = &tod_sec[5:0];
    assign upper_inc = tod_sec[47:6] + 42'd1;
    assign upper_dec = tod_sec[47:6] - 42'd1;

    // the header seconds keep the value from before a load until the drain ends
    always @(posedge clk) begin
        if (!hold_next) begin
            stamp_low        <= tod_sec[5:0] + 6'd1;
            stamp_upper      <= carry ? upper_inc : tod_sec[47:6];
            stamp_upper_prev <= carry ? tod_sec[47:6] : upper_dec;
        end
    end

endmodule
