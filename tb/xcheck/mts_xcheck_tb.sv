`timescale 1ns/1ps

module mts_xcheck_tb;

    reg          clk = 1'b0;
    reg          ring_clk = 1'b0;
    reg          rst_n = 1'b0;
    reg          ring_rst_n = 1'b0;
    reg  [3:0]   desc_valid = 4'd0;
    reg  [511:0] desc_data = 512'd0;
    reg  [3:0]   hdr_ready = 4'hf;
    reg  [47:0]  ring_in = 48'd0;
    reg          tod_load = 1'b0;
    wire [3:0]   desc_ready;
    wire [3:0]   hdr_valid;
    wire [47:0]  ring_out;
    wire [73:0]  scan_out;
    integer      cycle = 0;
    integer      checked = 0;
    integer      unknown = 0;
    integer      headers = 0;

    always #0.37035 clk = ~clk;
    always #4.0 ring_clk = ~ring_clk;

    mts_top dut (
        .clk           (clk),
        .ring_clk      (ring_clk),
        .rst_n         (rst_n),
        .ring_rst_n    (ring_rst_n),
        .scan_en       (1'b0),
        .test_mode     (1'b0),
        .scan_in       (74'd0),
        .scan_out      (scan_out),
        .p0_desc_valid (desc_valid[0]),
        .p0_desc_data  (desc_data[127:0]),
        .p0_desc_ready (desc_ready[0]),
        .p0_hdr_valid  (hdr_valid[0]),
        .p0_hdr_data   (),
        .p0_hdr_desc   (),
        .p0_hdr_ready  (hdr_ready[0]),
        .p1_desc_valid (desc_valid[1]),
        .p1_desc_data  (desc_data[255:128]),
        .p1_desc_ready (desc_ready[1]),
        .p1_hdr_valid  (hdr_valid[1]),
        .p1_hdr_data   (),
        .p1_hdr_desc   (),
        .p1_hdr_ready  (hdr_ready[1]),
        .p2_desc_valid (desc_valid[2]),
        .p2_desc_data  (desc_data[383:256]),
        .p2_desc_ready (desc_ready[2]),
        .p2_hdr_valid  (hdr_valid[2]),
        .p2_hdr_data   (),
        .p2_hdr_desc   (),
        .p2_hdr_ready  (hdr_ready[2]),
        .p3_desc_valid (desc_valid[3]),
        .p3_desc_data  (desc_data[511:384]),
        .p3_desc_ready (desc_ready[3]),
        .p3_hdr_valid  (hdr_valid[3]),
        .p3_hdr_data   (),
        .p3_hdr_desc   (),
        .p3_hdr_ready  (hdr_ready[3]),
        .tod_load      (tod_load),
        .tod_sec       (48'd1000),
        .tod_ns        (30'd0),
        .tod_incr      (32'h0000_BDA1),
        .ring_in       (ring_in),
        .ring_out      (ring_out)
    );

    // control outputs: ready and valid of every pipe, the ring word's operation and scan outputs
    always @(negedge clk) begin
        cycle = cycle + 1;
        if (rst_n && cycle > 40) begin
            checked = checked + 1;
            if (^{desc_ready, hdr_valid, ring_out[47:46], scan_out} === 1'bx) begin
                unknown = unknown + 1;
                if (unknown <= 10) begin
                    $error("unknown control output in cycle %0d: ready %b valid %b ring op %b", cycle, desc_ready, hdr_valid, ring_out[47:46]);
                end
            end
        end
    end

    // some traffic after initialization, so that the datapath's unknowns have a chance to leak
    always @(posedge clk) begin
        if (rst_n && cycle > 400 && cycle < 700) begin
            desc_valid <= 4'hf;
            desc_data  <= {4{$urandom, $urandom, $urandom, 2'b00, 30'd10}};
        end else begin
            desc_valid <= 4'd0;
        end
        if (hdr_valid[0] === 1'b1 && hdr_ready[0] === 1'b1) begin
            headers = headers + 1;
        end
    end

    initial begin
        repeat (20) @(posedge ring_clk);
        ring_rst_n = 1'b1;
        rst_n = 1'b1;
        repeat (10) @(posedge clk);
        tod_load = 1'b1;
        @(posedge clk);
        tod_load = 1'b0;
        repeat (1000) @(posedge clk);
        ring_in = {2'd2, 4'd1, 10'h010, 32'd0};
        @(posedge ring_clk);
        ring_in = 48'd0;
        repeat (100) @(posedge clk);
        if (headers == 0) begin
            $error("no header left pipe 0, so the check saw no traffic");
        end
        if (checked == 0 || unknown != 0 || headers == 0) begin
            $display("XCHECK FAIL: %0d of %0d cycles with an unknown control output", unknown, checked);
            $fatal(1);
        end
        $display("XCHECK PASS: %0d cycles, %0d headers on pipe 0, no unknown control output", checked, headers);
        $finish;
    end

endmodule
