module mts_cdc_config (
    input  wire ring_clk,
    input  wire ring_rst,
    input  wire write,
    output wire busy,
    output reg  core_ready,
    input  wire clk,
    input  wire rst,
    output wire capture,
    output reg  loaded
);

    reg  [5:0] active_delay;
    reg        core_active;
    wire       active_seen;
    reg        active_last;
    wire       reload;

    reg  req;
    reg  pending;
    wire ack_seen;
    wire idle;

    reg  ack;
    reg  req_last;
    wire req_seen;

    // core active rises 64 cycles after the core reset ends, because a core reset may be
    // shorter than a ring cycle and the ring side must see the low level to start a reload
    always @(posedge clk) begin
        if (rst) begin
            active_delay <= 6'd0;
            core_active  <= 1'b0;
        end else if (active_delay != 6'd63) begin
            active_delay <= active_delay + 6'd1;
        end else begin
            core_active <= 1'b1;
        end
    end

    // not cleared by a ring reset, which leaves the core as it was
    mts_sync2 u_active_sync (
        .clk (ring_clk),
        .rst (1'b0),
        .d   (core_active),
        .q   (active_seen)
    );

    assign reload = active_seen && !active_last;

    // accesses wait from a core reset until the reload that follows it has ended. after a ring
    // reset the owed reload already carries the defaults, so no rise is seen then
    always @(posedge ring_clk) begin
        if (ring_rst) begin
            active_last <= 1'b1;
            core_ready  <= 1'b0;
        end else begin
            active_last <= active_seen;
            if (!active_seen) begin
                core_ready <= 1'b0;
            end else if (!reload && !busy) begin
                core_ready <= 1'b1;
            end
        end
    end

    assign idle = !req && !ack_seen;
    assign busy = req || ack_seen || pending;

    // ring side: a reload is owed after a ring reset, so the core takes over the defaults
    always @(posedge ring_clk) begin
        if (ring_rst) begin
            req     <= 1'b0;
            pending <= 1'b1;
        end else if (idle && (write || reload || pending)) begin
            req     <= 1'b1;
            pending <= 1'b0;
        end else begin
            if (req && ack_seen) begin
                req <= 1'b0;
            end
            if (write || reload) begin
                pending <= 1'b1;
            end
        end
    end

    mts_sync2 u_ack_sync (
        .clk (ring_clk),
        .rst (ring_rst),
        .d   (ack),
        .q   (ack_seen)
    );

    // core side
    mts_sync2 u_req_sync (
        .clk (clk),
        .rst (rst),
        .d   (req),
        .q   (req_seen)
    );

    always @(posedge clk) begin
        if (rst) begin
            req_last <= 1'b0;
            ack      <= 1'b0;
        end else begin
            req_last <= req_seen;
            ack      <= req_seen;
        end
    end

    assign capture = req_seen & ~req_last;

    always @(posedge clk) begin
        if (rst) begin
            loaded <= 1'b0;
        end else if (capture) begin
            loaded <= 1'b1;
        end
    end

endmodule
