module mts_ring_node (
    input  wire        ring_clk,
    input  wire        ring_rst,
    input  wire [3:0]  node_id,
    input  wire [47:0] ring_in,
    output reg  [47:0] ring_out,
    output wire [9:0]  reg_addr,
    output wire [31:0] reg_wdata,
    output wire        reg_write,
    input  wire        reg_accept,
    input  wire [31:0] reg_rdata
);

    localparam [1:0] OP_WRITE    = 2'd1;
    localparam [1:0] OP_READ     = 2'd2;
    localparam [1:0] OP_RESPONSE = 2'd3;

    wire [1:0] op;
    wire [3:0] node;
    wire       access;
    wire       take;

    assign op        = ring_in[47:46];
    assign node      = ring_in[45:42];
    assign reg_addr  = ring_in[41:32];
    assign reg_wdata = ring_in[31:0];

    assign access    = (op == OP_WRITE || op == OP_READ) && node == node_id;
    assign take      = access && reg_accept;
    assign reg_write = take && op == OP_WRITE;

    // a word that is not taken passes unchanged, so the sender sees it was refused
    always @(posedge ring_clk) begin
        if (ring_rst) begin
            ring_out <= 48'd0;
        end else if (take && op == OP_READ) begin
            ring_out <= {OP_RESPONSE, node, reg_addr, reg_rdata};
        end else if (take) begin
            ring_out <= {OP_RESPONSE, node, reg_addr, reg_wdata};
        end else begin
            ring_out <= ring_in;
        end
    end

endmodule
