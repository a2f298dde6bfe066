module mts_hub_result_queue (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,
    input  wire        push,
    input  wire [63:0] push_data,
    input  wire        pop,
    output wire [63:0] head_data,
    output wire        not_empty
);

    localparam DEPTH = 18;

    wire [64*DEPTH-1:0] entry;
    reg [4:0]  write_ptr;
    reg [4:0]  read_ptr;
    reg [4:0]  count;

    // the rows' tree stops while no result arrives
    wire queue_gclk;

    mts_clock_gate u_gate_queue (
        .clk     (clk),
        .enable  (push),
        .scan_en (scan_en),
        .gclk    (queue_gclk)
    );

    genvar r;
    generate
        for (r = 0; r < DEPTH; r = r + 1) begin : g_row
            wire        row_gclk;
            reg  [63:0] row;

            mts_clock_gate u_gate_row (
                .clk     (queue_gclk),
                .enable  (push && write_ptr == r),
                .scan_en (scan_en),
                .gclk    (row_gclk)
            );

            always @(posedge row_gclk) begin
                row <= push_data;
            end

            assign entry[64*r +: 64] = row;
        end
    endgenerate

    assign head_data = entry[64*read_ptr +: 64];
    assign not_empty = count != 5'd0;

    always @(posedge clk) begin
        if (rst) begin
            write_ptr <= 5'd0;
            read_ptr  <= 5'd0;
            count     <= 5'd0;
        end else begin
            if (push) begin
                write_ptr <= write_ptr == DEPTH - 1 ? 5'd0 : write_ptr + 5'd1;
            end
            if (pop) begin
                read_ptr <= read_ptr == DEPTH - 1 ? 5'd0 : read_ptr + 5'd1;
            end
            count <= count + {4'd0, push} - {4'd0, pop};
        end
    end

endmodule
