module mts_top_spine_hub (
    input  wire          clk,
    input  wire          rst,
    input  wire          scan_en,
    input  wire [3:0]    hub_key_valid,
    input  wire [179:0]  hub_key_data,
    output reg  [3:0]    key_valid,
    output wire [179:0]  key_data,
    input  wire [15:0]   res_valid,
    input  wire [1023:0] res_data,
    input  wire [15:0]   credit,
    input  wire [3:0]    slice_ready,
    output reg  [15:0]   hub_res_valid,
    output wire [1023:0] hub_res_data,
    output reg  [15:0]   hub_credit,
    output reg  [3:0]    hub_slice_ready
);

    genvar pipe;
    genvar entry;

    // control bits
    always @(posedge clk) begin
        if (rst) begin
            key_valid       <= 4'd0;
            hub_res_valid   <= 16'd0;
            hub_credit      <= 16'd0;
            hub_slice_ready <= 4'd0;
        end else begin
            key_valid       <= hub_key_valid;
            hub_res_valid   <= res_valid;
            hub_credit      <= credit;
            hub_slice_ready <= slice_ready;
        end
    end

    // keys, one gate per pipe
    generate
        for (pipe = 0; pipe < 4; pipe = pipe + 1) begin : g_key
            wire        gclk;
            reg  [44:0] data;

            mts_clock_gate u_gate (
                .clk     (clk),
                .enable  (hub_key_valid[pipe]),
                .scan_en (scan_en),
                .gclk    (gclk)
            );

            always @(posedge gclk) begin
                data <= hub_key_data[45*pipe +: 45];
            end

            assign key_data[45*pipe +: 45] = data;
        end
    endgenerate

    // results, one gate per slice and pipe
    generate
        for (entry = 0; entry < 16; entry = entry + 1) begin : g_res
            wire        gclk;
            reg  [63:0] data;

            mts_clock_gate u_gate (
                .clk     (clk),
                .enable  (res_valid[entry]),
                .scan_en (scan_en),
                .gclk    (gclk)
            );

            always @(posedge gclk) begin
                data <= res_data[64*entry +: 64];
            end

            assign hub_res_data[64*entry +: 64] = data;
        end
    endgenerate

endmodule
