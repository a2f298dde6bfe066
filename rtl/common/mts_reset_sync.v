module mts_reset_sync (
    input  wire clk,
    input  wire rst_n,
    input  wire test_mode,
    output wire rst
);

    reg stage1;
    reg stage2;

    // plain flops: no scan flop of the library has an asynchronous reset
    always @(posedge clk) begin
        stage1 <= rst_n;
        stage2 <= stage1;
    end

    // held out of reset in test mode so that capture cycles see the chains' values
    assign rst = ~stage2 & ~test_mode;

endmodule
