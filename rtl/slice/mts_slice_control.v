module mts_slice_control (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,
    input  wire        ring_clk,
    input  wire        ring_rst,
    input  wire [1:0]  slice_id,
    input  wire [47:0] ring_in,
    output wire [47:0] ring_out,
    input  wire [3:0]  group_valid,
    input  wire [3:0]  group_drop,
    input  wire        group_conflict
);

    localparam [1:0] OP_WRITE = 2'd1;
    localparam [1:0] OP_READ  = 2'd2;

    localparam [9:0] ADDR_CTRL   = 10'h000;
    localparam [9:0] ADDR_EVENTS = 10'h001;

    // core side
    reg  [1:0]  event_select;
    reg  [31:0] events;
    reg  [2:0]  event_step;
    wire [2:0]  copies;
    wire [2:0]  drops;
    wire        capture;
    wire        events_enable;
    wire        events_clk;

    // ring side
    reg  [31:0] ctrl;
    wire        core_ready;
    wire        busy;
    wire [9:0]  reg_addr;
    wire [31:0] reg_wdata;
    wire        reg_write;
    wire        reg_accept;
    wire [31:0] reg_rdata;
    wire [1:0]  op;
    wire [31:0] events_seen;

    // ring node and registers
    mts_ring_node u_node (
        .ring_clk   (ring_clk),
        .ring_rst   (ring_rst),
        .node_id    ({2'd0, slice_id} + 4'd2),
        .ring_in    (ring_in),
        .ring_out   (ring_out),
        .reg_addr   (reg_addr),
        .reg_wdata  (reg_wdata),
        .reg_write  (reg_write),
        .reg_accept (reg_accept),
        .reg_rdata  (reg_rdata)
    );

    assign op = ring_in[47:46];

    // CTRL holds still while a transfer is open, because the core samples it on capture
    assign reg_accept = core_ready && ((reg_addr == ADDR_CTRL && (op == OP_READ || (op == OP_WRITE && !busy))) || (reg_addr == ADDR_EVENTS && op == OP_READ));
    assign reg_rdata  = reg_addr == ADDR_CTRL ? ctrl : events_seen;

    always @(posedge ring_clk) begin
        if (ring_rst) begin
            ctrl <= 32'd0;
        end else if (reg_write && reg_addr == ADDR_CTRL) begin
            ctrl <= reg_wdata;
        end
    end

    // configuration to the core
    mts_cdc_config u_config (
        .ring_clk   (ring_clk),
        .ring_rst   (ring_rst),
        .write      (reg_write && reg_addr == ADDR_CTRL),
        .busy       (busy),
        .core_ready (core_ready),
        .clk        (clk),
        .rst        (rst),
        .capture    (capture),
        .loaded     ()
    );

    // event counter
    assign copies = {2'd0, group_valid[0] && !group_drop[0]} + {2'd0, group_valid[1] && !group_drop[1]} + {2'd0, group_valid[2] && !group_drop[2]} + {2'd0, group_valid[3] && !group_drop[3]};
    assign drops  = {2'd0, group_valid[0] && group_drop[0]} + {2'd0, group_valid[1] && group_drop[1]} + {2'd0, group_valid[2] && group_drop[2]} + {2'd0, group_valid[3] && group_drop[3]};

    always @* begin
        case (event_select)
            2'd0:    event_step = copies + drops;
            2'd1:    event_step = copies;
            2'd2:    event_step = drops;
            default: event_step = {2'd0, group_conflict};
        endcase
    end

    // without a key in the group every step is zero, so the counter holds unless the select changes
    assign events_enable = rst || capture || |group_valid || group_conflict;

    mts_clock_gate u_events_gate (
        .clk     (clk),
        .enable  (events_enable),
        .scan_en (scan_en),
        .gclk    (events_clk)
    );

    always @(posedge events_clk) begin
        if (rst) begin
            event_select <= 2'd0;
            events       <= 32'd0;
        end else if (capture && ctrl[2:1] != event_select) begin
            event_select <= ctrl[2:1];
            events       <= 32'd0;
        end else begin
            events <= events + {29'd0, event_step};
        end
    end

    // event count to the ring
    mts_cdc_bus #(
        .WIDTH (32)
    ) u_events (
        .src_clk    (clk),
        .src_rst    (rst),
        .src_data   (events),
        .dst_clk    (ring_clk),
        .dst_rst    (ring_rst),
        .dst_data   (events_seen),
        .dst_loaded ()
    );

endmodule
