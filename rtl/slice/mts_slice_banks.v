module mts_slice_banks (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,
    input  wire [7:0]   read,
    input  wire [55:0]  read_row,
    output wire [511:0] read_data,
    input  wire [7:0]   write,
    input  wire [55:0]  write_row,
    input  wire [511:0] write_data,
    output reg          init_done
);

    reg  [6:0] init_row;
    reg        init_active;
    wire       init_clk;

    genvar b;

    // zero every row of every bank after reset, one row of each bank per cycle
    mts_clock_gate u_init_gate (
        .clk     (clk),
        .enable  (rst || init_active),
        .scan_en (scan_en),
        .gclk    (init_clk)
    );

    always @(posedge init_clk) begin
        if (rst) begin
            init_row    <= 7'd0;
            init_active <= 1'b1;
            init_done   <= 1'b0;
        end else if (init_active) begin
            init_row <= init_row + 7'd1;
            if (init_row == 7'd127) begin
                init_active <= 1'b0;
                init_done   <= 1'b1;
            end
        end
    end

    generate
        for (b = 0; b < 8; b = b + 1) begin : g_bank
            mts_bank_ram u_ram (
                .clk        (clk),
                .scan_en    (scan_en),
                .read       (read[b]),
                .read_addr  (read_row[7*b +: 7]),
                .read_data  (read_data[64*b +: 64]),
                .write      (init_active || write[b]),
                .write_addr (init_active ? init_row : write_row[7*b +: 7]),
                .write_data (init_active ? 64'd0 : write_data[64*b +: 64])
            );
        end
    endgenerate

endmodule
