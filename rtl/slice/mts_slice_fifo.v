module mts_slice_fifo (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,
    input  wire        push,
    input  wire [42:0] push_entry,
    input  wire        pop,
    output reg         head_valid,
    output reg  [42:0] head,
    output reg  [5:0]  head_age,
    output reg         second_valid,
    output wire [31:0] second_key,
    output reg  [5:0]  second_age,
    output reg         credit
);

    localparam BODY = 14;

    // ages count the cycles since a key entered, 1 in the cycle after its push, and stop at
    // 33, which stands for any age from 33 on: a key held that long counts as having entered
    // no later than every head
    localparam [5:0] AGE_LIMIT = 6'd33;

    reg  [4:0]      count;
    reg  [BODY-1:0] body_read;
    reg  [BODY-1:0] body_write;
    reg  [42:0]     second;
    reg  [5:0]      tail_age;
    reg  [3:0]      run;
    wire [42:0]     body_chain [0:BODY];

    wire [4:0]      kept;
    wire [4:0]      count_next;
    wire            head_from_second;
    wire            head_from_push;
    wire            second_from_body;
    wire            second_from_push;
    wire            body_push;
    wire            storage_enable;
    wire            storage_clk;

    wire [6:0]      head_sum;
    wire [6:0]      second_sum;

    assign second_key       = second[31:0];
    assign kept             = count - {4'd0, pop};
    assign count_next       = kept + {4'd0, push};
    assign head_from_second = pop && second_valid;
    assign head_from_push   = push && kept == 5'd0;
    assign second_from_body = pop && count >= 5'd3;
    assign second_from_push = push && kept == 5'd1;
    assign body_push        = push && kept >= 5'd2;

    // the FIFO keeps only the age of its newest key and how many of its newest keys entered in
    // consecutive cycles. a key is then no younger than the newest key's age plus one cycle for
    // each key that entered after it, and exactly that old if it is one of that run. the head
    // takes that lower bound. the second key takes it where it is exact, and the limit, which
    // counts as no later than every head, where it is not
    assign head_sum   = {1'b0, tail_age} + {2'd0, count} - 7'd1;
    assign second_sum = {1'b0, tail_age} + {2'd0, count} - 7'd2;

    always @(*) begin
        head_age   = head_sum >= {1'b0, AGE_LIMIT} ? AGE_LIMIT : head_sum[5:0];
        second_age = second_sum >= {1'b0, AGE_LIMIT} || count - 5'd2 >= {1'b0, run} ? AGE_LIMIT : second_sum[5:0];
    end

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

    // the newest key's age and run, read only while the FIFO holds keys, so set by the push
    always @(posedge storage_clk) begin
        if (push) begin
            tail_age <= 6'd1;
            if (kept != 5'd0 && tail_age == 6'd1) begin
                run <= run == 4'd15 ? run : run + 4'd1;
            end else begin
                run <= 4'd1;
            end
        end else if (tail_age != AGE_LIMIT) begin
            tail_age <= tail_age + 6'd1;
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
            head <= second;
        end else if (head_from_push) begin
            head <= push_entry;
        end
        if (second_from_body) begin
            second <= body_chain[BODY];
        end else if (second_from_push) begin
            second <= push_entry;
        end
    end

    assign body_chain[0] = 43'd0;

    generate
        for (n = 0; n < BODY; n = n + 1) begin : g_body
            reg [42:0] entry;

            always @(posedge storage_clk) begin
                if (body_push && body_write[n]) begin
                    entry <= push_entry;
                end
            end

            assign body_chain[n+1] = body_chain[n] | ({43{body_read[n]}} & entry);
        end
    endgenerate

endmodule
