`timescale 1ps/1ps

module mts_hub_unit_tb;

    localparam integer CLK_HALF      = 370;
    localparam integer RING_HALF     = 4000;
    localparam integer RESULT_DELAY  = 10;
    localparam integer CREDIT_DELAY  = 5;
    localparam integer LATENCY       = 17;
    localparam integer INIT_CYCLES   = 40;
    localparam longint SECOND        = 64'd1000000000;

    typedef struct {
        logic [127:0] desc;
        longint       accepted;
    } pending_t;

    typedef struct {
        logic [255:0] header;
        logic [127:0] desc;
        longint       accepted;
        bit           clean;
        integer       id;
    } expect_t;

    typedef struct {
        logic [44:0] key;
        integer      id;
    } held_t;

    // clocks and resets
    reg clk = 1'b0;
    reg ring_clk = 1'b0;
    reg rst_n = 1'b0;
    reg ring_rst_n = 1'b0;

    always #(CLK_HALF) clk = !clk;
    always #(RING_HALF) ring_clk = !ring_clk;

    // hub ports
    reg  [3:0]    desc_valid;
    reg  [127:0]  desc_data [0:3];
    wire [3:0]    desc_ready;
    wire [3:0]    hdr_valid;
    wire [255:0]  hdr_data [0:3];
    wire [127:0]  hdr_desc [0:3];
    reg  [3:0]    hdr_ready;
    wire [3:0]    key_valid;
    wire [179:0]  key_data;
    reg  [15:0]   res_valid;
    reg  [1023:0] res_data;
    reg  [15:0]   credit;
    reg  [3:0]    slice_ready;
    reg  [47:0]   tod_sec;
    reg  [29:0]   tod_ns;
    reg           tod_step;
    reg  [47:0]   ring_in;
    wire [47:0]   ring_out;
    wire [39:0]   scan_out;

    mts_hub dut (
        .clk           (clk),
        .ring_clk      (ring_clk),
        .rst_n         (rst_n),
        .ring_rst_n    (ring_rst_n),
        .scan_en       (1'b0),
        .test_mode     (1'b0),
        .scan_in       (40'd0),
        .scan_out      (scan_out),
        .p0_desc_valid (desc_valid[0]),
        .p0_desc_data  (desc_data[0]),
        .p0_desc_ready (desc_ready[0]),
        .p0_hdr_valid  (hdr_valid[0]),
        .p0_hdr_data   (hdr_data[0]),
        .p0_hdr_desc   (hdr_desc[0]),
        .p0_hdr_ready  (hdr_ready[0]),
        .p1_desc_valid (desc_valid[1]),
        .p1_desc_data  (desc_data[1]),
        .p1_desc_ready (desc_ready[1]),
        .p1_hdr_valid  (hdr_valid[1]),
        .p1_hdr_data   (hdr_data[1]),
        .p1_hdr_desc   (hdr_desc[1]),
        .p1_hdr_ready  (hdr_ready[1]),
        .p2_desc_valid (desc_valid[2]),
        .p2_desc_data  (desc_data[2]),
        .p2_desc_ready (desc_ready[2]),
        .p2_hdr_valid  (hdr_valid[2]),
        .p2_hdr_data   (hdr_data[2]),
        .p2_hdr_desc   (hdr_desc[2]),
        .p2_hdr_ready  (hdr_ready[2]),
        .p3_desc_valid (desc_valid[3]),
        .p3_desc_data  (desc_data[3]),
        .p3_desc_ready (desc_ready[3]),
        .p3_hdr_valid  (hdr_valid[3]),
        .p3_hdr_data   (hdr_data[3]),
        .p3_hdr_desc   (hdr_desc[3]),
        .p3_hdr_ready  (hdr_ready[3]),
        .key_valid     (key_valid),
        .key_data      (key_data),
        .res_valid     (res_valid),
        .res_data      (res_data),
        .credit        (credit),
        .slice_ready   (slice_ready),
        .tod_sec       (tod_sec),
        .tod_ns        (tod_ns),
        .tod_step      (tod_step),
        .ring_in       (ring_in),
        .ring_out      (ring_out)
    );

    // bench state
    integer   errors = 0;
    longint   cycle = 0;
    pending_t pending [4][$];
    expect_t  expected [4][$];
    longint   corr_now [4];
    longint   corr_next [4];
    bit       corr_moving [4];
    longint   corr_intent [4];
    logic [31:0] session_seq [4096];
    logic [31:0] session_gap [4096];
    logic [47:0] hist_sec [64];
    logic [29:0] hist_ns [64];
    bit          hist_step [64];
    bit          hist_reset [64];
    logic [15:0]  sched_res_valid [32];
    logic [1023:0] sched_res_data [32];
    logic [15:0]  sched_credit [32];
    integer   range_count [4];
    integer   header_count [4];
    integer   transfers [4];
    integer   copies_seen = 0;
    integer   drops_seen = 0;
    integer   range_seen = 0;
    integer   latency_checked = 0;
    integer   lost_words = 0;
    integer   next_id = 0;
    integer   held_most = 0;
    integer   owed [16];
    integer   owed_most = 0;
    bit       slice_hold [4];
    held_t    held [4][4][$];
    logic [63:0] numbered [integer];
    integer   corr_switches = 0;
    integer   drain_low = 0;
    integer   error_headers = 0;
    integer   refused_words = 0;
    integer   ready_low_seen [4];
    bit       first_valid_cycle [4];
    bit       bench_reset = 1'b1;
    longint   reset_release = 0;

    // stimulus controls
    integer   offer_rate [4];
    integer   ready_rate [4];
    integer   drop_rate = 10;
    integer   error_rate = 0;
    bit       one_slice = 1'b0;
    logic [1:0] slice_pick = 2'd0;
    bit       clean_mode = 1'b0;
    longint   tod_incr = 250000;

    function automatic bit chance(input integer percent);
        return ($urandom % 100) < percent;
    endfunction

    // expected key and header fields, as the interface defines them
    task automatic window(input logic [127:0] desc, input longint corr, input logic [47:0] tsec,
                          input logic [29:0] tns, output logic [31:0] key, output logic [47:0] sec,
                          output logic [29:0] ns, output bit error);
        longint n;
        longint d;
        integer s2;
        integer diff;
        bit bad;
        n = longint'(desc[29:0]) + corr;
        s2 = desc[31:30];
        bad = 1'b0;
        if (n >= SECOND) begin
            n = n - SECOND;
            s2 = (s2 + 1) & 3;
        end else if (n < 0) begin
            n = n + SECOND;
            s2 = (s2 + 3) & 3;
        end
        if (n < 0 || n >= SECOND) begin
            bad = 1'b1;
        end
        diff = (s2 - integer'(tsec[1:0])) & 3;
        d = longint'(diff) * SECOND + n - longint'(tns);
        if (d >= 2 * SECOND) begin
            d = d - 4 * SECOND;
        end
        if (!bad && d > -500000000 && d < 500000000) begin
            if (diff == 1) begin
                sec = tsec + 48'd1;
            end else if (diff == 3) begin
                sec = tsec - 48'd1;
            end else begin
                sec = tsec;
            end
            ns = n[29:0];
            error = 1'b0;
        end else begin
            sec = tsec;
            ns = tns;
            error = 1'b1;
        end
        key = {sec[1:0], ns};
    endtask

    // stimulus, driven on the falling edge
    always @(negedge clk) begin
        integer p;
        integer slot;
        logic [127:0] d;
        longint target;
        longint lag;
        logic [47:0] tsec;
        logic [11:0] session;

        if (tod_step) begin
            tod_step <= 1'b0;
        end
        tod_ns_advance();

        slot = cycle % 32;
        res_valid <= sched_res_valid[slot];
        res_data  <= sched_res_data[slot];
        credit    <= sched_credit[slot];
        for (p = 0; p < 16; p = p + 1) begin
            if (sched_credit[slot][p]) begin
                owed[p] = owed[p] - 1;
            end
        end
        sched_res_valid[slot] = 16'd0;
        sched_credit[slot] = 16'd0;

        for (p = 0; p < 4; p = p + 1) begin
            desc_valid[p] <= chance(offer_rate[p]);
            hdr_ready[p] <= chance(ready_rate[p]);
            d = {$urandom, $urandom, $urandom, $urandom};
            session = d[43:32];
            if (one_slice) begin
                session = {6'd0, session[5:2], slice_pick};
            end
            d[43:32] = session;
            d[44] = chance(drop_rate);
            lag = longint'($urandom % 800000000) - 400000000;
            if (chance(error_rate)) begin
                if (chance(50)) begin
                    lag = 700000000 + longint'($urandom % 900000000);
                end else begin
                    lag = -700000000 - longint'($urandom % 900000000);
                end
            end
            target = longint'(tod_ns) + lag - corr_intent[p];
            tsec = tod_sec;
            while (target < 0) begin
                target = target + SECOND;
                tsec = tsec - 48'd1;
            end
            while (target >= SECOND) begin
                target = target - SECOND;
                tsec = tsec + 48'd1;
            end
            d[29:0] = target[29:0];
            d[31:30] = tsec[1:0];
            if (chance(error_rate / 4)) begin
                d[29:0] = 30'd1050000000 + 30'($urandom % 20000000);
            end
            desc_data[p] <= d;
        end
    end

    task automatic tod_ns_advance();
        logic [47:0] sec;
        longint ns;
        sec = tod_sec;
        ns = longint'(tod_ns) + tod_incr;
        if (ns >= SECOND) begin
            ns = ns - SECOND;
            sec = sec + 48'd1;
        end
        tod_sec <= sec;
        tod_ns <= ns[29:0];
        hist_sec[cycle % 64] = sec;
        hist_ns[cycle % 64] = ns[29:0];
        hist_step[cycle % 64] = 1'b0;
        hist_reset[cycle % 64] = bench_reset;
    endtask

    // a time-of-day load: new values with tod_step in their first cycle
    task automatic tod_load(input longint delta_sec);
        @(negedge clk);
        #1;
        tod_sec = tod_sec + delta_sec[47:0];
        tod_step = 1'b1;
        hist_sec[cycle % 64] = tod_sec;
        hist_step[cycle % 64] = 1'b1;
    endtask

    // slice model: numbers keys in cycle and pipe order and answers after a fixed delay. a held
    // slice keeps its keys in order and returns neither credits nor results until it is let go.
    task automatic slice_number(input integer p, input logic [44:0] key, input integer id);
        logic [11:0] session;
        integer s;
        integer slot;
        session = key[43:32];
        s = session[1:0];
        slot = (cycle + CREDIT_DELAY) % 32;
        sched_credit[slot][4*s+p] = 1'b1;
        if (key[44]) begin
            session_gap[session] = session_gap[session] + 32'd1;
        end else begin
            session_seq[session] = session_seq[session] + 32'd1;
            numbered[id] = {session_gap[session], session_seq[session]};
            session_gap[session] = 32'd0;
            slot = (cycle + RESULT_DELAY) % 32;
            sched_res_valid[slot][4*s+p] = 1'b1;
            sched_res_data[slot][64*(4*s+p) +: 64] = numbered[id];
        end
    endtask

    task automatic slice_take(input integer p, input logic [44:0] key, input integer id, input bit released);
        held_t item;
        integer s;
        s = key[33:32];
        if (slice_hold[s] || held[p][s].size() != 0 || released) begin
            item.key = key;
            item.id = id;
            held[p][s].push_back(item);
            if (held[p][s].size() > held_most) begin
                held_most = held[p][s].size();
            end
        end else begin
            slice_number(p, key, id);
        end
    endtask

    function automatic bit step_near(input longint from, input longint to);
        longint c;
        for (c = from; c <= to; c = c + 1) begin
            if (c >= 0 && hist_step[c % 64]) begin
                return 1'b1;
            end
        end
        return 1'b0;
    endfunction

    // monitor, sampling at the rising edge
    always @(posedge clk) begin
        integer p;
        pending_t took;
        expect_t want;
        logic [44:0] key;
        logic [31:0] key_want;
        logic [31:0] key_other;
        logic [47:0] sec;
        logic [47:0] sec_other;
        logic [29:0] ns;
        logic [29:0] ns_other;
        bit error;
        bit error_other;
        logic [47:0] tsec;
        logic [29:0] tns;
        integer s;
        held_t item;
        bit released [4][4];

        if (!bench_reset) begin
            for (p = 0; p < 4; p = p + 1) begin
                for (s = 0; s < 4; s = s + 1) begin
                    released[p][s] = 1'b0;
                    if (!slice_hold[s] && held[p][s].size() != 0) begin
                        item = held[p][s].pop_front();
                        slice_number(p, item.key, item.id);
                        released[p][s] = 1'b1;
                    end
                end
            end
            for (p = 0; p < 4; p = p + 1) begin
                // ready falls in the cycle in which the hub first sees a load
                if (cycle > 0 && hist_step[(cycle - 1) % 64] && desc_ready[p]) begin
                    $error("pipe %0d: ready high in the first cycle of a time-of-day load", p);
                    errors = errors + 1;
                end
                if (!desc_ready[p]) begin
                    ready_low_seen[p] = ready_low_seen[p] + 1;
                end

                if (desc_valid[p] && desc_ready[p]) begin
                    took.desc = desc_data[p];
                    took.accepted = cycle;
                    pending[p].push_back(took);
                    transfers[p] = transfers[p] + 1;
                end

                if (key_valid[p]) begin
                    key = key_data[45*p +: 45];
                    if (pending[p].size() == 0) begin
                        $error("pipe %0d: key with no accepted descriptor", p);
                        errors = errors + 1;
                    end else begin
                        took = pending[p].pop_front();
                        if (cycle != took.accepted + 3 && !step_near(took.accepted - 1, took.accepted + 2)) begin
                            $error("pipe %0d: key %0d cycles after acceptance", p, cycle - took.accepted);
                            errors = errors + 1;
                        end
                        tsec = hist_sec[(cycle - 2) % 64];
                        tns = hist_ns[(cycle - 2) % 64];
                        window(took.desc, corr_now[p], tsec, tns, key_want, sec, ns, error);
                        if (key[31:0] != key_want && corr_moving[p]) begin
                            window(took.desc, corr_next[p], tsec, tns, key_other, sec_other, ns_other, error_other);
                            if (key[31:0] == key_other) begin
                                corr_switches = corr_switches + 1;
                                corr_now[p] = corr_next[p];
                                corr_moving[p] = 1'b0;
                                key_want = key_other;
                                sec = sec_other;
                                ns = ns_other;
                                error = error_other;
                            end
                        end
                        if (key != {took.desc[44:32], key_want}) begin
                            $error("pipe %0d: key %h, expected %h (arrival %h, T %0d.%09d, C %0d)", p, key,
                                   {took.desc[44:32], key_want}, took.desc[31:0], tsec, tns, corr_now[p]);
                            errors = errors + 1;
                        end
                        if (error) begin
                            range_count[p] = range_count[p] + 1;
                            range_seen = range_seen + 1;
                        end
                        // each pipe holds 16 credits for each slice
                        owed[4*key[33:32]+p] = owed[4*key[33:32]+p] + 1;
                        if (owed[4*key[33:32]+p] > owed_most) begin
                            owed_most = owed[4*key[33:32]+p];
                        end
                        if (owed[4*key[33:32]+p] > 16) begin
                            $error("pipe %0d: key for slice %0d without a credit", p, key[33:32]);
                            errors = errors + 1;
                        end
                        next_id = next_id + 1;
                        slice_take(p, key, next_id, released[p][key[33:32]]);
                        if (took.desc[44]) begin
                            drops_seen = drops_seen + 1;
                        end else begin
                            want.id = next_id;
                            want.header = {97'd0, error, 2'(p), took.desc[43:32], 64'd0, sec, 2'b00, ns};
                            want.desc = took.desc;
                            want.accepted = took.accepted;
                            want.clean = clean_mode;
                            expected[p].push_back(want);
                        end
                    end
                end

                // headers: order, contents and latency
                if (hdr_valid[p] && first_valid_cycle[p]) begin
                    if (expected[p].size() == 0) begin
                        $error("pipe %0d: header with no copy in flight", p);
                        errors = errors + 1;
                    end else if (expected[p][0].clean) begin
                        latency_checked = latency_checked + 1;
                        if (cycle - expected[p][0].accepted != LATENCY) begin
                            $error("pipe %0d: header first valid %0d cycles after acceptance", p,
                                   cycle - expected[p][0].accepted);
                            errors = errors + 1;
                        end
                    end
                end
                first_valid_cycle[p] = !hdr_valid[p] || hdr_ready[p];

                if (hdr_valid[p] && hdr_ready[p]) begin
                    header_count[p] = header_count[p] + 1;
                    if (expected[p].size() != 0) begin
                        want = expected[p].pop_front();
                        copies_seen = copies_seen + 1;
                        if (numbered.exists(want.id)) begin
                            want.header[143:80] = numbered[want.id];
                            numbered.delete(want.id);
                        end else begin
                            $error("pipe %0d: header before its key was numbered", p);
                            errors = errors + 1;
                        end
                        if (want.header[158]) begin
                            error_headers = error_headers + 1;
                        end
                        if (hdr_data[p] != want.header || hdr_desc[p] != want.desc) begin
                            $error("pipe %0d: header %h desc %h, expected %h desc %h", p, hdr_data[p],
                                   hdr_desc[p], want.header, want.desc);
                            errors = errors + 1;
                        end
                    end
                end
            end
        end
        cycle = cycle + 1;
    end

    // ring access: one word in, the registered word back a cycle later
    task automatic ring_access(input logic [1:0] op, input logic [3:0] node, input logic [9:0] addr,
                               input logic [31:0] data, output logic [47:0] back);
        @(negedge ring_clk);
        ring_in = {op, node, addr, data};
        @(negedge ring_clk);
        ring_in = 48'd0;
        back = ring_out;
    endtask

    task automatic ring_write(input logic [9:0] addr, input logic [31:0] data);
        logic [47:0] back;
        integer tries;
        tries = 0;
        back = 48'd0;
        while (back[47:46] != 2'd3 && tries < 200) begin
            ring_access(2'd1, 4'd1, addr, data, back);
            tries = tries + 1;
            if (back[47:46] != 2'd3 && back != {2'd1, 4'd1, addr, data}) begin
                $error("ring write %h: refused word changed to %h", addr, back);
                errors = errors + 1;
            end
        end
        if (back != {2'd3, 4'd1, addr, data}) begin
            $error("ring write %h: no response after %0d tries (%h)", addr, tries, back);
            errors = errors + 1;
        end
    endtask

    task automatic ring_read(input logic [9:0] addr, output logic [31:0] data);
        logic [47:0] back;
        integer tries;
        tries = 0;
        back = 48'd0;
        while (back[47:46] != 2'd3 && tries < 200) begin
            ring_access(2'd2, 4'd1, addr, 32'h5a5a_0000, back);
            tries = tries + 1;
            if (back[47:46] != 2'd3 && back != {2'd2, 4'd1, addr, 32'h5a5a_0000}) begin
                $error("ring read %h: refused word changed to %h", addr, back);
                errors = errors + 1;
            end
        end
        if (back[47:32] != {2'd3, 4'd1, addr}) begin
            $error("ring read %h: no response after %0d tries (%h)", addr, tries, back);
            errors = errors + 1;
        end
        data = back[31:0];
    endtask

    task automatic ring_expect(input logic [9:0] addr, input logic [31:0] want);
        logic [31:0] got;
        ring_read(addr, got);
        if (got != want) begin
            $error("ring read %h: %h, expected %h", addr, got, want);
            errors = errors + 1;
        end
    endtask

    // a word the node must pass unchanged
    task automatic ring_pass(input logic [1:0] op, input logic [3:0] node, input logic [9:0] addr);
        logic [47:0] back;
        ring_access(op, node, addr, 32'h1234_5678, back);
        if (back != {op, node, addr, 32'h1234_5678}) begin
            $error("ring word %h %h %h not passed unchanged: %h", op, node, addr, back);
            errors = errors + 1;
        end
    endtask

    // the bench accepts the old or the new value until the first key that shows the new one
    // reads from the first ring cycle after a reset on: each word is lost in the node's reset,
    // refused and passed unchanged, or answered with the right value
    task automatic ring_probe(input logic [9:0] addr, input logic [31:0] want);
        logic [47:0] back;
        integer n;
        for (n = 0; n < 12; n = n + 1) begin
            ring_access(2'd2, 4'd1, addr, 32'd0, back);
            if (back != 48'd0 && back != {2'd2, 4'd1, addr, 32'd0} && back != {2'd3, 4'd1, addr, want}) begin
                $error("ring read %0d cycles after a reset: %h", n, back);
                errors = errors + 1;
            end
            if (back[47:46] == 2'd0) begin
                lost_words = lost_words + 1;
            end else if (back[47:46] == 2'd2) begin
                refused_words = refused_words + 1;
            end
        end
    endtask

    task automatic set_correction(input integer p, input longint value);
        corr_next[p] = value;
        corr_moving[p] = 1'b1;
        corr_intent[p] = value;
        ring_write(10'h000 + 10'(p), value[31:0]);
    endtask

    task automatic traffic(input integer offer, input integer ready);
        integer p;
        for (p = 0; p < 4; p = p + 1) begin
            offer_rate[p] = offer;
            ready_rate[p] = ready;
        end
    endtask

    task automatic wait_ready();
        integer n;
        n = 0;
        while (desc_ready != 4'hf && n < 2000) begin
            @(posedge clk);
            n = n + 1;
        end
        if (desc_ready != 4'hf) begin
            $error("ready did not rise");
            errors = errors + 1;
        end
    endtask

    task automatic wait_drained();
        integer n;
        n = 0;
        while (n < 3000 && (expected[0].size() + expected[1].size() + expected[2].size() + expected[3].size()
                            + pending[0].size() + pending[1].size() + pending[2].size() + pending[3].size()) != 0) begin
            @(posedge clk);
            n = n + 1;
        end
        repeat (20) @(posedge clk);
    endtask

    task automatic clear_model();
        integer p;
        integer i;
        numbered.delete();
        for (i = 0; i < 16; i = i + 1) begin
            owed[i] = 0;
        end
        for (p = 0; p < 4; p = p + 1) begin
            for (i = 0; i < 4; i = i + 1) begin
                held[p][i].delete();
            end
            pending[p].delete();
            expected[p].delete();
            range_count[p] = 0;
            header_count[p] = 0;
            first_valid_cycle[p] = 1'b1;
        end
        for (i = 0; i < 4096; i = i + 1) begin
            session_seq[i] = 32'd0;
            session_gap[i] = 32'd0;
        end
        for (i = 0; i < 32; i = i + 1) begin
            sched_res_valid[i] = 16'd0;
            sched_credit[i] = 16'd0;
            sched_res_data[i] = 1024'd0;
        end
    endtask

    task automatic check_counters();
        integer p;
        repeat (100) @(posedge clk);
        for (p = 0; p < 4; p = p + 1) begin
            ring_expect(10'h010 + 10'(p), range_count[p]);
            ring_expect(10'h020 + 10'(p), header_count[p]);
        end
    endtask

    // a reset of the clk domain alone, in mid-traffic
    task automatic core_reset();
        integer p;
        @(negedge clk);
        rst_n = 1'b0;
        bench_reset = 1'b1;
        slice_ready = 4'h0;
        repeat (8) @(negedge clk);
        clear_model();
        rst_n = 1'b1;
        // the first cycle after the reset: offered descriptors must not transfer yet
        for (p = 0; p < 4; p = p + 1) begin
            desc_valid[p] = 1'b1;
        end
        @(posedge clk);
        if (desc_ready != 4'h0) begin
            $error("ready high in the first cycle after a core reset");
            errors = errors + 1;
        end
        if (hdr_valid != 4'h0) begin
            $error("header presented after a core reset");
            errors = errors + 1;
        end
        bench_reset = 1'b0;
        fork
            begin
                ring_probe(10'h001, 32'(corr_intent[1]));
            end
            begin
                repeat (INIT_CYCLES) @(negedge clk);
                slice_ready = 4'hf;
            end
        join
    endtask

    // a reset of the ring domain alone, in mid-traffic
    task automatic ring_reset();
        integer p;
        @(negedge ring_clk);
        ring_rst_n = 1'b0;
        for (p = 0; p < 4; p = p + 1) begin
            corr_next[p] = 0;
            corr_moving[p] = 1'b1;
            corr_intent[p] = 0;
        end
        repeat (5) @(negedge ring_clk);
        ring_rst_n = 1'b1;
        ring_probe(10'h000, 32'd0);
    endtask

    initial begin
        integer p;
        integer n;
        integer start [4];

        desc_valid = 4'd0;
        hdr_ready = 4'd0;
        res_valid = 16'd0;
        res_data = 1024'd0;
        credit = 16'd0;
        slice_ready = 4'd0;
        tod_sec = 48'd5000;
        tod_ns = 30'd999000000;
        tod_step = 1'b0;
        ring_in = 48'd0;
        for (p = 0; p < 4; p = p + 1) begin
            desc_data[p] = 128'd0;
            corr_now[p] = 0;
            corr_next[p] = 0;
            corr_moving[p] = 1'b0;
            corr_intent[p] = 0;
            transfers[p] = 0;
            ready_low_seen[p] = 0;
            slice_hold[p] = 1'b0;
        end
        clear_model();
        traffic(0, 100);

        repeat (6) @(posedge ring_clk);
        rst_n = 1'b1;
        ring_rst_n = 1'b1;
        repeat (INIT_CYCLES) @(negedge clk);
        slice_ready = 4'hf;
        bench_reset = 1'b0;
        wait_ready();

        // latency and ordering with no backpressure
        clean_mode = 1'b1;
        traffic(70, 100);
        repeat (400) @(posedge clk);

        // a correction written in flight on every pipe
        set_correction(0, 300000000);
        set_correction(1, -300000000);
        set_correction(2, 123);
        set_correction(3, -7);
        repeat (300) @(posedge clk);
        clean_mode = 1'b0;

        // arrivals out of range
        error_rate = 20;
        repeat (300) @(posedge clk);
        error_rate = 0;

        // slice 1 stops taking keys, so the pipes run out of its credits
        for (p = 0; p < 4; p = p + 1) begin
            ready_low_seen[p] = 0;
        end
        slice_hold[1] = 1'b1;
        one_slice = 1'b1;
        slice_pick = 2'd1;
        traffic(100, 100);
        repeat (150) @(posedge clk);
        slice_hold[1] = 1'b0;
        repeat (50) @(posedge clk);
        one_slice = 1'b0;
        slice_pick = 2'd0;
        traffic(70, 100);
        repeat (100) @(posedge clk);
        for (p = 0; p < 4; p = p + 1) begin
            if (ready_low_seen[p] < 60) begin
                $error("pipe %0d: ready low for only %0d cycles while slice 1 held its credits", p, ready_low_seen[p]);
                errors = errors + 1;
            end
        end

        // long header backpressure on pipe 1, random ready on pipe 2
        ready_rate[2] = 50;
        ready_rate[1] = 0;
        ready_low_seen[1] = 0;
        repeat (400) @(posedge clk);
        if (ready_low_seen[1] == 0) begin
            $error("pipe 1: ready did not fall under header backpressure");
            errors = errors + 1;
        end
        traffic(70, 100);
        wait_drained();

        // one pipe to one slice at one copy per cycle
        traffic(0, 100);
        wait_drained();
        one_slice = 1'b1;
        drop_rate = 0;
        offer_rate[0] = 100;
        for (p = 0; p < 4; p = p + 1) begin
            start[p] = transfers[p];
        end
        repeat (300) @(posedge clk);
        if (transfers[0] - start[0] < 299) begin
            $error("pipe 0 to slice 0: %0d transfers in 300 cycles", transfers[0] - start[0]);
            errors = errors + 1;
        end
        one_slice = 1'b0;
        drop_rate = 10;

        // a time-of-day load in mid-traffic, and a second one during its drain
        traffic(70, 100);
        repeat (100) @(posedge clk);
        tod_load(100);
        fork
            begin
                repeat (5) @(posedge clk);
                tod_load(-3);
            end
            for (n = 0; n < 300; n = n + 1) begin
                @(posedge clk);
                if (desc_ready == 4'h0) begin
                    drain_low = drain_low + 1;
                end
            end
        join
        if (drain_low < 17) begin
            $error("time-of-day drain: ready low for only %0d cycles", drain_low);
            errors = errors + 1;
        end
        traffic(0, 100);
        wait_drained();
        check_counters();

        // reset of the core alone
        core_reset();
        wait_ready();
        repeat (300) @(posedge clk);
        set_correction(2, -250000000);
        repeat (200) @(posedge clk);
        traffic(0, 100);
        wait_drained();
        check_counters();
        ring_expect(10'h000, 32'd300000000);
        ring_expect(10'h001, -32'sd300000000);
        ring_expect(10'h002, -32'sd250000000);
        ring_expect(10'h003, -32'sd7);

        // reset of the ring alone
        traffic(70, 80);
        repeat (100) @(posedge clk);
        ring_reset();
        repeat (400) @(posedge clk);

        // every register, and words the node must pass
        traffic(0, 100);
        wait_drained();
        for (p = 0; p < 4; p = p + 1) begin
            ring_expect(10'h000 + 10'(p), 32'd0);
        end
        check_counters();
        ring_pass(2'd1, 4'd1, 10'h010);
        ring_pass(2'd1, 4'd1, 10'h023);
        ring_pass(2'd2, 4'd1, 10'h004);
        ring_pass(2'd2, 4'd1, 10'h030);
        ring_pass(2'd2, 4'd2, 10'h000);
        ring_pass(2'd3, 4'd1, 10'h000);
        ring_write(10'h003, 32'h8000_0001);
        ring_expect(10'h003, 32'h8000_0001);

        for (p = 0; p < 4; p = p + 1) begin
            if (pending[p].size() != 0 || expected[p].size() != 0) begin
                $error("pipe %0d: %0d keys and %0d headers missing", p, pending[p].size(), expected[p].size());
                errors = errors + 1;
            end
        end
        if (latency_checked < 500 || range_seen < 50 || drops_seen < 100 || corr_switches < 8 || error_headers < 20 || held_most < 16) begin
            $error("too little covered: %0d latencies, %0d range errors, %0d drops, %0d correction changes, %0d flagged headers",
                   latency_checked, range_seen, drops_seen, corr_switches, error_headers);
            errors = errors + 1;
        end
        // the crossing watches, bound from mts_hub_watch.sv
        if (dut.u_regs.u_status_watch.windows == 0 || dut.u_regs.u_config_watch.windows == 0) begin
            $error("the crossing watches saw no transfer");
            errors = errors + 1;
        end
        errors = errors + dut.u_regs.u_status_watch.changes + dut.u_regs.u_config_watch.changes;

        $display("headers %0d (%0d flagged), drops %0d, range errors %0d, latencies checked %0d, correction changes %0d",
                 copies_seen, error_headers, drops_seen, range_seen, latency_checked, corr_switches);
        $display("drain cycles with ready low %0d, most keys held by a slice %0d, most credits owed %0d, ring words lost %0d, refused %0d, cycles %0d",
                 drain_low, held_most, owed_most, lost_words, refused_words, cycle);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #(2000000000);
        $error("time-out");
        $finish;
    end

endmodule
