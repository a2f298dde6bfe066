module mts_top_unit_tb;

    localparam longint unsigned SECOND = 64'd1000000000 << 16;
    localparam [31:0]           BLOCK_ID = 32'h4D54_5301;

    int errors;

    bit clk;
    bit ring_clk;
    logic rst;
    logic ring_rst;
    logic scan_en;

    always #5 clk = ~clk;
    always #20 ring_clk = ~ring_clk;

    // time-of-day counter
    logic        tod_load;
    logic [47:0] tod_sec;
    logic [29:0] tod_ns;
    logic [31:0] tod_incr;
    wire  [47:0] time_sec;
    wire  [29:0] time_ns;
    wire         time_step;

    mts_top_tod_counter u_tod (
        .clk       (clk),
        .rst       (rst),
        .scan_en   (scan_en),
        .tod_load  (tod_load),
        .tod_sec   (tod_sec),
        .tod_ns    (tod_ns),
        .tod_incr  (tod_incr),
        .time_sec  (time_sec),
        .time_ns   (time_ns),
        .time_step (time_step)
    );

    // the hub's input register, so that its T can be checked
    logic [47:0] hub_sec;
    logic [29:0] hub_ns;
    logic        hub_step;

    always @(posedge clk) begin
        hub_sec  <= time_sec;
        hub_ns   <= time_ns;
        hub_step <= time_step;
    end

    // reference model of the counter, one entry per cycle
    localparam int DEPTH = 8;

    longint unsigned model_sec;
    longint unsigned model_nsfrac;
    longint unsigned model_incr;
    bit              model_step;
    longint unsigned history_sec [DEPTH];
    longint unsigned history_nsfrac [DEPTH];
    bit              history_step [DEPTH];
    int              cycle;
    int              checked_cycles;
    int              loads;
    int              wraps;

    always @(posedge clk) begin
        if (rst) begin
            model_sec    = 0;
            model_nsfrac = 0;
            model_incr   = 0;
            model_step   = 0;
        end else if (tod_load) begin
            model_sec    = tod_sec;
            model_nsfrac = longint'(tod_ns) << 16;
            model_incr   = tod_incr;
            model_step   = 1;
            loads        = loads + 1;
        end else begin
            model_nsfrac = model_nsfrac + model_incr;
            model_step   = 0;
            if (model_nsfrac >= SECOND) begin
                model_nsfrac = model_nsfrac - SECOND;
                model_sec    = (model_sec + 1) & 48'hFFFF_FFFF_FFFF;
                wraps        = wraps + 1;
            end
        end
        cycle = cycle + 1;

        // a reset also clears the steps in flight in the two stages
        if (rst && cycle >= 2) begin
            history_step[(cycle - 1) % DEPTH] = 0;
            history_step[(cycle - 2) % DEPTH] = 0;
        end
        history_sec[cycle % DEPTH]    = model_sec;
        history_nsfrac[cycle % DEPTH] = model_nsfrac;
        history_step[cycle % DEPTH]   = model_step;
    end

    task automatic check_tod();
        int lag2;
        int lag3;
        if (cycle >= 1 && (u_tod.count_sec !== history_sec[(cycle - 1) % DEPTH][47:0] || u_tod.count_ns !== history_nsfrac[(cycle - 1) % DEPTH][45:16]
            || u_tod.count_frac !== history_nsfrac[(cycle - 1) % DEPTH][15:0] || u_tod.count_step !== history_step[(cycle - 1) % DEPTH])) begin
            errors = errors + 1;
            $error("tod counter cycle %0d: %h.%h.%h step %b, expected %h.%h.%h step %b", cycle,
                   u_tod.count_sec, u_tod.count_ns, u_tod.count_frac, u_tod.count_step,
                   model_sec[47:0], model_nsfrac[45:16], model_nsfrac[15:0], model_step);
        end
        if (cycle >= 2) begin
            lag2 = (cycle - 2) % DEPTH;
            if (time_sec !== history_sec[lag2][47:0] || time_ns !== history_nsfrac[lag2][45:16]
                || time_step !== history_step[lag2]) begin
                errors = errors + 1;
                $error("tod outputs cycle %0d: %h.%h step %b, expected %h.%h step %b", cycle,
                       time_sec, time_ns, time_step, history_sec[lag2][47:0],
                       history_nsfrac[lag2][45:16], history_step[lag2]);
            end
        end
        if (cycle >= 3) begin
            lag3 = (cycle - 3) % DEPTH;
            if (hub_sec !== history_sec[lag3][47:0] || hub_ns !== history_nsfrac[lag3][45:16]
                || hub_step !== history_step[lag3]) begin
                errors = errors + 1;
                $error("hub T cycle %0d: %h.%h step %b, expected %h.%h step %b", cycle,
                       hub_sec, hub_ns, hub_step, history_sec[lag3][47:0],
                       history_nsfrac[lag3][45:16], history_step[lag3]);
            end
            checked_cycles = checked_cycles + 1;
        end
    endtask

    // checks run on every falling edge once the counter has been reset
    bit tod_checking;

    always @(negedge clk) begin
        if (tod_checking) begin
            check_tod();
        end
    end

    task automatic tod_cycles(input int count);
        repeat (count) @(negedge clk);
    endtask

    task automatic tod_load_time(input logic [47:0] sec, input logic [29:0] ns, input logic [31:0] incr);
        @(negedge clk);
        tod_load = 1'b1;
        tod_sec  = sec;
        tod_ns   = ns;
        tod_incr = incr;
        @(negedge clk);
        tod_load = 1'b0;
        tod_sec  = 48'hx;
        tod_ns   = 30'hx;
        tod_incr = 32'hx;
    endtask

    // spine stages, wired as in the top
    logic [3:0]    hub_key_valid;
    logic [179:0]  hub_key_data;
    wire  [3:0]    spine_key_valid;
    wire  [179:0]  spine_key_data;
    wire  [15:0]   spine_res_valid;
    wire  [1023:0] spine_res_data;
    wire  [15:0]   spine_credit;
    wire  [3:0]    spine_init_done;
    wire  [15:0]   hub_res_valid;
    wire  [1023:0] hub_res_data;
    wire  [15:0]   hub_credit;
    wire  [3:0]    hub_slice_ready;
    wire  [15:0]   slice_key_valid;
    wire  [719:0]  slice_key_data;
    logic [15:0]   slice_res_valid;
    logic [1023:0] slice_res_data;
    logic [15:0]   slice_credit;
    logic [3:0]    slice_init_done;

    mts_top_spine_hub u_spine_hub (
        .clk             (clk),
        .rst             (rst),
        .scan_en         (scan_en),
        .hub_key_valid   (hub_key_valid),
        .hub_key_data    (hub_key_data),
        .key_valid       (spine_key_valid),
        .key_data        (spine_key_data),
        .res_valid       (spine_res_valid),
        .res_data        (spine_res_data),
        .credit          (spine_credit),
        .slice_ready     (spine_init_done),
        .hub_res_valid   (hub_res_valid),
        .hub_res_data    (hub_res_data),
        .hub_credit      (hub_credit),
        .hub_slice_ready (hub_slice_ready)
    );

    for (genvar s = 0; s < 4; s++) begin : g_slice
        mts_top_spine_slice u_spine_slice (
            .clk             (clk),
            .rst             (rst),
            .scan_en         (scan_en),
            .key_valid       (spine_key_valid),
            .key_data        (spine_key_data),
            .slice_key_valid (slice_key_valid[4*s +: 4]),
            .slice_key_data  (slice_key_data[180*s +: 180]),
            .slice_res_valid (slice_res_valid[4*s +: 4]),
            .slice_res_data  (slice_res_data[256*s +: 256]),
            .slice_credit    (slice_credit[4*s +: 4]),
            .slice_init_done (slice_init_done[s]),
            .res_valid       (spine_res_valid[4*s +: 4]),
            .res_data        (spine_res_data[256*s +: 256]),
            .credit          (spine_credit[4*s +: 4]),
            .init_done       (spine_init_done[s])
        );
    end

    // spine inputs of the last three cycles
    logic [3:0]    sent_key_valid [3];
    logic [179:0]  sent_key_data [3];
    logic [15:0]   sent_res_valid [3];
    logic [1023:0] sent_res_data [3];
    logic [15:0]   sent_credit [3];
    logic [3:0]    sent_init_done [3];
    int            spine_keys;
    int            spine_results;

    always @(posedge clk) begin
        for (int i = 2; i > 0; i--) begin
            sent_key_valid[i] = sent_key_valid[i-1];
            sent_key_data[i]  = sent_key_data[i-1];
            sent_res_valid[i] = sent_res_valid[i-1];
            sent_res_data[i]  = sent_res_data[i-1];
            sent_credit[i]    = sent_credit[i-1];
            sent_init_done[i] = sent_init_done[i-1];
        end
        // a reset also clears what is in flight in K1
        if (rst) begin
            sent_key_valid[1] = 4'd0;
            sent_res_valid[1] = 16'd0;
            sent_credit[1]    = 16'd0;
            sent_init_done[1] = 4'd0;
        end
        sent_key_valid[0] = rst ? 4'd0 : hub_key_valid;
        sent_key_data[0]  = hub_key_data;
        sent_res_valid[0] = rst ? 16'd0 : slice_res_valid;
        sent_res_data[0]  = slice_res_data;
        sent_credit[0]    = rst ? 16'd0 : slice_credit;
        sent_init_done[0] = rst ? 4'd0 : slice_init_done;
    end

    // both directions take two cycles, K1 and K2
    task automatic check_spine();
        for (int s = 0; s < 4; s++) begin
            if (slice_key_valid[4*s +: 4] !== sent_key_valid[1]) begin
                errors = errors + 1;
                $error("slice %0d key_valid %b, expected %b", s, slice_key_valid[4*s +: 4], sent_key_valid[1]);
            end
            for (int p = 0; p < 4; p++) begin
                if (sent_key_valid[1][p] === 1'b1) begin
                    spine_keys = spine_keys + 1;
                    if (slice_key_data[180*s + 45*p +: 45] !== sent_key_data[1][45*p +: 45]) begin
                        errors = errors + 1;
                        $error("slice %0d pipe %0d key %h, expected %h", s, p,
                               slice_key_data[180*s + 45*p +: 45], sent_key_data[1][45*p +: 45]);
                    end
                end
            end
        end
        if (hub_res_valid !== sent_res_valid[1] || hub_credit !== sent_credit[1]
            || hub_slice_ready !== sent_init_done[1]) begin
            errors = errors + 1;
            $error("hub res_valid %h credit %h slice_ready %b, expected %h %h %b", hub_res_valid,
                   hub_credit, hub_slice_ready, sent_res_valid[1], sent_credit[1], sent_init_done[1]);
        end
        for (int e = 0; e < 16; e++) begin
            if (sent_res_valid[1][e] === 1'b1) begin
                spine_results = spine_results + 1;
                if (hub_res_data[64*e +: 64] !== sent_res_data[1][64*e +: 64]) begin
                    errors = errors + 1;
                    $error("hub result %0d %h, expected %h", e, hub_res_data[64*e +: 64],
                           sent_res_data[1][64*e +: 64]);
                end
            end
        end
    endtask

    task automatic spine_random(input int percent);
        for (int p = 0; p < 4; p++) begin
            hub_key_valid[p] = ($urandom % 100) < percent;
        end
        for (int i = 0; i < 6; i++) begin
            hub_key_data[32*i +: 32] = $urandom;
        end
        for (int e = 0; e < 16; e++) begin
            slice_res_valid[e] = ($urandom % 100) < percent;
            slice_credit[e]    = ($urandom % 100) < percent;
            slice_res_data[64*e +: 64] = {$urandom, $urandom};
        end
        slice_init_done = $urandom;
    endtask

    // ring node 0
    logic [47:0] ring_in;
    wire  [47:0] ring_out;
    int          ring_words;

    mts_top_ring_node u_node (
        .ring_clk (ring_clk),
        .ring_rst (ring_rst),
        .scan_en  (scan_en),
        .ring_in  (ring_in),
        .ring_out (ring_out)
    );

    function automatic logic [47:0] ring_word(input logic [1:0] op, input logic [3:0] node,
                                              input logic [9:0] addr, input logic [31:0] data);
        return {op, node, addr, data};
    endfunction

    // sends a word and checks what the node puts out in the next cycle
    task automatic ring_send(input logic [47:0] word, input logic [47:0] expected, input string what);
        @(negedge ring_clk);
        ring_in = word;
        @(negedge ring_clk);
        ring_words = ring_words + 1;
        if (ring_out !== expected) begin
            errors = errors + 1;
            $error("ring %s: out %h, expected %h", what, ring_out, expected);
        end
        ring_in = 48'd0;
    endtask

    task automatic ring_pass(input logic [47:0] word, input string what);
        ring_send(word, word, what);
    endtask

    task automatic ring_tests();
        logic [47:0] word;

        ring_send(ring_word(2, 0, 10'h000, 32'h0), ring_word(3, 0, 10'h000, BLOCK_ID), "read ID");
        ring_send(ring_word(2, 0, 10'h001, 32'h5555_5555), ring_word(3, 0, 10'h001, 32'h0), "read SCRATCH after reset");
        ring_send(ring_word(1, 0, 10'h001, 32'hCAFE_F00D), ring_word(3, 0, 10'h001, 32'hCAFE_F00D), "write SCRATCH");
        ring_send(ring_word(2, 0, 10'h001, 32'h0), ring_word(3, 0, 10'h001, 32'hCAFE_F00D), "read SCRATCH");
        ring_pass(ring_word(1, 0, 10'h000, 32'h1234_5678), "write to ID");
        ring_send(ring_word(2, 0, 10'h000, 32'h0), ring_word(3, 0, 10'h000, BLOCK_ID), "read ID after write");
        ring_pass(ring_word(2, 0, 10'h002, 32'h0), "read of a missing address");
        ring_pass(ring_word(1, 0, 10'h3FF, 32'hFFFF_FFFF), "write to a missing address");
        ring_pass(ring_word(1, 0, 10'h201, 32'hFFFF_FFFF), "write to an alias of SCRATCH");
        ring_pass(ring_word(3, 0, 10'h001, 32'h0BAD_0BAD), "response for node 0");
        ring_pass(ring_word(0, 0, 10'h001, 32'h0BAD_0BAD), "idle word with fields");
        for (int node = 1; node < 16; node++) begin
            ring_pass(ring_word(1, node[3:0], 10'h001, 32'hDEAD_0000 | node), "write for another node");
            ring_pass(ring_word(2, node[3:0], 10'h000, 32'h0000_BEEF), "read for another node");
            ring_pass(ring_word(3, node[3:0], 10'h001, 32'h0000_BEEF), "response from another node");
        end
        ring_send(ring_word(2, 0, 10'h001, 32'h0), ring_word(3, 0, 10'h001, 32'hCAFE_F00D), "SCRATCH kept");

        // back to back, a read right behind its write sees the new value
        @(negedge ring_clk);
        ring_in = ring_word(1, 0, 10'h001, 32'h1357_9BDF);
        @(negedge ring_clk);
        word = ring_out;
        ring_in = ring_word(2, 0, 10'h001, 32'h0);
        if (word !== ring_word(3, 0, 10'h001, 32'h1357_9BDF)) begin
            errors = errors + 1;
            $error("ring back-to-back write: out %h", word);
        end
        @(negedge ring_clk);
        word = ring_out;
        ring_in = 48'd0;
        ring_words = ring_words + 2;
        if (word !== ring_word(3, 0, 10'h001, 32'h1357_9BDF)) begin
            errors = errors + 1;
            $error("ring back-to-back read: out %h", word);
        end

        // random words for other nodes pass
        for (int i = 0; i < 200; i++) begin
            word = {$urandom, $urandom};
            if (word[45:42] == 4'd0) begin
                word[45:42] = 4'd1 + ($urandom % 15);
            end
            ring_pass(word, "random word for another node");
        end
    endtask

    // ring reset in mid-traffic clears the node and SCRATCH
    task automatic ring_reset_test();
        @(negedge ring_clk);
        ring_in  = ring_word(2, 0, 10'h000, 32'h0);
        ring_rst = 1'b1;
        repeat (3) begin
            @(negedge ring_clk);
            ring_words = ring_words + 1;
            if (ring_out !== 48'd0) begin
                errors = errors + 1;
                $error("ring out during reset %h", ring_out);
            end
        end
        ring_rst = 1'b0;
        ring_in  = 48'd0;
        ring_send(ring_word(2, 0, 10'h001, 32'h0), ring_word(3, 0, 10'h001, 32'h0), "SCRATCH after ring reset");
        ring_send(ring_word(2, 0, 10'h000, 32'h0), ring_word(3, 0, 10'h000, BLOCK_ID), "ID after ring reset");
    endtask

    // main sequence
    initial begin
        errors         = 0;
        cycle          = -1;
        checked_cycles = 0;
        loads          = 0;
        wraps          = 0;
        spine_keys     = 0;
        spine_results  = 0;
        ring_words     = 0;
        tod_checking   = 0;
        scan_en        = 1'b0;
        rst            = 1'b1;
        ring_rst       = 1'b1;
        tod_load       = 1'b0;
        tod_sec        = 48'hx;
        tod_ns         = 30'hx;
        tod_incr       = 32'hx;
        ring_in        = 48'd0;
        hub_key_valid  = 4'd0;
        hub_key_data   = 180'd0;
        slice_res_valid = 16'd0;
        slice_res_data = 1024'd0;
        slice_credit   = 16'd0;
        slice_init_done = 4'd0;

        // reset, the model counts from the first edge in reset
        @(posedge clk);
        tod_checking = 1;
        tod_cycles(4);
        rst = 1'b0;

        // zero and still until the first load
        tod_cycles(20);

        // step at 0.7407 ns across a second
        tod_load_time(48'd5, 30'd999_999_990, 32'h0000_BDA1);
        tod_cycles(30);

        // fractions carry across the wrap
        tod_load_time(48'd77, 30'd999_999_995, 32'h0001_8001);
        tod_cycles(10);
        tod_load_time(48'd78, 30'd12, 32'h0000_0001);
        tod_cycles(10);
        tod_load_time(48'd79, 30'd999_999_999, 32'h0000_FFFF);
        tod_cycles(5000);
        tod_load_time(48'd80, 30'd0, 32'hFFFF_FFFF);
        tod_cycles(40000);

        // seconds roll over at 2^48
        tod_load_time(48'hFFFF_FFFF_FFFF, 30'd999_999_000, 32'hFFFF_FFFF);
        tod_cycles(5);

        // loads on consecutive cycles, then one in the cycle of a wrap
        @(negedge clk);
        tod_load = 1'b1;
        tod_sec  = 48'd100;
        tod_ns   = 30'd999_999_999;
        tod_incr = 32'h0002_0000;
        @(negedge clk);
        tod_sec  = 48'd200;
        tod_ns   = 30'd999_999_998;
        @(negedge clk);
        tod_sec  = 48'd300;
        tod_ns   = 30'd999_999_997;
        tod_incr = 32'h0001_0000;
        @(negedge clk);
        tod_load = 1'b0;
        tod_cycles(2);
        tod_load_time(48'd400, 30'd500, 32'h0000_0100);
        tod_cycles(3);

        // reset in mid-count returns to zero with a zero increment
        rst = 1'b1;
        tod_cycles(4);
        rst = 1'b0;
        tod_cycles(10);

        // a reset right behind a load drops its step
        tod_load_time(48'd500, 30'd999_999_999, 32'h0001_0000);
        rst = 1'b1;
        tod_cycles(4);
        rst = 1'b0;
        tod_cycles(4);

        // random loads and increments, with spine traffic
        for (int i = 0; i < 20000; i++) begin
            @(negedge clk);
            spine_random(i < 10000 ? 30 : 95);
            if (tod_load === 1'b1) begin
                tod_load = 1'b0;
                tod_sec  = 48'hx;
                tod_ns   = 30'hx;
                tod_incr = 32'hx;
            end
            if (($urandom % 50) == 0) begin
                tod_load = 1'b1;
                tod_sec  = {$urandom, $urandom};
                tod_ns   = ($urandom % 2 == 0) ? 30'd999_999_999 - ($urandom % 2_000_000) : $urandom % 1_000_000_000;
                tod_incr = ($urandom % 4 == 0) ? 32'hFFFF_FFFF : $urandom;
            end
            if (i == 12345) begin
                rst = 1'b1;
            end
            if (i == 12349) begin
                rst = 1'b0;
            end
            check_spine();
        end
        @(negedge clk);
        tod_load        = 1'b0;
        hub_key_valid   = 4'd0;
        slice_res_valid = 16'd0;
        slice_credit    = 16'd0;
        repeat (3) begin
            @(negedge clk);
            check_spine();
        end

        // ring node
        @(negedge ring_clk);
        @(negedge ring_clk);
        ring_rst = 1'b0;
        ring_tests();
        ring_reset_test();

        $display("checked %0d cycles of the counter, %0d loads, %0d second wraps", checked_cycles, loads, wraps);
        $display("checked %0d keys and %0d results through the spine, %0d ring words", spine_keys,
                 spine_results, ring_words);
        if (errors == 0 && loads > 100 && wraps > 100 && spine_keys > 1000) begin
            $display("BENCH PASS");
        end else begin
            $error("BENCH FAIL: %0d errors", errors);
        end
        $finish;
    end

endmodule
