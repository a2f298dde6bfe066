`timescale 1ps/1ps

module mts_cdc_watch #(
    parameter WIDTH = 32
) (
    input wire             dst_clk,
    input wire             dst_rst,
    input wire             req,
    input wire             first_stage,
    input wire             second_stage,
    input wire             capture,
    input wire [WIDTH-1:0] source
);

    bit          open = 1'b0;
    longint      opened = 0;
    longint      closed = -1;
    int unsigned windows = 0;
    int unsigned changes = 0;

    // a window opens at the edge where the first stage takes a rising request, and closes at the
    // capture, at a reset of the destination, or where the synchronized request falls uncaptured.
    // both ends count, because in silicon a change at either edge breaks setup or hold. the
    // inputs are read before the edge's updates, as the flops sample them
    always @(posedge dst_clk) begin
        if (open && (capture === 1'b1 || dst_rst === 1'b1 || (second_stage === 1'b1 && first_stage === 1'b0))) begin
            open = 1'b0;
            closed = $time;
        end
        if (!open && dst_rst !== 1'b1 && first_stage === 1'b0 && req === 1'b1) begin
            open = 1'b1;
            opened = $time;
            windows++;
        end
    end

    always @(source) begin
        if (open || $time == closed) begin
            changes++;
            if (changes <= 5) begin
                $error("%m: source changed at %0d ps, inside the window that opened at %0d ps", $time, opened);
            end
        end
    end

    final begin
        $display("%m: %0d windows, %0d source changes inside them", windows, changes);
    end

endmodule
