module mts_cdc_bus #(
    parameter WIDTH = 32,
    parameter [WIDTH-1:0] RESET_VALUE = {WIDTH{1'b0}}
) (
    input  wire             src_clk,
    input  wire             src_rst,
    input  wire [WIDTH-1:0] src_data,
    input  wire             dst_clk,
    input  wire             dst_rst,
    output reg  [WIDTH-1:0] dst_data,
    output reg              dst_loaded
);

    reg             req;
    reg [WIDTH-1:0] shadow;
    reg [6:0]       settle;
    wire            ack_seen;
    wire            start;

    reg             ack;
    reg             req_last;
    wire            req_seen;
    wire            req_rise;

    // a source reset drops the request while the destination may still capture it, so the
    // shadow holds and no transfer starts until 64 cycles after the reset, which outlasts
    // three destination cycles at the slowest ring clock
    always @(posedge src_clk) begin
        if (src_rst) begin
            settle <= 7'd0;
        end else if (!settle[6]) begin
            settle <= settle + 7'd1;
        end
    end

    assign start = settle[6] && !req && !ack_seen;

    // source side: a new transfer starts as soon as the previous one has closed
    always @(posedge src_clk) begin
        if (src_rst) begin
            req <= 1'b0;
        end else if (start) begin
            req <= 1'b1;
        end else if (req && ack_seen) begin
            req <= 1'b0;
        end
    end

    // the shadow holds still from the rising request until the acknowledge returns
    always @(posedge src_clk) begin
        if (start) begin
            shadow <= src_data;
        end
    end

    mts_sync2 u_ack_sync (
        .clk (src_clk),
        .rst (src_rst),
        .d   (ack),
        .q   (ack_seen)
    );

    // destination side
    mts_sync2 u_req_sync (
        .clk (dst_clk),
        .rst (dst_rst),
        .d   (req),
        .q   (req_seen)
    );

    assign req_rise = req_seen & ~req_last;

    always @(posedge dst_clk) begin
        if (dst_rst) begin
            req_last <= 1'b0;
            ack      <= 1'b0;
        end else begin
            req_last <= req_seen;
            ack      <= req_seen;
        end
    end

    // captured on the rising request only, so a reset of either side makes no false transfer
    always @(posedge dst_clk) begin
        if (dst_rst) begin
            dst_data   <= RESET_VALUE;
            dst_loaded <= 1'b0;
        end else if (req_rise) begin
            dst_data   <= shadow;
            dst_loaded <= 1'b1;
        end
    end

endmodule
