module mts_top_tod_counter (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,
    input  wire        tod_load,
    input  wire [47:0] tod_sec,
    input  wire [29:0] tod_ns,
    input  wire [31:0] tod_incr,
    output wire [47:0] time_sec,
    output wire [29:0] time_ns,
    output wire        time_step
);

    localparam [46:0] ONE_SECOND       = {1'b0, 30'd1000000000, 16'd0};
    localparam [46:0] MINUS_ONE_SECOND = 47'd0 - ONE_SECOND;

    reg  [47:0] count_sec;
    reg  [29:0] count_ns;
    reg  [15:0] count_frac;
    reg  [31:0] increment;
    reg         count_step;
    reg         sec_moved;

    wire [45:0] sum;
    wire [46:0] sum_wrapped;
    wire        wrap;
    wire [47:0] sec_next;

    reg  [47:0] stage1_sec;
    reg  [29:0] stage1_ns;
    reg         stage1_step;
    reg         stage1_moved;
    reg  [47:0] stage2_sec;
    reg  [29:0] stage2_ns;
    reg         stage2_step;
    wire        stage1_sec_clk;
    wire        stage2_sec_clk;

    // both outcomes of the step are formed in parallel and the sign of the second selects
    assign sum         = {count_ns, count_frac} + {14'd0, increment};
    assign sum_wrapped = {1'b0, count_ns, count_frac} + {15'd0, increment} + MINUS_ONE_SECOND;
    assign wrap        = ~sum_wrapped[46];
    assign sec_next    = count_sec + 48'd1;

    // counter
    always @(posedge clk) begin
        if (rst) begin
            count_sec  <= 48'd0;
            count_ns   <= 30'd0;
            count_frac <= 16'd0;
            increment  <= 32'd0;
        end else if (tod_load) begin
            count_sec  <= tod_sec;
            count_ns   <= tod_ns;
            count_frac <= 16'd0;
            increment  <= tod_incr;
        end else if (wrap) begin
            count_sec  <= sec_next;
            count_ns   <= sum_wrapped[45:16];
            count_frac <= sum_wrapped[15:0];
        end else begin
            count_ns   <= sum[45:16];
            count_frac <= sum[15:0];
        end
    end

    // step and seconds-change flags
    always @(posedge clk) begin
        if (rst) begin
            count_step <= 1'b0;
            sec_moved  <= 1'b1;
        end else begin
            count_step <= tod_load;
            sec_moved  <= tod_load | wrap;
        end
    end

    // two stages across the middle channel
    always @(posedge clk) begin
        stage1_ns <= count_ns;
        stage2_ns <= stage1_ns;
    end

    always @(posedge clk) begin
        if (rst) begin
            stage1_step  <= 1'b0;
            stage1_moved <= 1'b1;
            stage2_step  <= 1'b0;
        end else begin
            stage1_step  <= count_step;
            stage1_moved <= sec_moved;
            stage2_step  <= stage1_step;
        end
    end

    // the seconds move once a second, so their stages are clocked only after a change
    mts_clock_gate u_stage1_sec_gate (
        .clk     (clk),
        .enable  (sec_moved),
        .scan_en (scan_en),
        .gclk    (stage1_sec_clk)
    );

    always @(posedge stage1_sec_clk) begin
        stage1_sec <= count_sec;
    end

    mts_clock_gate u_stage2_sec_gate (
        .clk     (clk),
        .enable  (stage1_moved),
        .scan_en (scan_en),
        .gclk    (stage2_sec_clk)
    );

    always @(posedge stage2_sec_clk) begin
        stage2_sec <= stage1_sec;
    end

    assign time_sec  = stage2_sec;
    assign time_ns   = stage2_ns;
    assign time_step = stage2_step;

endmodule
