module mts_slice_fifo (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,
    input  wire        push,
    input  wire [42:0] push_entry,
    input  wire [5:0]  entry_time,
    input  wire        pop,
    output reg         head_valid,
    output reg  [42:0] head,
    output reg  [5:0]  head_time,
    output reg         head_expired,
    output reg         second_valid,
    output wire [31:0] second_key,
    output reg  [5:0]  second_time,
    output reg         second_expired,
    output reg         credit
);

    localparam BODY = 14;

    reg  [4:0]      count;
    reg  [BODY-1:0] body_read;
    reg  [BODY-1:0] body_write;
    reg  [42:0]     second;
    wire [42:0]     body_chain [0:BODY];
    wire [6:0]      body_time_chain [0:BODY];
    wire            head_expiring;
    wire            second_expiring;

    wire [4:0]      kept;
    wire [4:0]      count_next;
    wire            head_from_second;
    wire            head_from_push;
    wire            second_from_body;
    wire            second_from_push;
    wire            body_push;
    wire            storage_enable;
    wire            storage_clk;

    assign second_key       = second[31:0];
    assign kept             = count - {4'd0, pop};
    assign count_next       = kept + {4'd0, push};
    assign head_from_second = pop && second_valid;
    assign head_from_push   = push && kept == 5'd0;
    assign second_from_body = pop && count >= 5'd3;
    assign second_from_push = push && kept == 5'd1;
    assign body_push        = push && kept >= 5'd2;

    // an entry expires once it has been held for 32 cycles of the entry clock, which counts
    // modulo 64, so the merge compares only entries younger than that
    assign head_expiring   = entry_time == {~head_time[5], head_time[4:0]};
    assign second_expiring = entry_time == {~second_time[5], second_time[4:0]};

    genvar n;

    // the pop comes late from the merge, so the gate opens whenever a key is held or arrives.
    // the occupancy holds while the FIFO is empty, so it shares the gate, which the reset also
    // opens. the credit stays on the free clock, since it clears in the cycle after the last
    // pop, when the gate would otherwise have to stay open for it
    assign storage_enable = rst || push || head_valid;

    mts_clock_gate u_storage_gate (
        .clk     (clk),
        .enable  (storage_enable),
        .scan_en (scan_en),
        .gclk    (storage_clk)
    );

    // occupancy, and one-hot pointers into the body
    always @(posedge storage_clk) begin
        if (rst) begin
            count        <= 5'd0;
            head_valid   <= 1'b0;
            second_valid <= 1'b0;
            body_read    <= {{BODY-1{1'b0}}, 1'b1};
            body_write   <= {{BODY-1{1'b0}}, 1'b1};
        end else begin
            count        <= count_next;
            head_valid   <= count_next != 5'd0;
            second_valid <= count_next >= 5'd2;
            if (second_from_body) begin
                body_read <= {body_read[BODY-2:0], body_read[BODY-1]};
            end
            if (body_push) begin
                body_write <= {body_write[BODY-2:0], body_write[BODY-1]};
            end
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            credit <= 1'b0;
        end else begin
            credit <= pop;
        end
    end

    // head, second and body entries
    always @(posedge storage_clk) begin
        if (head_from_second) begin
            head         <= second;
            head_time    <= second_time;
            head_expired <= second_expired || second_expiring;
        end else if (head_from_push) begin
            head         <= push_entry;
            head_time    <= entry_time;
            head_expired <= 1'b0;
        end else if (head_expiring) begin
            head_expired <= 1'b1;
        end
        if (second_from_body) begin
            second         <= body_chain[BODY];
            second_time    <= body_time_chain[BODY][5:0];
            second_expired <= body_time_chain[BODY][6];
        end else if (second_from_push) begin
            second         <= push_entry;
            second_time    <= entry_time;
            second_expired <= 1'b0;
        end else if (second_expiring) begin
            second_expired <= 1'b1;
        end
    end

    assign body_chain[0]     = 43'd0;
    assign body_time_chain[0] = 7'd0;

    generate
        for (n = 0; n < BODY; n = n + 1) begin : g_body
            reg  [42:0] entry;
            reg  [5:0]  time_in;
            reg         expired;
            wire        expiring;
            wire        write;
            wire        entry_clk;

            assign expiring = entry_time == {~time_in[5], time_in[4:0]};

            // each entry has a gate of its own, which opens on every push while the write
            // pointer is at it: a push that goes to the head or the second key finds the body
            // empty, so the entry it also writes is free
            assign write = push && body_write[n];

            mts_clock_gate u_entry_gate (
                .clk     (clk),
                .enable  (write),
                .scan_en (scan_en),
                .gclk    (entry_clk)
            );

            always @(posedge entry_clk) begin
                entry   <= push_entry;
                time_in <= entry_time;
            end

            always @(posedge storage_clk) begin
                if (write) begin
                    expired <= 1'b0;
                end else if (expiring) begin
                    expired <= 1'b1;
                end
            end

            assign body_chain[n+1]     = body_chain[n] | ({43{body_read[n]}} & entry);
            assign body_time_chain[n+1] = body_time_chain[n] | ({7{body_read[n]}} & {expired || expiring, time_in});
        end
    endgenerate

endmodule
