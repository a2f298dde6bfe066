`timescale 1ns/1ps

module scan_shift_tb;

    parameter WIDTH = 7;
    parameter CYCLES = 1024;

    reg clk;
    reg scan_en;
    reg test_mode;
    reg [WIDTH-1:0] scan_in;
    wire [WIDTH-1:0] scan_out;

    // both clocks shift on one 10 ns waveform
    `SCAN_DUT dut (
        .clk        (clk),
        .ring_clk   (clk),
        .rst_n      (1'b1),
        .ring_rst_n (1'b1),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );

    reg [CYCLES-1:0] sent [0:WIDTH-1];
    reg [CYCLES-1:0] seen [0:WIDTH-1];
    reg [30:0] lfsr [0:WIDTH-1];
    reg [7:0] head;
    integer chain;
    integer cycle;

    initial begin
        clk = 1'b0;
        scan_en = 1'b1;
        test_mode = 1'b1;
        scan_in = {WIDTH{1'b0}};
        head = 8'b0011_0101;
        for (chain = 0; chain < WIDTH; chain = chain + 1) begin
            lfsr[chain] = 31'h2545_F491 ^ (chain * 31'h0001_9E37);
        end

        // the head bits first, then a random tail of its own on every chain
        for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
            for (chain = 0; chain < WIDTH; chain = chain + 1) begin
                seen[chain][cycle] = scan_out[chain];
                if (cycle < 8) begin
                    scan_in[chain] = head[7 - cycle];
                end else begin
                    scan_in[chain] = lfsr[chain][30];
                    lfsr[chain] = {lfsr[chain][29:0], lfsr[chain][30] ^ lfsr[chain][27]};
                end
                sent[chain][cycle] = scan_in[chain];
            end
            #5 clk = 1'b1;
            #5 clk = 1'b0;
        end

        for (chain = 0; chain < WIDTH; chain = chain + 1) begin
            $display("SCAN_IN %0d %b", chain, sent[chain]);
            $display("SCAN_OUT %0d %b", chain, seen[chain]);
        end
        $display("SCAN_DONE %0d", CYCLES);
        $finish;
    end

endmodule
