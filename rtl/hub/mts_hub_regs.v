module mts_hub_regs (
    input  wire         ring_clk,
    input  wire         ring_rst,
    input  wire [47:0]  ring_in,
    output wire [47:0]  ring_out,
    input  wire         clk,
    input  wire         rst,
    input  wire [3:0]   range_event,
    input  wire [3:0]   header_event,
    output reg  [127:0] correction,
    output wire         loaded
);

    localparam [1:0] OP_WRITE = 2'd1;
    localparam [1:0] OP_READ  = 2'd2;

    integer n;

    // ring node 1
    wire [9:0]  reg_addr;
    wire [31:0] reg_wdata;
    wire        reg_write;
    reg         reg_accept;
    reg  [31:0] reg_rdata;

    mts_ring_node u_node (
        .ring_clk   (ring_clk),
        .ring_rst   (ring_rst),
        .node_id    (4'd1),
        .ring_in    (ring_in),
        .ring_out   (ring_out),
        .reg_addr   (reg_addr),
        .reg_wdata  (reg_wdata),
        .reg_write  (reg_write),
        .reg_accept (reg_accept),
        .reg_rdata  (reg_rdata)
    );

    wire busy;
    wire core_ready;
    wire capture;

    // register decode
    wire [1:0] op;
    wire       is_corr;
    wire       is_range;
    wire       is_headers;

    assign op         = ring_in[47:46];
    assign is_corr    = reg_addr[9:2] == 8'h00;
    assign is_range   = reg_addr[9:2] == 8'h04;
    assign is_headers = reg_addr[9:2] == 8'h08;

    always @(*) begin
        reg_accept = 1'b0;
        if (core_ready) begin
            if (op == OP_WRITE) begin
                reg_accept = is_corr && !busy;
            end else if (op == OP_READ) begin
                reg_accept = is_corr || is_range || is_headers;
            end
        end
    end

    // corrections in the ring domain
    reg  [31:0]  corr_ring [0:3];
    wire [255:0] status_ring;

    always @(posedge ring_clk) begin
        if (ring_rst) begin
            for (n = 0; n < 4; n = n + 1) begin
                corr_ring[n] <= 32'd0;
            end
        end else if (reg_write && is_corr) begin
            corr_ring[reg_addr[1:0]] <= reg_wdata;
        end
    end

    always @(*) begin
        if (is_range) begin
            reg_rdata = status_ring[32*reg_addr[1:0] +: 32];
        end else if (is_headers) begin
            reg_rdata = status_ring[128+32*reg_addr[1:0] +: 32];
        end else begin
            reg_rdata = corr_ring[reg_addr[1:0]];
        end
    end

    // configuration transfer
    mts_cdc_config u_config (
        .ring_clk   (ring_clk),
        .ring_rst   (ring_rst),
        .write      (reg_write && is_corr),
        .busy       (busy),
        .core_ready (core_ready),
        .clk        (clk),
        .rst        (rst),
        .capture    (capture),
        .loaded     (loaded)
    );

    // the ring registers hold still while a transfer is open
    always @(posedge clk) begin
        if (capture) begin
            for (n = 0; n < 4; n = n + 1) begin
                correction[32*n +: 32] <= corr_ring[n];
            end
        end
    end

    // status counters
    reg  [31:0] range_count [0:3];
    reg  [31:0] header_count [0:3];
    wire [255:0] status_core;

    always @(posedge clk) begin
        if (rst) begin
            for (n = 0; n < 4; n = n + 1) begin
                range_count[n]  <= 32'd0;
                header_count[n] <= 32'd0;
            end
        end else begin
            for (n = 0; n < 4; n = n + 1) begin
                if (range_event[n]) begin
                    range_count[n] <= range_count[n] + 32'd1;
                end
                if (header_event[n]) begin
                    header_count[n] <= header_count[n] + 32'd1;
                end
            end
        end
    end

    assign status_core = {header_count[3], header_count[2], header_count[1], header_count[0],
                          range_count[3], range_count[2], range_count[1], range_count[0]};

    mts_cdc_bus #(
        .WIDTH (256)
    ) u_status (
        .src_clk    (clk),
        .src_rst    (rst),
        .src_data   (status_core),
        .dst_clk    (ring_clk),
        .dst_rst    (ring_rst),
        .dst_data   (status_ring),
        .dst_loaded ()
    );

endmodule
