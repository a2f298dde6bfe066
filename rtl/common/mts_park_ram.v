module mts_park_ram (
    input  wire        clk,
    input  wire        read,
    input  wire [5:0]  read_addr,
    output wire [63:0] read_data,
    input  wire        write,
    input  wire [5:0]  write_addr,
    input  wire [63:0] write_data
);

    fakeregfile_64x64 u_ram (
        .rclk      (clk),
        .ren_in    (read),
        .raddr_in  (read_addr),
        .rdata_out (read_data),
        .wclk      (clk),
        .wen_in    (write),
        .waddr_in  (write_addr),
        .wdata_in  (write_data),
        .wmask_in  ({64{1'b1}})
    );

endmodule
