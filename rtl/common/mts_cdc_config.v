module mts_cdc_config (
    input  wire ring_clk,
    input  wire ring_rst,
    input  wire start,
    output wire busy,
    input  wire clk,
    input  wire rst,
    output wire capture,
    output reg  loaded
);

    reg  req;
    reg  pending;
    wire ack_seen;
    wire idle;

    reg  ack;
    reg  req_last;
    wire req_seen;

    assign idle = !req && !ack_seen;
    assign busy = req || ack_seen || pending;

    // ring side: a reload is owed after a ring reset, so the core takes over the defaults
    always @(posedge ring_clk) begin
        if (ring_rst) begin
            req     <= 1'b0;
            pending <= 1'b1;
        end else if (idle && (start || pending)) begin
            req     <= 1'b1;
            pending <= 1'b0;
        end else begin
            if (req && ack_seen) begin
                req <= 1'b0;
            end
            if (start) begin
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
