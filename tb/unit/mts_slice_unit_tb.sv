`timescale 1ps/1ps

module mts_slice_unit_tb;

    parameter  LANES        = 4;
    localparam [1:0] SLICE  = 2'd1;
    localparam [3:0] NODE   = 4'd3;
    localparam CLK_HALF     = 370;
    localparam RING_HALF    = 4000;
    localparam RESULT_DELAY = 5;

    reg          clk = 1'b0;
    reg          ring_clk = 1'b0;
    reg          rst_n = 1'b0;
    reg          ring_rst_n = 1'b0;
    reg  [3:0]   key_valid = 4'd0;
    reg  [179:0] key_data = 180'd0;
    reg  [47:0]  ring_in = 48'd0;
    wire [3:0]   res_valid;
    wire [255:0] res_data;
    wire [3:0]   credit;
    wire         init_done;
    wire [47:0]  ring_out;
    wire [6:0]   scan_out;

    always #CLK_HALF clk = ~clk;
    always #RING_HALF ring_clk = ~ring_clk;

    mts_slice #(
        .LANES (LANES)
    ) dut (
        .clk        (clk),
        .ring_clk   (ring_clk),
        .rst_n      (rst_n),
        .ring_rst_n (ring_rst_n),
        .scan_en    (1'b0),
        .test_mode  (1'b0),
        .scan_in    (7'd0),
        .scan_out   (scan_out),
        .slice_id   (SLICE),
        .key_valid  (key_valid),
        .key_data   (key_data),
        .res_valid  (res_valid),
        .res_data   (res_data),
        .credit     (credit),
        .init_done  (init_done),
        .ring_in    (ring_in),
        .ring_out   (ring_out)
    );

    // reference model state
    logic [44:0] model_fifo [4][$];
    int          model_entry_edge [4][$];
    logic [31:0] model_seq [1024];
    logic [31:0] model_gap [1024];
    logic [63:0] expect_data [4][$];
    int          expect_edge [4][$];
    int          model_events [4];
    logic [3:0]  model_pop;
    int          credits [4];
    int          edge_count = 0;
    bit          in_reset = 1'b0;
    int          init_cycles = 0;
    int          errors = 0;
    int          results = 0;
    int          groups = 0;
    int          group_size [5];
    int          forwards [5];
    int          last_group_edge [1024];

    // hub side: offered keys with idle cycles before each
    logic [44:0] offer_word [4][$];
    int          offer_idle [4][$];
    int          idle_left [4];
    bit          hold_traffic = 1'b0;

    function automatic bit older(input logic [31:0] a, input logic [31:0] b);
        logic [31:0] difference;
        difference = b - a;
        return difference != 32'd0 && !difference[31];
    endfunction

    function automatic logic [11:0] session_of(input int bank, input int row);
        return {row[6:0], bank[2:0], SLICE};
    endfunction

    function automatic logic [9:0] local_of(input logic [44:0] word);
        return word[43:34];
    endfunction

    task automatic model_reset();
        for (int p = 0; p < 4; p++) begin
            model_fifo[p].delete();
            model_entry_edge[p].delete();
            expect_data[p].delete();
            expect_edge[p].delete();
            credits[p] = 16;
        end
        for (int s = 0; s < 1024; s++) begin
            model_seq[s] = 32'd0;
            model_gap[s] = 32'd0;
            last_group_edge[s] = -100;
        end
        for (int e = 0; e < 4; e++) begin
            model_events[e] = 0;
        end
        model_pop = 4'd0;
    endtask

    // entry order of a second key against another pipe's head. the entry clock stops only while
    // every FIFO is empty, so clock edges count its cycles between any two keys held together.
    // an entry held for more than 32 cycles has expired. an expired second key counts as entered
    // no later than every head, and an expired head as entered before every unexpired second key
    function automatic bit entered_no_later(input int pipe, input int head_pipe);
        int second_held;
        int head_held;

        second_held = edge_count - model_entry_edge[pipe][1];
        head_held   = edge_count - model_entry_edge[head_pipe][0];
        if (second_held > 32) begin
            return 1'b1;
        end
        if (head_held > 32) begin
            return 1'b0;
        end
        return model_entry_edge[pipe][1] <= model_entry_edge[head_pipe][0];
    endfunction

    // one merge step of the numbering order, written as a walk over the sorted candidates
    task automatic model_step();
        bit   taken [4];
        int   order [$];
        bit   conflict_stop;
        int   best;
        bit   stop;
        logic [31:0] younger;
        logic [9:0]  taken_session;
        logic [9:0]  best_session;

        conflict_stop = 1'b0;
        for (int p = 0; p < 4; p++) begin
            taken[p] = 1'b0;
        end
        forever begin
            best = -1;
            for (int p = 0; p < 4; p++) begin
                if (model_fifo[p].size() > 0 && !taken[p]) begin
                    if (best < 0 || older(model_fifo[p][0][31:0], model_fifo[best][0][31:0])) begin
                        best = p;
                    end
                end
            end
            if (best < 0) begin
                break;
            end
            stop = 1'b0;
            for (int j = 0; j < 4; j++) begin
                if (j != best && model_fifo[j].size() > 1) begin
                    younger = older(model_fifo[j][0][31:0], model_fifo[j][1][31:0]) ? model_fifo[j][1][31:0] : model_fifo[j][0][31:0];
                    if (older(younger, model_fifo[best][0][31:0]) && entered_no_later(j, best)) begin
                        stop = 1'b1;
                    end
                end
            end
            if (stop || order.size() == LANES) begin
                break;
            end
            foreach (order[n]) begin
                taken_session = local_of(model_fifo[order[n]][0]);
                best_session  = local_of(model_fifo[best][0]);
                if (taken_session[2:0] == best_session[2:0] && taken_session != best_session) begin
                    stop = 1'b1;
                end
            end
            if (stop) begin
                conflict_stop = 1'b1;
                break;
            end
            taken[best] = 1'b1;
            order.push_back(best);
        end

        model_pop = 4'd0;
        if (order.size() > 0) begin
            groups++;
            group_size[order.size()]++;
            if (conflict_stop) begin
                model_events[3]++;
            end
        end
        foreach (order[n]) begin
            logic [44:0] word;
            logic [9:0]  session;
            int          distance;

            word = model_fifo[order[n]].pop_front();
            void'(model_entry_edge[order[n]].pop_front());
            model_pop[order[n]] = 1'b1;
            session = local_of(word);
            distance = edge_count - last_group_edge[session];
            if (distance >= 1 && distance <= 4) begin
                forwards[distance]++;
            end
            last_group_edge[session] = edge_count;
            model_events[0]++;
            if (word[44]) begin
                model_gap[session] = model_gap[session] + 32'd1;
                model_events[2]++;
            end else begin
                model_seq[session] = model_seq[session] + 32'd1;
                expect_data[order[n]].push_back({model_gap[session], model_seq[session]});
                expect_edge[order[n]].push_back(edge_count + RESULT_DELAY);
                model_gap[session] = 32'd0;
                model_events[1]++;
            end
        end
    endtask

    // every clock edge: model, checks and the hub side of the credits
    always @(posedge clk) begin
        edge_count <= edge_count + 1;
        in_reset   <= dut.rst !== 1'b0;
        if (dut.rst !== 1'b0) begin
            model_reset();
            if (in_reset && (res_valid != 4'd0 || credit != 4'd0)) begin
                $error("results or credits during reset");
                errors++;
            end
        end else begin
            // credits are registered pops of the previous edge
            if (credit != model_pop) begin
                $error("edge %0d: credit %b, model popped %b", edge_count, credit, model_pop);
                errors++;
            end
            for (int p = 0; p < 4; p++) begin
                if (credit[p]) begin
                    credits[p]++;
                end
                if (credits[p] > 16) begin
                    $error("pipe %0d holds %0d credits", p, credits[p]);
                    errors++;
                end
            end

            model_step();

            for (int p = 0; p < 4; p++) begin
                if (key_valid[p] && key_data[45*p+32 +: 2] == SLICE) begin
                    model_fifo[p].push_back(key_data[45*p +: 45]);
                    model_entry_edge[p].push_back(edge_count);
                end
            end

            // results in order per pipe, on the predicted edge
            for (int p = 0; p < 4; p++) begin
                if (res_valid[p]) begin
                    if (expect_data[p].size() == 0) begin
                        $error("edge %0d: pipe %0d unexpected result %h", edge_count, p, res_data[64*p +: 64]);
                        errors++;
                    end else begin
                        if (res_data[64*p +: 64] !== expect_data[p][0] || edge_count != expect_edge[p][0]) begin
                            $error("edge %0d: pipe %0d result seq %0d gap %0d, expected seq %0d gap %0d at edge %0d", edge_count, p, res_data[64*p +: 32], res_data[64*p+32 +: 32], expect_data[p][0][31:0], expect_data[p][0][63:32], expect_edge[p][0]);
                            errors++;
                        end
                        void'(expect_data[p].pop_front());
                        void'(expect_edge[p].pop_front());
                        results++;
                    end
                end else if (expect_edge[p].size() > 0 && expect_edge[p][0] <= edge_count) begin
                    $error("edge %0d: pipe %0d result missing (expected at edge %0d)", edge_count, p, expect_edge[p][0]);
                    errors++;
                    void'(expect_data[p].pop_front());
                    void'(expect_edge[p].pop_front());
                end
            end
        end

        // offered keys go out when the pipe holds a credit for this slice
        for (int p = 0; p < 4; p++) begin
            key_valid[p] <= 1'b0;
            if (!dut.rst && init_done && !hold_traffic && offer_word[p].size() > 0) begin
                if (idle_left[p] < offer_idle[p][0]) begin
                    idle_left[p]++;
                end else if (offer_word[p][0][33:32] != SLICE || credits[p] > 0) begin
                    key_valid[p] <= 1'b1;
                    key_data[45*p +: 45] <= offer_word[p][0];
                    if (offer_word[p][0][33:32] == SLICE) begin
                        credits[p]--;
                    end
                    void'(offer_word[p].pop_front());
                    void'(offer_idle[p].pop_front());
                    idle_left[p] = 0;
                end
            end
        end
    end

    task automatic offer(input int pipe, input int idle, input bit drop, input logic [11:0] session, input logic [31:0] key);
        offer_word[pipe].push_back({drop, session, key});
        offer_idle[pipe].push_back(idle);
    endtask

    function automatic bit quiet();
        for (int p = 0; p < 4; p++) begin
            if (offer_word[p].size() > 0 || model_fifo[p].size() > 0 || expect_data[p].size() > 0) begin
                return 1'b0;
            end
        end
        return 1'b1;
    endfunction

    task automatic drain();
        int guard;

        guard = 0;
        while (!quiet() && guard < 20000) begin
            @(posedge clk);
            guard++;
        end
        if (!quiet()) begin
            $error("traffic did not drain");
            errors++;
        end
        repeat (8) @(posedge clk);
    endtask

    // ring access: the word spends one ring cycle in the node
    task automatic ring_access(input logic [1:0] op, input logic [3:0] node, input logic [9:0] addr, input logic [31:0] data, output logic [47:0] response);
        @(negedge ring_clk);
        ring_in = {op, node, addr, data};
        @(posedge ring_clk);
        #1;
        response = ring_out;
        ring_in  = 48'd0;
    endtask

    task automatic ring_expect(input logic [1:0] op, input logic [9:0] addr, input logic [31:0] data, input bit accepted, input logic [31:0] answer, input string what);
        logic [47:0] response;
        logic [47:0] wanted;

        ring_access(op, NODE, addr, data, response);
        wanted = accepted ? {2'd3, NODE, addr, answer} : {op, NODE, addr, data};
        if (response !== wanted) begin
            $error("ring %s: got %h, expected %h", what, response, wanted);
            errors++;
        end
    endtask

    // bank initialization takes 128 cycles from the end of the synchronized reset
    always @(posedge clk) begin
        if (dut.rst !== 1'b0) begin
            init_cycles <= 0;
        end else if (!init_done) begin
            init_cycles <= init_cycles + 1;
        end else if (init_cycles >= 0) begin
            if (init_cycles < 128 || init_cycles > 130) begin
                $error("init_done after %0d cycles", init_cycles);
                errors++;
            end
            init_cycles <= -1;
        end
    end

    task automatic wait_init();
        while (dut.rst || !init_done) begin
            @(posedge clk);
        end
    endtask

    // random traffic on all pipes around a common time, with some keys for other slices
    task automatic random_traffic(input int count, input int pool, input int drop_percent, input int spread);
        logic [31:0] now [4];
        logic [11:0] session;
        int          index;
        int          bank;
        int          row;

        for (int p = 0; p < 4; p++) begin
            now[p] = 32'hFFFF_F000 + p;
        end
        for (int n = 0; n < count; n++) begin
            for (int p = 0; p < 4; p++) begin
                index = $urandom_range(pool - 1);
                bank  = index % 8;
                row   = index / 8;
                session = session_of(bank, row);
                if ($urandom_range(9) == 0) begin
                    session[1:0] = SLICE + 2'd1;
                end
                now[p] = now[p] + $urandom_range(2 * spread) - spread + 4;
                offer(p, $urandom_range(3) == 0 ? $urandom_range(3) : 0, $urandom_range(99) < drop_percent, session, now[p]);
            end
        end
    endtask

    // result numbers of the directed order cases
    bit          watch = 1'b0;
    logic [31:0] watched [4][$];

    always @(posedge clk) begin
        for (int p = 0; p < 4; p++) begin
            if (watch && res_valid[p]) begin
                watched[p].push_back(res_data[64*p +: 32]);
            end
        end
    end

    task automatic expect_number(input string what, input int pipe, input int index, input logic [31:0] wanted);
        if (index >= watched[pipe].size()) begin
            $error("%s: pipe %0d has no result %0d", what, pipe, index);
            errors++;
        end else if (watched[pipe][index] !== wanted) begin
            $error("%s: pipe %0d result %0d has seq %0d, expected %0d", what, pipe, index, watched[pipe][index], wanted);
            errors++;
        end
    endtask

    // held offers start together on the next edge
    task automatic release_offers();
        for (int p = 0; p < 4; p++) begin
            watched[p].delete();
        end
        watch = 1'b1;
        @(posedge clk);
        hold_traffic = 1'b0;
        drain();
        watch = 1'b0;
    endtask

    // pipe 2 offers the oldest keys, one per cycle, on the bank of pipe 0's session but in
    // another row. every group then ends at pipe 0's head, and the other pipes queue up behind
    // it until pipe 2 runs dry
    task automatic stall_offers(input int count, input logic [31:0] first_key);
        for (int n = 0; n < count; n++) begin
            offer(2, 0, 1'b0, session_of(6, 40), first_key + n);
        end
    endtask

    // pipe 0 enters its keys in cycles 0, 1 and 3, pipe 1 its key in cycle 2 and pipe 3 in
    // cycle 3. pipe 0's second key of cycle 1 holds back pipe 1's head and the one of cycle 3
    // does not, but it holds back pipe 3's head, which entered in the same cycle
    task automatic entry_order_case();
        logic [11:0] session;
        logic [31:0] base;

        session = session_of(6, 41);
        base    = model_seq[session[11:2]];
        hold_traffic = 1'b1;
        stall_offers(4, 32'd10000);
        offer(0, 0, 1'b0, session, 32'd10100);
        offer(0, 0, 1'b0, session, 32'd10101);
        offer(0, 1, 1'b0, session, 32'd10102);
        offer(1, 2, 1'b0, session, 32'd10110);
        offer(3, 3, 1'b0, session, 32'd10120);
        release_offers();

        expect_number("entry order", 0, 0, base + 1);
        expect_number("entry order", 0, 1, base + 2);
        expect_number("entry order", 1, 0, base + 3);
        expect_number("entry order", 0, 2, base + 4);
        expect_number("entry order", 3, 0, base + 5);
    endtask

    // pipe 0 enters two keys, the second second_entry cycles after the first, and pipe 1 a
    // younger key head_entry cycles after pipe 0's first, while pipe 2 stalls the merge for
    // stall cycles. held_back tells whether pipe 0's second key holds back pipe 1's head
    task automatic expiry_case(input string what, input int stall, input int second_entry, input int head_entry, input bit held_back);
        logic [11:0] session;
        logic [31:0] base;

        session = session_of(6, 41);
        base    = model_seq[session[11:2]];
        hold_traffic = 1'b1;
        stall_offers(stall, 32'd20000);
        offer(0, 0, 1'b0, session, 32'd20100);
        offer(0, second_entry - 1, 1'b0, session, 32'd20101);
        offer(1, head_entry, 1'b0, session, 32'd20110);
        release_offers();

        expect_number(what, 0, 1, base + (held_back ? 2 : 3));
        expect_number(what, 1, 0, base + (held_back ? 3 : 2));
    endtask

    // keys outside their FIFO's run, the newest keys that entered in consecutive cycles. pipe 0
    // enters keys in cycles 0 and 2 and pipe 1 one younger key in cycle 1, while pipe 2 stalls
    // the merge; then gap_pipe enters one more key four cycles after its last, which leaves pipe
    // 0's second key or pipe 1's head outside the run. pipe 0's second key entered after pipe 1's
    // head and holds it back in none of the cases
    task automatic run_case(input string what, input int gap_pipe, input bit gap);
        logic [11:0] session;
        logic [31:0] base;

        session = session_of(6, 41);
        base    = model_seq[session[11:2]];
        hold_traffic = 1'b1;
        stall_offers(12, 32'd30000);
        offer(0, 0, 1'b0, session, 32'd30100);
        offer(0, 1, 1'b0, session, 32'd30101);
        offer(1, 1, 1'b0, session, 32'd30110);
        if (gap) begin
            offer(gap_pipe, gap_pipe == 0 ? 3 : 4, 1'b0, session, 32'd30120);
        end
        release_offers();

        expect_number(what, 0, 0, base + 1);
        expect_number(what, 0, 1, base + 3);
        expect_number(what, 1, 0, base + 2);
    endtask

    logic [11:0] s_a;
    logic [11:0] s_b;
    logic [11:0] s_c;
    logic [47:0] word;
    int          snapshot;

    initial begin
        model_reset();
        for (int p = 0; p < 4; p++) begin
            idle_left[p] = 0;
        end
        for (int n = 0; n < 5; n++) begin
            group_size[n] = 0;
            forwards[n] = 0;
        end

        // resets
        repeat (6) @(posedge ring_clk);
        ring_rst_n = 1'b1;
        repeat (4) @(posedge clk);
        rst_n = 1'b1;
        wait_init();

        s_a = session_of(3, 17);
        s_b = session_of(3, 90);
        s_c = session_of(5, 17);

        // copies of one session in one group, equal keys in pipe order
        for (int p = 0; p < 4; p++) begin
            offer(p, 0, 1'b0, s_a, 32'd1000);
        end
        drain();

        // consecutive groups of one session
        for (int n = 0; n < 6; n++) begin
            offer(0, 0, 1'b0, s_a, 32'd2000 + n);
        end
        drain();

        // copy, drop, copy in one group and drops ahead of the first copy
        offer(0, 0, 1'b0, s_a, 32'd3000);
        offer(1, 0, 1'b1, s_a, 32'd3001);
        offer(2, 0, 1'b0, s_a, 32'd3002);
        offer(3, 0, 1'b1, s_a, 32'd3003);
        offer(0, 2, 1'b1, s_c, 32'd3010);
        offer(1, 2, 1'b1, s_c, 32'd3011);
        offer(2, 2, 1'b0, s_c, 32'd3012);
        offer(3, 2, 1'b0, s_c, 32'd3013);
        drain();

        // two sessions on one bank end a group
        offer(0, 0, 1'b0, s_a, 32'd4000);
        offer(1, 0, 1'b0, s_b, 32'd4001);
        offer(2, 0, 1'b0, s_a, 32'd4002);
        offer(3, 0, 1'b0, s_c, 32'd4003);
        drain();

        // equal keys of different sessions
        for (int p = 0; p < 4; p++) begin
            offer(p, 0, 1'b0, session_of(p, 5), 32'd5000);
            offer(p, 0, 1'b0, session_of(p, 5), 32'd5000);
        end
        drain();

        // a pipe whose keys go backwards: head older than second and second older than head
        offer(0, 0, 1'b0, s_a, 32'd6010);
        offer(0, 0, 1'b0, s_a, 32'd6000);
        offer(1, 0, 1'b0, s_a, 32'd6005);
        offer(2, 0, 1'b0, s_c, 32'd6003);
        offer(2, 0, 1'b0, s_c, 32'd6020);
        offer(3, 0, 1'b0, s_c, 32'd6004);
        drain();
        hold_traffic = 1'b1;
        offer(0, 0, 1'b0, s_a, 32'd6110);
        offer(0, 0, 1'b0, s_a, 32'd6100);
        offer(0, 0, 1'b0, s_a, 32'd6130);
        offer(1, 0, 1'b0, s_a, 32'd6105);
        offer(1, 0, 1'b0, s_a, 32'd6120);
        offer(2, 0, 1'b1, s_a, 32'd6108);
        offer(2, 0, 1'b0, s_a, 32'd6125);
        @(posedge clk);
        hold_traffic = 1'b0;
        drain();

        // entry order, and entries held for more than 32 cycles. a second key that entered one
        // cycle after the head holds it back once both have expired, but not while only the head
        // has, nor when it entered 34 cycles after the head
        entry_order_case();
        expiry_case("both expired", 34, 2, 1, 1'b1);
        expiry_case("second key held 32 cycles", 33, 2, 1, 1'b0);
        expiry_case("head held 41 cycles", 40, 34, 0, 1'b0);
        run_case("second key outside the run", 0, 1'b1);
        run_case("head outside the run", 1, 1'b1);
        run_case("every key in its run", 0, 1'b0);

        // forwarding at distances of one to five groups
        for (int d = 1; d <= 5; d++) begin
            offer(0, 0, 1'b0, s_a, 32'd7000 + 100 * d);
            offer(1, 0, 1'b1, s_a, 32'd7001 + 100 * d);
            offer(0, d - 1, 1'b0, s_a, 32'd7050 + 100 * d);
            drain();
        end

        // all four pipes every cycle on few sessions
        for (int n = 0; n < 8; n++) begin
            for (int p = 0; p < 4; p++) begin
                offer(p, 0, n % 3 == 2, session_of(p % 2, 0), 32'd8000 + 4 * n + p);
            end
        end
        drain();

        // ring: CTRL and EVENTS
        ring_expect(2'd2, 10'h000, 32'd0, 1'b1, 32'd0, "CTRL read after reset");
        ring_expect(2'd1, 10'h000, 32'hA5A5_0002, 1'b1, 32'hA5A5_0002, "CTRL write copies");
        ring_expect(2'd1, 10'h000, 32'h0000_0004, 1'b0, 32'd0, "CTRL write while busy");
        ring_expect(2'd1, 10'h001, 32'h0000_1234, 1'b0, 32'd0, "EVENTS write");
        ring_expect(2'd2, 10'h002, 32'd0, 1'b0, 32'd0, "read of an absent register");
        ring_access(2'd2, NODE + 4'd1, 10'h000, 32'd0, word);
        if (word !== {2'd2, NODE + 4'd1, 10'h000, 32'd0}) begin
            $error("word for another node changed: %h", word);
            errors++;
        end
        ring_expect(2'd2, 10'h000, 32'd0, 1'b1, 32'hA5A5_0002, "CTRL read back");
        repeat (8) @(posedge ring_clk);
        snapshot = model_events[1];
        random_traffic(300, 24, 25, 6);
        drain();
        repeat (12) @(posedge ring_clk);
        ring_expect(2'd2, 10'h001, 32'd0, 1'b1, model_events[1] - snapshot, "EVENTS of copies");

        ring_expect(2'd1, 10'h000, 32'h0000_0006, 1'b1, 32'h0000_0006, "CTRL select conflicts");
        repeat (8) @(posedge ring_clk);
        snapshot = model_events[3];
        random_traffic(300, 16, 25, 3);
        drain();
        repeat (12) @(posedge ring_clk);
        ring_expect(2'd2, 10'h001, 32'd0, 1'b1, model_events[3] - snapshot, "EVENTS of bank conflicts");

        ring_expect(2'd1, 10'h000, 32'h0000_0004, 1'b1, 32'h0000_0004, "CTRL select drops");
        repeat (8) @(posedge ring_clk);
        snapshot = model_events[2];
        random_traffic(300, 40, 40, 10);
        drain();
        repeat (12) @(posedge ring_clk);
        ring_expect(2'd2, 10'h001, 32'd0, 1'b1, model_events[2] - snapshot, "EVENTS of drops");

        // ring reset alone in mid-traffic: CTRL returns to zero, numbering goes on
        random_traffic(400, 24, 25, 6);
        repeat (100) @(posedge clk);
        ring_rst_n = 1'b0;
        repeat (4) @(posedge ring_clk);
        ring_rst_n = 1'b1;
        wait (!dut.ring_rst);
        ring_expect(2'd2, 10'h000, 32'd0, 1'b0, 32'd0, "CTRL read in the first cycle after a ring reset");
        repeat (10) @(posedge ring_clk);
        ring_expect(2'd2, 10'h000, 32'd0, 1'b1, 32'd0, "CTRL read after a ring reset");
        drain();
        ring_expect(2'd1, 10'h000, 32'h0000_0002, 1'b1, 32'h0000_0002, "CTRL select copies");
        repeat (8) @(posedge ring_clk);
        ring_expect(2'd1, 10'h000, 32'h0000_0000, 1'b1, 32'h0000_0000, "CTRL select keys");
        repeat (8) @(posedge ring_clk);
        snapshot = model_events[0];
        random_traffic(100, 24, 25, 6);
        drain();
        repeat (12) @(posedge ring_clk);
        ring_expect(2'd2, 10'h001, 32'd0, 1'b1, model_events[0] - snapshot, "EVENTS of keys after a ring reset");

        // core reset alone in mid-traffic: numbering restarts, ring accesses refused meanwhile
        random_traffic(400, 24, 25, 6);
        repeat (150) @(posedge clk);
        rst_n = 1'b0;
        repeat (4) @(posedge ring_clk);
        ring_expect(2'd2, 10'h000, 32'd0, 1'b0, 32'd0, "CTRL read during a core reset");
        for (int p = 0; p < 4; p++) begin
            offer_word[p].delete();
            offer_idle[p].delete();
        end
        rst_n = 1'b1;
        ring_expect(2'd2, 10'h000, 32'd0, 1'b0, 32'd0, "CTRL read in the first cycle after a core reset");
        wait_init();
        for (int p = 0; p < 4; p++) begin
            offer(p, 0, 1'b0, s_a, 32'd9000 + p);
        end
        drain();
        repeat (8) @(posedge ring_clk);
        ring_expect(2'd2, 10'h000, 32'd0, 1'b1, 32'd0, "CTRL read after a core reset");

        // long random run
        random_traffic(3000, 48, 25, 8);
        drain();
        random_traffic(2000, 10, 30, 2);
        drain();

        $display("results %0d, groups %0d, group sizes 1:%0d 2:%0d 3:%0d 4:%0d", results, groups, group_size[1], group_size[2], group_size[3], group_size[4]);
        $display("same session again after 1, 2, 3, 4 groups: %0d %0d %0d %0d", forwards[1], forwards[2], forwards[3], forwards[4]);
        $display("events: keys %0d copies %0d drops %0d conflict ends %0d", model_events[0], model_events[1], model_events[2], model_events[3]);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors", errors);
        end
        $finish;
    end

endmodule
