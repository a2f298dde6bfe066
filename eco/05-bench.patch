--- a/tb/mts_tb.sv
+++ b/tb/mts_tb.sv
@@ -3,7 +3,8 @@
 module mts_tb;
   import mts_model::*;
 
-  localparam longint RING_HALF_PS = 4000;
+  // a variable, because the slow-ring run sets its own ring clock
+  longint RING_HALF_PS = 4000;
   localparam longint RING_PHASE_PS = 1300;
   localparam int LATENCY_LIMIT = 24;
   localparam int LATENCY_NOMINAL = 17;
@@ -17,6 +18,9 @@ module mts_tb;
   localparam longint WRITE_TAKEN_PS = 48000;
   localparam longint DEFAULTS_TAKEN_PS = 68000;
 
+  // a key accepted this long after the node takes a CTRL[0] write follows the new value
+  localparam longint NUMBERING_TAKEN_PS = 40000;
+
   typedef enum int { GEN_OFF, GEN_WORKLOAD, GEN_PEAK, GEN_MIX, GEN_SPREAD } gen_kind_t;
   typedef enum int { READY_ON, READY_OFF, READY_RANDOM } ready_kind_t;
 
@@ -112,6 +116,10 @@ module mts_tb;
   end
 
   initial begin
+    string name;
+    if ($value$plusargs("test=%s", name) && name == "eco_slow_ring") begin
+      RING_HALF_PS = 5000;
+    end
     #(RING_PHASE_PS / 1000.0);
     forever begin
       #(RING_HALF_PS / 1000.0) ring_clk = ~ring_clk;
@@ -187,6 +195,7 @@ module mts_tb;
   prng         rng;
   order_check  order;
   ring_registers regs;
+  drop_numbering_history numbering;
 
   longint      cyc = 0;
   tod_t        tod_hist[$];
@@ -571,6 +580,26 @@ module mts_tb;
     end
   endfunction
 
+  // rule of each drop marker from the CTRL[0] history. the rule shows in the next copy of the
+  // session from the same pipe, so that copy's first header cycle bounds it
+  function automatic void classify_drops();
+    longint next_header[int];
+    longint latest;
+    int key;
+    accepted a;
+    for (int i = epoch_desc.size() - 1; i >= 0; i--) begin
+      a = all_desc[epoch_desc[i]];
+      key = a.pipe * 4096 + a.session;
+      if (!a.drop) begin
+        next_header[key] = a.has_header ? cyc_time[a.first_valid] : now_ps();
+        continue;
+      end
+      latest = next_header.exists(key) ? next_header[key] : now_ps();
+      numbering.classify(a.slice, a.time_ps, latest, a.record.numbering_possible,
+                         a.record.numbering_certain);
+    end
+  endfunction
+
   // epoch end: stamps, keys and the numbering order of every session
 
   function automatic void close_epoch(bit complete);
@@ -594,6 +623,7 @@ module mts_tb;
     foreach (loads[i]) begin
       order.loads.push_back(loads[i].cycle);
     end
+    classify_drops();
     order.check_all(complete);
     if (complete) begin
       $display("epoch %0d: %0d descriptors, %0d sessions checked, %0d fixed copy pairs", epoch,
@@ -1258,6 +1288,9 @@ module mts_tb;
     end
     // a write that keeps the selection leaves the count as it was
     if (kind == REG_CTRL) begin
+      if (data[0] != regs.ctrl[index][0]) begin
+        numbering.change(index, data[0], time_ps, time_ps + NUMBERING_TAKEN_PS);
+      end
       selection = int'(regs.ctrl[index][2:1]);
       if (selection != int'(data[2:1])) begin
         events_low_start[index] = time_ps + 100000;
@@ -1316,6 +1349,11 @@ module mts_tb;
       for (int n = 0; n < NODES; n++) begin
         last_config_write[n] = reset.rise_ps;
       end
+      for (int s = 0; s < 4; s++) begin
+        if (regs.ctrl[s][0]) begin
+          numbering.change(s, 1'b0, reset.fall_ps, reset.rise_ps + DEFAULTS_TAKEN_PS);
+        end
+      end
       regs.clear();
     end
 
@@ -1595,6 +1633,10 @@ module mts_tb;
     load_tod(sec, ns, incr);
     wait_ready(1000);
     cycles(8);
+    // every slice numbers its drop markers from the start
+    if ($test$plusargs("drop_numbering")) begin
+      numbering_all(1'b1);
+    end
   endtask
 
   task automatic finish();
@@ -1610,17 +1652,21 @@ module mts_tb;
     end
     if (errors > 0) begin
       $display("BENCH FAIL %0d errors in test %s", errors, test_name);
+      $error("bench failed");
     end else begin
       $display("BENCH PASS");
     end
     $finish;
   endtask
 
+  // with +eco the run goes on with an ECO scenario, started from the dispatch
   task automatic end_run();
     quiesce();
     repeat (30) @(posedge ring_clk);
     close_epoch(1);
-    finish();
+    if (!$test$plusargs("eco=")) begin
+      finish();
+    end
   endtask
 
   function automatic real rate(longint count, longint span);
@@ -2698,8 +2744,729 @@ module mts_tb;
     end_run();
   endtask
 
+  // drop numbering
+
+  typedef struct {
+    bit [127:0] data;
+    int         session;
+    bit [31:0]  seq;
+    bit [31:0]  gap;
+  } planned_t;
+
+  planned_t  planned[$];
+  bit [31:0] plan_seq[int];
+  bit [31:0] plan_gap[int];
+
+  // scenario keys, numbered in push order by the per-key rule
+  function automatic bit [127:0] planned_key(int pipe, int session, bit drop, bit numbering_on,
+                                             tod_t base, longint offset);
+    bit [127:0] data;
+    planned_t entry;
+    data = marked_desc(pipe, session, drop, base, offset);
+    if (!plan_seq.exists(session)) begin
+      plan_seq[session] = 0;
+      plan_gap[session] = 0;
+    end
+    if (drop) begin
+      plan_seq[session] = plan_seq[session] + 32'(numbering_on);
+      plan_gap[session] = plan_gap[session] + 32'd1;
+      return data;
+    end
+    plan_seq[session] = plan_seq[session] + 32'd1;
+    entry.data = data;
+    entry.session = session;
+    entry.seq = plan_seq[session];
+    entry.gap = plan_gap[session];
+    planned.push_back(entry);
+    plan_gap[session] = 0;
+    return data;
+  endfunction
+
+  function automatic void check_planned(string what);
+    accepted a;
+    foreach (planned[i]) begin
+      a = accepted_of(planned[i].data, what);
+      if (a == null) begin
+        continue;
+      end
+      if (!a.has_header) begin
+        fail($sformatf("%s: session %0d copy of cycle %0d returned no header", what,
+                       planned[i].session, a.cycle));
+      end else if (a.record.seq != planned[i].seq || a.record.gap != planned[i].gap) begin
+        fail($sformatf("%s: session %0d copy of pipe %0d cycle %0d: seq %0d gap %0d, expected seq %0d gap %0d",
+                       what, planned[i].session, a.pipe, a.cycle, a.record.seq, a.record.gap,
+                       planned[i].seq, planned[i].gap));
+      end
+    end
+    planned.delete();
+  endfunction
+
+  // keys of one session in acceptance order, which is their numbering order while arrivals rise
+  // with cycle and pipe
+  function automatic void check_rule(int session, bit numbering_on, string what);
+    bit [31:0] seq;
+    bit [31:0] gap;
+    accepted a;
+    seq = 0;
+    gap = 0;
+    foreach (epoch_desc[i]) begin
+      a = all_desc[epoch_desc[i]];
+      if (a.session != session) begin
+        continue;
+      end
+      if (a.drop) begin
+        seq = seq + 32'(numbering_on);
+        gap = gap + 32'd1;
+        continue;
+      end
+      seq = seq + 32'd1;
+      if (!a.has_header) begin
+        fail($sformatf("%s: session %0d copy of cycle %0d returned no header", what, session,
+                       a.cycle));
+        return;
+      end
+      if (a.record.seq != seq || a.record.gap != gap) begin
+        fail($sformatf("%s: session %0d copy of pipe %0d cycle %0d: seq %0d gap %0d, expected seq %0d gap %0d",
+                       what, session, a.pipe, a.cycle, a.record.seq, a.record.gap, seq, gap));
+        return;
+      end
+      gap = 0;
+    end
+  endfunction
+
+  // one CTRL write a slice, sent again while it is refused
+  task automatic write_ctrl_all(bit [31:0] values[4]);
+    int pending[$];
+    for (int s = 0; s < 4; s++) begin
+      pending.push_back(s);
+    end
+    for (int attempt = 0; attempt < 8 && pending.size() > 0; attempt++) begin
+      foreach (pending[i]) begin
+        if (i + 1 < pending.size()) begin
+          ring_send(1, 2 + pending[i], 0, values[pending[i]]);
+        end else begin
+          ring_access(1, 2 + pending[i], 0, values[pending[i]]);
+        end
+      end
+      repeat (8) @(posedge ring_clk);
+      pending.delete();
+      for (int s = 0; s < 4; s++) begin
+        if (regs.ctrl[s] != values[s]) begin
+          pending.push_back(s);
+        end
+      end
+    end
+    foreach (pending[i]) begin
+      fail($sformatf("slice %0d refused its CTRL write eight times", pending[i]));
+    end
+  endtask
+
+  task automatic numbering_all(bit value);
+    bit [31:0] values[4];
+    for (int s = 0; s < 4; s++) begin
+      values[s] = {regs.ctrl[s][31:1], value};
+    end
+    write_ctrl_all(values);
+  endtask
+
+  task automatic read_slices();
+    for (int s = 0; s < 3; s++) begin
+      ring_send(2, 2 + s, 0, 0);
+      ring_send(2, 2 + s, 1, 0);
+    end
+    ring_send(2, 5, 0, 0);
+    ring_access(2, 5, 1, 0);
+  endtask
+
+`ifdef BANK_PRELOAD
+  // bank words read and written in the macros, for states that traffic cannot reach
+  for (genvar b = 0; b < 8; b++) begin : g_bank_word
+    task automatic access(int slice, int row, bit store, bit [63:0] word,
+                          output bit [63:0] seen);
+      case (slice)
+        0: begin
+          seen = dut.u_slice0.u_banks.g_bank[b].u_ram.u_ram.mem[row];
+          if (store) dut.u_slice0.u_banks.g_bank[b].u_ram.u_ram.mem[row] = word;
+        end
+        1: begin
+          seen = dut.u_slice1.u_banks.g_bank[b].u_ram.u_ram.mem[row];
+          if (store) dut.u_slice1.u_banks.g_bank[b].u_ram.u_ram.mem[row] = word;
+        end
+        2: begin
+          seen = dut.u_slice2.u_banks.g_bank[b].u_ram.u_ram.mem[row];
+          if (store) dut.u_slice2.u_banks.g_bank[b].u_ram.u_ram.mem[row] = word;
+        end
+        default: begin
+          seen = dut.u_slice3.u_banks.g_bank[b].u_ram.u_ram.mem[row];
+          if (store) dut.u_slice3.u_banks.g_bank[b].u_ram.u_ram.mem[row] = word;
+        end
+      endcase
+    endtask
+  end
+
+  task automatic bank_word(int session, bit store, bit [63:0] word, output bit [63:0] seen);
+    int slice;
+    int row;
+    slice = session & 3;
+    row = session >> 5;
+    case ((session >> 2) & 7)
+      0: g_bank_word[0].access(slice, row, store, word, seen);
+      1: g_bank_word[1].access(slice, row, store, word, seen);
+      2: g_bank_word[2].access(slice, row, store, word, seen);
+      3: g_bank_word[3].access(slice, row, store, word, seen);
+      4: g_bank_word[4].access(slice, row, store, word, seen);
+      5: g_bank_word[5].access(slice, row, store, word, seen);
+      6: g_bank_word[6].access(slice, row, store, word, seen);
+      default: g_bank_word[7].access(slice, row, store, word, seen);
+    endcase
+  endtask
+`endif
+
+  // state written into idle sessions. the halves of the bank word are found from a session
+  // that traffic left at a known state
+  task automatic preload_states(int known, bit [31:0] known_seq, bit [31:0] known_gap,
+                                int sessions[$], bit [31:0] seq, bit [31:0] gap);
+`ifdef BANK_PRELOAD
+    bit [63:0] seen;
+    bit gap_high;
+    bank_word(known, 0, 0, seen);
+    if (seen == {known_gap, known_seq}) begin
+      gap_high = 1;
+    end else if (seen == {known_seq, known_gap}) begin
+      gap_high = 0;
+    end else begin
+      fail($sformatf("bank preload: session %0d holds %h, not its state {%0d, %0d}", known, seen,
+                     known_seq, known_gap));
+      return;
+    end
+    foreach (sessions[i]) begin
+      bank_word(sessions[i], 1, gap_high ? {gap, seq} : {seq, gap}, seen);
+      if (seen != 0) begin
+        fail($sformatf("bank preload: session %0d held %h before the preload", sessions[i], seen));
+      end
+      plan_seq[sessions[i]] = seq;
+      plan_gap[sessions[i]] = gap;
+    end
+`else
+    fail("bank preload: the bench was built without BANK_PRELOAD, so the preloaded states are not tested");
+`endif
+  endtask
+
+  // one session and three more on its slice and bank, all pipes every cycle
+  task automatic one_session(int session, int count, int least);
+    int others[$];
+    int conflicts;
+    longint cycle;
+    bit seen_session;
+    bit seen_other;
+    bit counted;
+    accepted a;
+    gen_pool.delete();
+    for (int i = 0; i < 4; i++) begin
+      gen_pool.push_back(session);
+    end
+    for (int row = 1; row <= 3; row++) begin
+      others.push_back(same_bank(session, row));
+      gen_pool.push_back(same_bank(session, row));
+    end
+    gen_drop_in = 3;
+    generators(GEN_WORKLOAD, 100);
+    cycles(count);
+    quiesce();
+
+    check_rule(session, 1, "one session");
+    foreach (others[i]) begin
+      check_rule(others[i], 1, "one session, same bank");
+    end
+
+    // cycles in which the session met another of its bank
+    conflicts = 0;
+    cycle = -1;
+    foreach (epoch_desc[i]) begin
+      a = all_desc[epoch_desc[i]];
+      if (a.cycle != cycle) begin
+        cycle = a.cycle;
+        seen_session = 0;
+        seen_other = 0;
+        counted = 0;
+      end
+      seen_session = seen_session | a.session == session;
+      seen_other = seen_other | a.session != session;
+      if (seen_session && seen_other && !counted) begin
+        conflicts++;
+        counted = 1;
+      end
+    end
+    $display("FIGURE eco_one_session_conflict_cycles %0d", conflicts);
+    if (conflicts < least) begin
+      fail($sformatf("only %0d cycles put the session beside another of its bank", conflicts));
+    end
+  endtask
+
+  task automatic test_eco_one_session();
+    start(48'd700, 30'd300000000, 32'h0000_BDA1);
+    ready_all(READY_ON, 100);
+    numbering_all(1);
+    one_session('h2C6, 1500, 100);
+    end_run();
+  endtask
+
+  // every mix of copies and drop markers in groups of one to four keys. the base near the wrap
+  // needs the banks preloaded, so without wrap its sessions are left out
+  task automatic groups(bit wrap);
+    int sessions[3][$];
+    int session;
+    int size;
+    int mix;
+    int pattern;
+    int rotation;
+    int distance;
+    int pipe;
+    longint offset;
+    tod_t now;
+    for (int b = 0; b < 3; b++) begin
+      for (int j = 0; j < 5; j++) begin
+        sessions[b].push_back((j % 4) | (((b * 5 + j) % 8) << 2) | ((40 + b * 5 + j) << 5));
+      end
+    end
+
+    // bases {100, 0} and {100, 3} by traffic with the bit clear
+    now = tod_hist[cyc];
+    offset = -300000;
+    @(posedge clk);
+    for (int b = 0; b < 2; b++) begin
+      foreach (sessions[b][j]) begin
+        for (int i = 0; i < 25; i++) begin
+          for (int p = 0; p < 4; p++) begin
+            push(p, planned_key(p, sessions[b][j], 0, 0, now, offset));
+            offset++;
+          end
+        end
+        if (b == 1) begin
+          for (int p = 0; p < 3; p++) begin
+            push(p, planned_key(p, sessions[b][j], 1, 0, now, offset));
+            offset++;
+          end
+          push_idle(3, 1);
+        end
+      end
+    end
+    quiesce();
+    check_planned("groups, base by traffic");
+
+    numbering_all(1);
+    if (wrap) begin
+      preload_states(sessions[1][0], 32'd100, 32'd3, sessions[2], 32'hFFFF_FFFE, 32'hFFFF_FFFF);
+    end else begin
+      sessions[2].delete();
+    end
+
+    @(posedge clk);
+    foreach (sessions[b]) begin
+      foreach (sessions[b][j]) begin
+        session = sessions[b][j];
+        for (int g = 0; g < 6; g++) begin
+          mix = j * 6 + g;
+          if (mix < 2) begin
+            size = 1;
+            pattern = mix;
+          end else if (mix < 6) begin
+            size = 2;
+            pattern = mix - 2;
+          end else if (mix < 14) begin
+            size = 3;
+            pattern = mix - 6;
+          end else begin
+            size = 4;
+            pattern = mix - 14;
+          end
+          rotation = (b + j + g) % 4;
+          for (int r = 0; r < 4; r++) begin
+            pipe = (r + rotation) % 4;
+            if (r < size) begin
+              push(pipe, planned_key(pipe, session, pattern[r], 1, now, offset));
+              offset++;
+            end else begin
+              push_idle(pipe, 1);
+            end
+          end
+          distance = (g + 2 * j + b) % 6;
+          for (int p = 0; p < 4; p++) begin
+            push_idle(p, distance);
+          end
+        end
+      end
+    end
+    quiesce();
+    check_planned("groups");
+
+    // the preloaded sessions do not start from zero, which the order check assumes
+    foreach (sessions[2][j]) begin
+      order.by_session.delete(sessions[2][j]);
+    end
+  endtask
+
+  task automatic test_eco_groups();
+    start(48'd808, 30'd100000000, 32'h0000_BDA1);
+    ready_all(READY_ON, 100);
+    groups(1);
+    end_run();
+  endtask
+
+  // CTRL[0] written in mid-traffic, alone and with bits 2:1, bits 2:1 alone, and a second write
+  // that is refused
+  task automatic test_eco_toggle();
+    bit [31:0] rounds[5][4];
+    start(48'd1200, 30'd800000000, 32'h0000_BDA1);
+    rounds[0] = '{32'h1, 32'h1, 32'h1, 32'h1};
+    rounds[1] = '{32'h2, 32'h2, 32'h0, 32'h0};
+    rounds[2] = '{32'h3, 32'h3, 32'h5, 32'h5};
+    rounds[3] = '{32'h7, 32'h3, 32'h1, 32'h5};
+    rounds[4] = '{32'h6, 32'h2, 32'h0, 32'h4};
+    for (int i = 0; i < 64; i++) begin
+      gen_pool.push_back(rng.below(4096));
+    end
+    gen_drop_in = 4;
+    ready_all(READY_ON, 100);
+    ready_kind[3] = READY_RANDOM;
+    ready_percent[3] = 70;
+    generators(GEN_WORKLOAD, 80);
+    cycles(500);
+    read_slices();
+
+    // drop markers are rare around each write, because the order check tries every rule for
+    // those that may follow either, at most ten a session
+    foreach (rounds[r]) begin
+      gen_drop_in = 32;
+      cycles(120);
+      if (r == 3) begin
+        ring_send(1, 2, 0, rounds[r][0]);
+        ring_send(1, 2, 0, rounds[r][0] & ~32'h1);
+        ring_send(1, 3, 0, rounds[r][1]);
+        ring_send(1, 4, 0, rounds[r][2]);
+        ring_access(1, 5, 0, rounds[r][3]);
+        repeat (8) @(posedge ring_clk);
+      end else begin
+        write_ctrl_all(rounds[r]);
+      end
+      cycles(80);
+      gen_drop_in = 4;
+      cycles(250);
+      read_slices();
+    end
+    end_run();
+  endtask
+
+  // a drop marker and a later copy of one session offered from inside a reset of clk, so that
+  // they transfer in the first ready cycle, and a copy after a drop marker on a third pipe
+  task automatic reset_probes(int session, int other);
+    tod_t now;
+    plan_seq.delete();
+    plan_gap.delete();
+    now = tod_hist[cyc];
+    push(0, planned_key(0, session, 1, regs.ctrl[session & 3][0], now, -20));
+    push(1, planned_key(1, session, 0, regs.ctrl[session & 3][0], now, -10));
+    push(2, planned_key(2, other, 1, regs.ctrl[other & 3][0], now, -15));
+    push(2, planned_key(2, other, 0, regs.ctrl[other & 3][0], now, -5));
+  endtask
+
+  task automatic reset_with_probes(int hold, int session, int other);
+    fork
+      core_reset(hold);
+      begin
+        wait (rst_n === 1'b0);
+        cycles(5);
+        generators_off();
+        reset_probes(session, other);
+      end
+    join
+  endtask
+
+  task automatic test_eco_core_reset();
+    bit [31:0] values[4];
+    start(48'd1500, 30'd999500000, 32'h0000_BDA1);
+    values = '{32'h1, 32'h1, 32'h3, 32'h1};
+    write_ctrl_all(values);
+    for (int i = 0; i < 64; i++) begin
+      gen_pool.push_back(rng.below(4096));
+    end
+    gen_drop_in = 4;
+    ready_all(READY_ON, 100);
+    generators(GEN_WORKLOAD, 100);
+    cycles(400);
+
+    // long reset, with ring words every ring cycle across its end
+    fork
+      reset_with_probes(140, 'h104, 'h10B);
+      begin
+        cycles(110);
+        for (int i = 0; i < 24; i++) begin
+          case (i % 4)
+            0: ring_send(2, 2, 0, 0);
+            1: ring_send(1, 3, 0, 32'h0);
+            2: ring_send(2, 4, 1, 0);
+            default: ring_send(1, 0, 1, 32'(i));
+          endcase
+        end
+      end
+    join
+    wait_ready(1000);
+    cycles(60);
+    check_planned("long reset of clk");
+    read_slices();
+    load_tod(48'd1510, 30'd0, 32'h0000_BDA1);
+    generators(GEN_WORKLOAD, 100);
+    cycles(300);
+
+    // short reset, with a word every ring cycle across it
+    fork
+      reset_with_probes(6, 'h204, 'h20B);
+      for (int i = 0; i < 18; i++) begin
+        ring_send(i % 2 == 0 ? 2 : 1, 2 + i % 4, 0, 32'h1);
+      end
+    join
+    wait_ready(1000);
+    cycles(60);
+    check_planned("short reset of clk");
+    load_tod(48'd1520, 30'd0, 32'h0000_BDA1);
+    generators(GEN_WORKLOAD, 100);
+    cycles(300);
+    read_slices();
+    end_run();
+  endtask
+
+  task automatic test_eco_ring_reset();
+    bit [31:0] values[4];
+    start(48'd1700, 30'd250000000, 32'h0000_BDA1);
+    values = '{32'h1, 32'h1, 32'h1, 32'h5};
+    write_ctrl_all(values);
+    for (int i = 0; i < 128; i++) begin
+      gen_pool.push_back(rng.below(4096));
+    end
+    gen_drop_in = 8;
+    ready_all(READY_ON, 100);
+    generators(GEN_WORKLOAD, 100);
+    cycles(600);
+    read_slices();
+
+    // words lost in the reset, and a CTRL read and write in the first ring cycles after it
+    fork
+      ring_reset(6);
+      begin
+        for (int i = 0; i < 6; i++) begin
+          ring_send(2, 2 + i % 4, 0, 0);
+        end
+        ring_send(1, 2, 0, 32'h1);
+      end
+    join
+    ring_send(2, 2, 0, 0);
+    ring_send(1, 3, 0, 32'h1);
+    ring_send(2, 4, 1, 0);
+    ring_access(2, 5, 0, 0);
+    cycles(500);
+    read_slices();
+
+    numbering_all(1);
+    cycles(400);
+    read_slices();
+    end_run();
+  endtask
+
+  // the reload after a reset of clk against the first group at the slowest ring clock, the end
+  // of the reset moved across one ring cycle
+  task automatic test_eco_slow_ring();
+    if (RING_HALF_PS != 5000) begin
+      fail($sformatf("the ring clock runs at %0d ps, not 10 ns", 2 * RING_HALF_PS));
+    end
+    start(48'd64, 30'd0, 32'h0000_BDA1);
+    numbering_all(1);
+    for (int i = 0; i < 32; i++) begin
+      gen_pool.push_back(rng.below(4096));
+    end
+    gen_drop_in = 4;
+    ready_all(READY_ON, 100);
+    generators(GEN_WORKLOAD, 60);
+    cycles(300);
+    for (int phase = 0; phase < 5; phase++) begin
+      reset_with_probes(20 + 3 * phase, 4, 'h10B);
+      wait_ready(1000);
+      cycles(60);
+      check_planned($sformatf("slow ring, reset of %0d cycles", 20 + 3 * phase));
+      load_tod(48'd70 + 48'(phase), 30'd0, 32'h0000_BDA1);
+      generators(GEN_WORKLOAD, 60);
+      cycles(150);
+    end
+    read_slices();
+    end_run();
+  endtask
+
+  // ECO scenarios after a base run
+
+  task automatic write_ctrl(int slice, bit [31:0] value);
+    for (int attempt = 0; attempt < 8 && regs.ctrl[slice] != value; attempt++) begin
+      ring_access(1, 2 + slice, 0, value);
+      if (regs.ctrl[slice] != value) begin
+        repeat (8) @(posedge ring_clk);
+      end
+    end
+    if (regs.ctrl[slice] != value) begin
+      fail($sformatf("slice %0d refused its CTRL write eight times", slice));
+    end
+  endtask
+
+  int copies_in_flight = 0;
+
+  // CTRL[0] of one slice written while its copies are in flight and the other slices take
+  // traffic. the slice gets no key from before the write until a drop marker and two copies of a
+  // new session after the 40 ns bound, so the drop marker's group is the first that it numbers
+  // after the write
+  task automatic switch_round(int round, bit value, int session);
+    int slice;
+    longint taken_ps;
+    longint period_ps;
+    longint last_ps;
+    int pipe;
+    int in_flight;
+    tod_t now;
+    accepted a;
+    period_ps = longint'(period_ns * 1000.0);
+    slice = round % 4;
+
+    // traffic of the other slices only, headers held back. each round has sessions of its own,
+    // because a drop marker with no later copy on its pipe may follow either rule after every
+    // later write, and the order check tries at most ten such a session
+    gen_pool.delete();
+    for (int i = 0; i < 48; i++) begin
+      gen_pool.push_back(((slice + 1 + rng.below(3)) % 4) | (rng.below(8) << 2) |
+                         ((10 * round + rng.below(10)) << 5));
+    end
+    ready_all(READY_OFF, 0);
+    cycles(8);
+    write_ctrl(slice, {regs.ctrl[slice][31:1], value});
+    taken_ps = numbering.possible_ps[slice][numbering.possible_ps[slice].size() - 1];
+    ready_all(READY_ON, 100);
+    while (now_ps() < taken_ps + NUMBERING_TAKEN_PS + 4 * period_ps) begin
+      @(posedge clk);
+    end
+    wait_ready(1000);
+
+    // the slice must have had no key since well before the write, and copies in flight
+    last_ps = 0;
+    in_flight = 0;
+    for (int i = epoch_desc.size() - 1; i >= 0; i--) begin
+      a = all_desc[epoch_desc[i]];
+      if (a.slice != slice) begin
+        continue;
+      end
+      if (last_ps == 0) begin
+        last_ps = a.time_ps;
+      end
+      if (!a.drop && (!a.has_header || cyc_time[a.first_valid] > taken_ps)) begin
+        in_flight++;
+      end
+    end
+    if (last_ps > taken_ps - 24 * period_ps) begin
+      fail($sformatf("switch: slice %0d took a key at %0d ns, too close to its write at %0d ns",
+                     slice, last_ps / 1000, taken_ps / 1000));
+    end
+    if (in_flight == 0) begin
+      fail($sformatf("switch: no copy of slice %0d was in flight at its write", slice));
+    end
+    copies_in_flight += in_flight;
+
+    // on one pipe, so that they keep their order when the pipe is not ready
+    pipe = slice;
+    gen_on[pipe] = 0;
+    now = tod_hist[cyc];
+    push(pipe, planned_key(pipe, session, 1, value, now, -1000));
+    push(pipe, planned_key(pipe, session, 0, value, now, -999));
+    push_idle(pipe, 4);
+    push(pipe, planned_key(pipe, session, 0, value, now, -990));
+    while (offers[pipe].size() > 0) begin
+      @(posedge clk);
+    end
+    gen_on[pipe] = 1;
+    cycles(20);
+  endtask
+
+  task automatic test_switch();
+    bit [31:0] values[4];
+
+    // the first keys after a reset of clk follow the reloaded bit
+    numbering_all(1);
+    reset_with_probes(8, 'h104, 'h10B);
+    wait_ready(1000);
+    cycles(60);
+    check_planned("first keys after a reset of clk");
+    load_tod(48'd2100, 30'd200000000, 32'h0000_BDA1);
+
+    // each slice switched off and on again
+    plan_seq.delete();
+    plan_gap.delete();
+    gen_pool.delete();
+    for (int i = 0; i < 48; i++) begin
+      gen_pool.push_back(80 * 32 + rng.below(16 * 32));
+    end
+    gen_drop_in = 8;
+    generators(GEN_WORKLOAD, 100);
+    cycles(100);
+    for (int round = 0; round < 8; round++) begin
+      switch_round(round, round >= 4, (round % 4) | ((round % 8) << 2) | ((100 + round) << 5));
+    end
+    quiesce();
+    check_planned("switch");
+    $display("FIGURE eco_switch_copies_in_flight %0d", copies_in_flight);
+
+    // every slice written in mid-traffic, with few drop markers around each write
+    gen_pool.delete();
+    for (int i = 0; i < 32; i++) begin
+      gen_pool.push_back(96 * 32 + rng.below(4 * 32));
+    end
+    ready_all(READY_RANDOM, 70);
+    generators(GEN_WORKLOAD, 80);
+    for (int round = 0; round < 4; round++) begin
+      gen_drop_in = 32;
+      cycles(120);
+      for (int s = 0; s < 4; s++) begin
+        values[s] = {regs.ctrl[s][31:1], 1'(round % 2 == 0 ? s % 2 : 1 - s % 2)};
+      end
+      write_ctrl_all(values);
+      cycles(60);
+      gen_drop_in = 4;
+      cycles(200);
+    end
+  endtask
+
+  // a scenario asked for with +eco=NAME runs after the base run's own checks. it starts with a
+  // reset of clk, so that its sessions start from zero
+  task automatic eco_scenario(string name);
+    $display("eco scenario %s after test %s", name, test_name);
+    case (name)
+      "groups": begin
+        core_reset(8);
+        wait_ready(1000);
+        load_tod(48'd2300, 30'd400000000, 32'h0000_BDA1);
+        ready_all(READY_ON, 100);
+        groups(0);
+        one_session('h2C4, 600, 40);
+      end
+      "switch": begin
+        test_switch();
+      end
+      default: begin
+        fail($sformatf("unknown eco scenario %s", name));
+      end
+    endcase
+    quiesce();
+    repeat (30) @(posedge ring_clk);
+    close_epoch(1);
+  endtask
+
   // watchdog and dispatch
 
+  bit eco_run_go = 0;
+  bit eco_scenario_go = 0;
+
   initial begin
     longint limit_ns;
     int seed;
@@ -2737,6 +3504,7 @@ module mts_tb;
     cyc_time.push_back(0);
     order = new();
     regs = new();
+    numbering = new();
     if (!$value$plusargs("test=%s", test_name)) begin
       test_name = "workload";
     end
@@ -2770,11 +3538,42 @@ module mts_tb;
       "ring":         test_ring();
       "single_slice": test_single_slice();
       "random":       test_random();
+      "eco_one_session", "eco_groups", "eco_toggle", "eco_core_reset", "eco_ring_reset",
+      "eco_slow_ring": begin
+        eco_run_go = 1;
+      end
       default: begin
         fail($sformatf("unknown test %s", test_name));
         finish();
       end
     endcase
+    if (!eco_run_go) begin
+      eco_scenario_go = 1;
+    end
+  end
+
+  // the ECO runs, and a scenario after a base run, take processes of their own, so that the
+  // simulator compiles them apart from the base runs and the build stays short
+  initial begin
+    wait (eco_run_go);
+    case (test_name)
+      "eco_one_session": test_eco_one_session();
+      "eco_groups":      test_eco_groups();
+      "eco_toggle":      test_eco_toggle();
+      "eco_core_reset":  test_eco_core_reset();
+      "eco_ring_reset":  test_eco_ring_reset();
+      default:           test_eco_slow_ring();
+    endcase
+    finish();
+  end
+
+  initial begin
+    string scenario;
+    wait (eco_scenario_go);
+    if ($value$plusargs("eco=%s", scenario)) begin
+      eco_scenario(scenario);
+    end
+    finish();
   end
 
 endmodule
--- a/tools/sim.mk
+++ b/tools/sim.mk
@@ -73,3 +73,20 @@ lockstep-selftest:
 	! $(SIM) -f $(LOCKSTEP_BROKEN)/work/pair/files.f --top mts_tb --seed $(SIM_SEED) +test=ring $(BENCH_PERIOD) > $(LOCKSTEP_BROKEN)/ring.log 2>&1
 	grep -q "LOCKSTEP MISMATCH" $(LOCKSTEP_BROKEN)/ring.log
 	@echo "lockstep-selftest: the changed copy was caught"
+
+# drop-numbering ECO runs, in the ECO tree only. eco_groups writes its wrap-around base straight
+# into the bank macros, so these runs are built with BANK_PRELOAD, which the base runs never set
+ECO_BENCH_RUNS = eco_one_session eco_groups eco_toggle eco_core_reset eco_ring_reset eco_slow_ring
+ECO_BENCH_DIR ?= build/eco_bench_sim
+
+# every run goes ahead, and the target fails if any failed
+.PHONY: eco-bench-sim
+eco-bench-sim:
+	@mkdir -p $(ECO_BENCH_DIR)
+	@{ ls rtl/macros/*.v rtl/common/*.v rtl/hub/*.v rtl/slice/*.v rtl/top/*.v; echo $(BENCH_FILES) | tr ' ' '\n'; } > $(ECO_BENCH_DIR)/files.f
+	@status=0; for run in $(ECO_BENCH_RUNS); do \
+		$(SIM) +define+BANK_PRELOAD -f $(ECO_BENCH_DIR)/files.f --top mts_tb --seed $(SIM_SEED) +test=$$run $(BENCH_PERIOD) > $(ECO_BENCH_DIR)/$$run.log 2>&1; \
+		code=$$?; last=$$(grep -E '^BENCH' $(ECO_BENCH_DIR)/$$run.log | tail -1); \
+		echo "$$run: $$last"; \
+		[ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] || status=1; \
+	done; exit $$status
