module mts_top_ring_node (
    input  wire        ring_clk,
    input  wire        ring_rst,
    input  wire        scan_en,
    input  wire [47:0] ring_in,
    output wire [47:0] ring_out
);

    localparam [31:0] BLOCK_ID     = 32'h4D54_5301;
    localparam [9:0]  ADDR_ID      = 10'h000;
    localparam [9:0]  ADDR_SCRATCH = 10'h001;
    localparam [1:0]  OP_WRITE     = 2'd1;

    wire [9:0]  reg_addr;
    wire [31:0] reg_wdata;
    wire        reg_write;
    wire        reg_accept;
    wire [31:0] reg_rdata;
    wire        write_op;
    wire        scratch_clk;
    reg  [31:0] scratch;

    mts_ring_node u_node (
        .ring_clk   (ring_clk),
        .ring_rst   (ring_rst),
        .node_id    (4'd0),
        .ring_in    (ring_in),
        .ring_out   (ring_out),
        .reg_addr   (reg_addr),
        .reg_wdata  (reg_wdata),
        .reg_write  (reg_write),
        .reg_accept (reg_accept),
        .reg_rdata  (reg_rdata)
    );

    // only SCRATCH takes a write, so a write to ID passes the node unchanged
    assign write_op   = ring_in[47:46] == OP_WRITE;
    assign reg_accept = (reg_addr == ADDR_ID && !write_op) || reg_addr == ADDR_SCRATCH;
    assign reg_rdata  = (reg_addr == ADDR_SCRATCH) ? scratch : BLOCK_ID;

    // scratch register
    mts_clock_gate u_scratch_gate (
        .clk     (ring_clk),
        .enable  (reg_write | ring_rst),
        .scan_en (scan_en),
        .gclk    (scratch_clk)
    );

    always @(posedge scratch_clk) begin
        if (ring_rst) begin
            scratch <= 32'd0;
        end else begin
            scratch <= reg_wdata;
        end
    end

endmodule
