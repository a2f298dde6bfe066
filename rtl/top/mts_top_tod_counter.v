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

    localparam [45:0] ONE_SECOND       = {30'd1000000000, 16'd0};
    localparam [45:0] MINUS_ONE_SECOND = 46'd0 - ONE_SECOND;

    // load registers at the pins. the counter and its reset run one cycle behind the ports,
    // and one output stage less keeps the hub's view of the time where it was.
    reg         load;
    reg  [47:0] load_sec;
    reg  [29:0] load_ns;
    reg  [31:0] load_incr;
    reg         clear;
    wire        load_clk;

    mts_clock_gate u_load_gate (
        .clk     (clk),
        .enable  (tod_load),
        .scan_en (scan_en),
        .gclk    (load_clk)
    );

    always @(posedge load_clk) begin
        load_sec  <= tod_sec;
        load_ns   <= tod_ns;
        load_incr <= tod_incr;
    end

    always @(posedge clk) begin
        if (rst) begin
            load <= 1'b0;
        end else begin
            load <= tod_load;
        end
    end

    always @(posedge clk) begin
        clear <= rst;
    end

    // step terms, set at each load
    reg  [31:0] increment;
    reg  [45:0] wrap_limit;
    reg  [45:0] wrap_step;

    always @(posedge clk) begin
        if (clear) begin
            increment  <= 32'd0;
            wrap_limit <= ONE_SECOND;
            wrap_step  <= MINUS_ONE_SECOND;
        end else if (load) begin
            increment  <= load_incr;
            wrap_limit <= ONE_SECOND - {14'd0, load_incr};
            wrap_step  <= {14'd0, load_incr} + MINUS_ONE_SECOND;
        end
    end

    // the wrap is decided by comparing the count with the limit, in parallel with both sums
    reg  [47:0] count_sec;
    reg  [47:0] sec_after;
    reg  [29:0] count_ns;
    reg  [15:0] count_frac;
    reg         count_step;
    reg         sec_moved;
    wire [45:0] count;
    wire [45:0] sum;
    wire [45:0] sum_wrapped;
    wire        wrap;

    assign count       = {count_ns, count_frac};
    assign wrap        = count >= wrap_limit;
    assign sum         = count + {14'd0, increment};
    assign sum_wrapped = count + wrap_step;

    // counter, with the next second kept ready
    always @(posedge clk) begin
        if (clear) begin
            count_sec  <= 48'd0;
            sec_after  <= 48'd1;
            count_ns   <= 30'd0;
            count_frac <= 16'd0;
        end else if (load) begin
            count_sec  <= load_sec;
            sec_after  <= load_sec + 48'd1;
            count_ns   <= load_ns;
            count_frac <= 16'd0;
        end else if (wrap) begin
            count_sec  <= sec_after;
            sec_after  <= sec_after + 48'd1;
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
        end else begin
            count_step <= load;
        end
    end

    always @(posedge clk) begin
        if (clear) begin
            sec_moved <= 1'b1;
        end else begin
            sec_moved <= load | wrap;
        end
    end

    // one stage across the middle channel
    reg  [47:0] stage_sec;
    reg  [29:0] stage_ns;
    reg         stage_step;
    wire        stage_sec_clk;

    always @(posedge clk) begin
        stage_ns <= count_ns;
    end

    always @(posedge clk) begin
        if (rst) begin
            stage_step <= 1'b0;
        end else begin
            stage_step <= count_step;
        end
    end

    // the seconds move once a second, so their stage is clocked only after a change
    mts_clock_gate u_stage_sec_gate (
        .clk     (clk),
        .enable  (sec_moved),
        .scan_en (scan_en),
        .gclk    (stage_sec_clk)
    );

    always @(posedge stage_sec_clk) begin
        stage_sec <= count_sec;
    end

    assign time_sec  = stage_sec;
    assign time_ns   = stage_ns;
    assign time_step = stage_step;

endmodule
