module mts_park_ram (
    input  wire        clk,
    input  wire        scan_en,
    input  wire        read,
    input  wire [5:0]  read_addr,
    output wire [63:0] read_data,
    input  wire        write,
    input  wire [5:0]  write_addr,
    input  wire [63:0] write_data
);

    wire read_clk;
    wire write_clk;

    // each port is clocked only when enabled. the macro keeps its read word while the read
    // enable is low, so a stopped read clock leaves the outputs as they were
    mts_clock_gate u_read_gate (
        .clk     (clk),
        .enable  (read),
        .scan_en (scan_en),
        .gclk    (read_clk)
    );

    mts_clock_gate u_write_gate (
        .clk     (clk),
        .enable  (write),
        .scan_en (scan_en),
        .gclk    (write_clk)
    );

    fakeregfile_64x64 u_ram (
        .rclk      (read_clk),
        .ren_in    (read),
        .raddr_in  (read_addr),
        .rdata_out (read_data),
        .wclk      (write_clk),
        .wen_in    (write),
        .waddr_in  (write_addr),
        .wdata_in  (write_data),
        .wmask_in  ({64{1'b1}})
    );

endmodule
