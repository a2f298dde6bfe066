module mts_hub_park (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,
    input  wire         write,
    input  wire [5:0]   write_row,
    input  wire [127:0] write_desc,
    input  wire [38:0]  write_slot,
    input  wire         retire,
    output reg  [1:0]   head_slice,
    output wire [36:0]  head_slot,
    output wire [127:0] retire_desc
);

    wire [64*39-1:0] slot;
    reg  [5:0]  read_ptr;
    wire [5:0]  read_ptr_next;
    wire [38:0] slot_at_ptr;
    wire [1:0]  slice_at_next;

    // descriptor macros, read on the retire edge so the word is there in E2
    mts_park_ram u_ram_low (
        .clk        (clk),
        .scan_en    (scan_en),
        .read       (retire),
        .read_addr  (read_ptr),
        .read_data  (retire_desc[63:0]),
        .write      (write),
        .write_addr (write_row),
        .write_data (write_desc[63:0])
    );

    mts_park_ram u_ram_high (
        .clk        (clk),
        .scan_en    (scan_en),
        .read       (retire),
        .read_addr  (read_ptr),
        .read_data  (retire_desc[127:64]),
        .write      (write),
        .write_addr (write_row),
        .write_data (write_desc[127:64])
    );

    // slot rows, whose tree stops while no copy is parked
    genvar r;
    wire   slots_gclk;

    mts_clock_gate u_gate_slots (
        .clk     (clk),
        .enable  (write),
        .scan_en (scan_en),
        .gclk    (slots_gclk)
    );

    generate
        for (r = 0; r < 64; r = r + 1) begin : g_row
            wire        row_gclk;
            reg  [38:0] row;

            mts_clock_gate u_gate_row (
                .clk     (slots_gclk),
                .enable  (write && write_row == r),
                .scan_en (scan_en),
                .gclk    (row_gclk)
            );

            always @(posedge row_gclk) begin
                row <= write_slot;
            end

            assign slot[39*r +: 39] = row;
        end
    endgenerate

    // oldest copy in flight
    assign read_ptr_next = read_ptr + 6'd1;
    assign slot_at_ptr   = slot[39*read_ptr +: 39];
    assign slice_at_next = slot[39*read_ptr_next+37 +: 2];
    assign head_slot     = slot_at_ptr[36:0];

    reg [6:0] written;

    always @(posedge clk) begin
        if (rst) begin
            read_ptr <= 6'd0;
            written  <= 7'd0;
        end else begin
            if (retire) begin
                read_ptr <= read_ptr_next;
            end
            written <= written + {6'd0, write} - {6'd0, retire};
        end
    end

    // the slice of the oldest row is read one cycle ahead to keep the slot mux out of the retire path.
    // only rows already written are read. a row written in the same cycle is taken a cycle later,
    // which is safe because its result is at least ten cycles away.
    always @(posedge clk) begin
        if (rst) begin
            head_slice <= 2'd0;
        end else if (retire) begin
            if (written >= 7'd2) begin
                head_slice <= slice_at_next;
            end
        end else if (written != 7'd0) begin
            head_slice <= slot_at_ptr[38:37];
        end
    end

endmodule
