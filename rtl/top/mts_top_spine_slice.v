module mts_top_spine_slice (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,
    input  wire [3:0]   key_valid,
    input  wire [179:0] key_data,
    output reg  [3:0]   slice_key_valid,
    output wire [179:0] slice_key_data,
    input  wire [3:0]   slice_res_valid,
    input  wire [255:0] slice_res_data,
    input  wire [3:0]   slice_credit,
    input  wire         slice_init_done,
    output reg  [3:0]   res_valid,
    output wire [255:0] res_data,
    output reg  [3:0]   credit,
    output reg          init_done
);

    genvar pipe;

    // control bits
    always @(posedge clk) begin
        if (rst) begin
            slice_key_valid <= 4'd0;
            res_valid       <= 4'd0;
            credit          <= 4'd0;
            init_done       <= 1'b0;
        end else begin
            slice_key_valid <= key_valid;
            res_valid       <= slice_res_valid;
            credit          <= slice_credit;
            init_done       <= slice_init_done;
        end
    end

    // keys and results, one gate each per pipe
    generate
        for (pipe = 0; pipe < 4; pipe = pipe + 1) begin : g_pipe
            wire        key_gclk;
            wire        res_gclk;
            reg  [44:0] key;
            reg  [63:0] result;

            mts_clock_gate u_key_gate (
                .clk     (clk),
                .enable  (key_valid[pipe]),
                .scan_en (scan_en),
                .gclk    (key_gclk)
            );

            always @(posedge key_gclk) begin
                key <= key_data[45*pipe +: 45];
            end

            assign slice_key_data[45*pipe +: 45] = key;

            mts_clock_gate u_res_gate (
                .clk     (clk),
                .enable  (slice_res_valid[pipe]),
                .scan_en (scan_en),
                .gclk    (res_gclk)
            );

            always @(posedge res_gclk) begin
                result <= slice_res_data[64*pipe +: 64];
            end

            assign res_data[64*pipe +: 64] = result;
        end
    endgenerate

endmodule
