package mts_model;

  localparam longint BILLION = 64'd1000000000;
  localparam bit [31:0] BLOCK_ID = 32'h4D54_5301;
  localparam int NODES = 6;

  // failures

  int unsigned errors = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 40) begin
      $display("BENCH FAIL %s", text);
    end
  endfunction

  // stimulus random numbers, the same in every simulator

  class prng;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0) begin
        state = 1;
      end
    endfunction

    function bit [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[63:32];
    endfunction

    function int below(int limit);
      return int'(next() % limit);
    endfunction

    function bit chance(int numerator, int denominator);
      return below(denominator) < numerator;
    endfunction
  endclass

  // time-of-day counter

  typedef struct packed {
    bit [47:0] sec;
    bit [29:0] ns;
    bit [15:0] frac;
    bit [31:0] incr;
  } tod_t;

  function automatic tod_t tod_next(tod_t now, bit load, bit [47:0] sec, bit [29:0] ns,
                                    bit [31:0] incr);
    tod_t next;
    bit [45:0] sum;
    if (load) begin
      next.sec  = sec;
      next.ns   = ns;
      next.frac = 16'd0;
      next.incr = incr;
      return next;
    end
    next = now;
    sum = {now.ns, now.frac} + {14'd0, now.incr};
    next.ns = sum[45:16];
    next.frac = sum[15:0];
    if (longint'(next.ns) >= BILLION) begin
      next.ns = next.ns - 30'd1000000000;
      next.sec = now.sec + 48'd1;
    end
    return next;
  endfunction

  // arrival correction, window and key

  typedef struct packed {
    bit        range_error;
    bit [47:0] sec;
    bit [29:0] ns;
    bit [31:0] key;
  } stamp_t;

  function automatic stamp_t arrive(bit [29:0] arrival_ns, bit [1:0] arrival_sec,
                                    bit [31:0] correction, bit [47:0] t_sec, bit [29:0] t_ns);
    stamp_t result;
    longint n;
    longint d;
    bit [1:0] s2;
    bit [1:0] step;
    bit out;
    n = longint'(arrival_ns) + longint'($signed(correction));
    s2 = arrival_sec;
    if (n >= BILLION) begin
      n = n - BILLION;
      s2 = s2 + 2'd1;
    end else if (n < 0) begin
      n = n + BILLION;
      s2 = s2 - 2'd1;
    end
    out = (n < 0) || (n >= BILLION);
    if (!out) begin
      d = longint'(2'(s2 - t_sec[1:0])) * BILLION + n - longint'(t_ns);
      if (d >= 2 * BILLION) begin
        d = d - 4 * BILLION;
      end
      out = !((d > -500000000) && (d < 500000000));
    end
    if (out) begin
      result.range_error = 1'b1;
      result.sec = t_sec;
      result.ns = t_ns;
    end else begin
      step = 2'(s2 - t_sec[1:0] + 2'd1);
      result.range_error = 1'b0;
      result.sec = t_sec + 48'(longint'(step) - 1);
      result.ns = 30'(n);
    end
    result.key = {result.sec[1:0], result.ns};
    return result;
  endfunction

  // E3: the largest second not above U whose low six bits are the kept ones
  function automatic bit [47:0] extend_seconds(bit [5:0] kept, bit [47:0] upper);
    bit [47:0] value;
    value = {upper[47:6], kept};
    if (value > upper) begin
      value = value - 48'd64;
    end
    return value;
  endfunction

  function automatic bit key_older(bit [31:0] a, bit [31:0] b);
    bit [31:0] diff;
    diff = b - a;
    return (diff != 0) && (diff[31] == 1'b0);
  endfunction

  // descriptor and header fields

  function automatic bit [127:0] make_desc(int session, bit drop, bit [1:0] arrival_sec,
                                           bit [29:0] arrival_ns, bit [82:0] opaque);
    return {opaque, drop, 12'(session), arrival_sec, arrival_ns};
  endfunction

  function automatic int desc_session(bit [127:0] desc);
    return int'(desc[43:32]);
  endfunction

  typedef struct packed {
    bit [96:0] reserved;
    bit        range_error;
    bit [1:0]  pipe;
    bit [11:0] session;
    bit [31:0] gap;
    bit [31:0] seq;
    bit [47:0] ts_sec;
    bit [31:0] ts_ns;
  } header_t;

  // register ring

  typedef enum int {
    REG_NONE, REG_ID, REG_SCRATCH, REG_CORR, REG_RANGE, REG_HEADERS, REG_CTRL, REG_EVENTS
  } reg_kind_t;

  function automatic reg_kind_t reg_decode(int node, int addr, output int index);
    index = 0;
    if (node == 0) begin
      if (addr == 0) return REG_ID;
      if (addr == 1) return REG_SCRATCH;
      return REG_NONE;
    end
    if (node == 1) begin
      index = addr & 3;
      if (addr >= 'h000 && addr <= 'h003) return REG_CORR;
      if (addr >= 'h010 && addr <= 'h013) return REG_RANGE;
      if (addr >= 'h020 && addr <= 'h023) return REG_HEADERS;
      return REG_NONE;
    end
    if (node >= 2 && node <= 5) begin
      index = node - 2;
      if (addr == 0) return REG_CTRL;
      if (addr == 1) return REG_EVENTS;
      return REG_NONE;
    end
    return REG_NONE;
  endfunction

  function automatic bit reg_writable(reg_kind_t kind);
    return kind == REG_SCRATCH || kind == REG_CORR || kind == REG_CTRL;
  endfunction

  function automatic bit reg_core(reg_kind_t kind);
    return kind != REG_NONE && kind != REG_ID && kind != REG_SCRATCH;
  endfunction

  function automatic bit [47:0] ring_word(int op, int node, int addr, bit [31:0] data);
    return {2'(op), 4'(node), 10'(addr), data};
  endfunction

  // ring-domain register values
  class ring_registers;
    bit [31:0] scratch;
    bit [31:0] corr[4];
    bit [31:0] ctrl[4];

    function new();
      clear();
    endfunction

    function void clear();
      scratch = 0;
      for (int i = 0; i < 4; i++) begin
        corr[i] = 0;
        ctrl[i] = 0;
      end
    endfunction

    function bit [31:0] value(reg_kind_t kind, int index);
      case (kind)
        REG_ID:      return BLOCK_ID;
        REG_SCRATCH: return scratch;
        REG_CORR:    return corr[index];
        REG_CTRL:    return ctrl[index];
        default:     return 0;
      endcase
    endfunction

    function void write(reg_kind_t kind, int index, bit [31:0] data);
      case (kind)
        REG_SCRATCH: scratch = data;
        REG_CORR:    corr[index] = data;
        REG_CTRL:    ctrl[index] = data;
        default:     ;
      endcase
    endfunction
  endclass

  // numbering order

  // one accepted descriptor as the order check sees it
  class key_record;
    int        id;
    int        pipe;
    int        slice;
    int        session;
    bit        drop;
    longint    cycle;
    int        stream_pos;
    bit        drain_affected;
    bit        key_known;
    bit [31:0] key;
    bit        ahead_clear;
    bit        ahead_none;
    bit [31:0] ahead_youngest;
    bit        has_header;
    bit [31:0] seq;
    bit [31:0] gap;
  endclass

  // the numbers in the headers must come from one order of each session's keys that keeps every
  // precedence the numbering rules fix. where no rule fixes it any order passes, so a session
  // whose order is fixed is checked exactly.
  class order_check;
    key_record records[$];
    int        stream[4][4][$];
    longint    loads[$];
    int        by_session[int][$];
    int        checked_sessions;
    int        exact_pairs;

    function void clear();
      records.delete();
      by_session.delete();
      loads.delete();
      for (int p = 0; p < 4; p++) begin
        for (int s = 0; s < 4; s++) begin
          stream[p][s].delete();
        end
      end
    endfunction

    function void add(key_record record);
      record.stream_pos = stream[record.pipe][record.slice].size();
      stream[record.pipe][record.slice].push_back(records.size());
      by_session[record.session].push_back(records.size());
      records.push_back(record);
    endfunction

    // a key that passed I2 before a load is numbered before every key that passed it after
    function bit across_load(key_record a, key_record b);
      foreach (loads[i]) begin
        if (!a.drain_affected && a.cycle <= loads[i] - 2 && b.cycle >= loads[i] + 6) begin
          return 1;
        end
      end
      return 0;
    endfunction

    // the youngest of the keys ahead of each key in its FIFO (credits bound them to 16)
    function void prepare();
      key_record r;
      key_record ahead;
      int first;
      foreach (records[i]) begin
        r = records[i];
        r.ahead_clear = 1;
        r.ahead_none = 1;
        first = r.stream_pos - 16;
        if (first < 0) begin
          first = 0;
        end
        for (int k = first; k < r.stream_pos; k++) begin
          ahead = records[stream[r.pipe][r.slice][k]];
          if (!ahead.key_known || ahead.drain_affected) begin
            r.ahead_clear = 0;
          end
          if (r.ahead_none || key_older(r.ahead_youngest, ahead.key)) begin
            r.ahead_youngest = ahead.key;
          end
          r.ahead_none = 0;
        end
      end
    endfunction

    function bit must_precede(int ia, int ib);
      key_record a;
      key_record b;
      a = records[ia];
      b = records[ib];
      if (a.pipe == b.pipe) begin
        return a.id < b.id;
      end
      if (across_load(a, b)) begin
        return 1;
      end
      if (a.drain_affected || b.drain_affected || !a.key_known || !b.key_known) begin
        return 0;
      end
      if (a.cycle > b.cycle || !key_older(a.key, b.key)) begin
        return 0;
      end
      // keys ahead of a in its FIFO must be strictly older than b, or b may leave first
      if (!a.ahead_clear) begin
        return 0;
      end
      return a.ahead_none || key_older(a.ahead_youngest, b.key);
    endfunction

    function string describe(int index);
      key_record r;
      r = records[index];
      if (r.drop) begin
        return $sformatf("  drop pipe %0d cycle %0d key %08h%s", r.pipe, r.cycle, r.key,
                         r.key_known ? "" : "?");
      end
      if (!r.has_header) begin
        return $sformatf("  copy pipe %0d cycle %0d key %08h%s no header", r.pipe, r.cycle,
                         r.key, r.key_known ? "" : "?");
      end
      return $sformatf("  copy pipe %0d cycle %0d key %08h%s seq %0d gap %0d", r.pipe, r.cycle,
                       r.key, r.key_known ? "" : "?", r.seq, r.gap);
    endfunction

    function void report(int session, string text);
      int list[$];
      fail($sformatf("session %0d: %s", session, text));
      if (errors <= 40) begin
        list = by_session[session];
        foreach (list[i]) begin
          if (i < 24) begin
            $display("%s", describe(list[i]));
          end
        end
      end
    endfunction

    // complete: every copy of the epoch has its header (no reset cut it short)
    function void check_session(int session, bit complete);
      int list[$];
      int copies[$];
      int drops[$];
      int position[int];
      int by_seq[int];
      int prefix;
      int total;
      int lower[int];
      int upper[int];
      bit placed[int];
      bit changed;
      int need;
      int best;
      key_record r;

      list = by_session[session];
      foreach (list[i]) begin
        if (records[list[i]].drop) begin
          drops.push_back(list[i]);
        end else begin
          copies.push_back(list[i]);
        end
      end
      total = copies.size();
      checked_sessions++;

      // numbers are distinct and within the copies of the epoch
      foreach (copies[i]) begin
        r = records[copies[i]];
        if (!r.has_header) begin
          if (complete) begin
            report(session, "a copy has no header");
            return;
          end
          continue;
        end
        if (r.seq == 0 || r.seq > total) begin
          report(session, $sformatf("seq %0d outside 1 to %0d", r.seq, total));
          return;
        end
        if (by_seq.exists(int'(r.seq))) begin
          report(session, $sformatf("seq %0d given twice", r.seq));
          return;
        end
        by_seq[int'(r.seq)] = copies[i];
        position[copies[i]] = int'(r.seq);
      end

      // precedences among copies. a pipe's own copies go in acceptance order, so one pass over
      // each pipe checks them, and only pairs of two pipes go through the rules. a session of
      // thousands of copies from one pipe then costs no quadratic time
      begin
        int of_pipe[4][$];
        int highest;
        int earlier;
        int later;
        foreach (copies[i]) begin
          of_pipe[records[copies[i]].pipe].push_back(copies[i]);
        end
        for (int p = 0; p < 4; p++) begin
          exact_pairs += of_pipe[p].size() * (of_pipe[p].size() - 1) / 2;
          highest = -1;
          foreach (of_pipe[p][i]) begin
            if (!position.exists(of_pipe[p][i])) begin
              continue;
            end
            if (highest >= 0 && position[highest] > position[of_pipe[p][i]]) begin
              report(session, "two copies numbered against a fixed order");
              if (errors <= 40) begin
                $display("  the first must precede the second:");
                $display("%s", describe(highest));
                $display("%s", describe(of_pipe[p][i]));
              end
              return;
            end
            highest = of_pipe[p][i];
          end
        end
        for (int p = 0; p < 4; p++) begin
          for (int q = 0; q < 4; q++) begin
            if (p == q) begin
              continue;
            end
            foreach (of_pipe[p][i]) begin
              foreach (of_pipe[q][j]) begin
                earlier = of_pipe[p][i];
                later = of_pipe[q][j];
                if (must_precede(earlier, later)) begin
                  exact_pairs++;
                  if (position.exists(earlier) && position.exists(later) &&
                      position[earlier] > position[later]) begin
                    report(session, "two copies numbered against a fixed order");
                    if (errors <= 40) begin
                      $display("  the first must precede the second:");
                      $display("%s", describe(earlier));
                      $display("%s", describe(later));
                    end
                    return;
                  end
                end
              end
            end
          end
        end
      end

      // the exactly known part: numbers 1 to prefix all seen
      prefix = 0;
      while (by_seq.exists(prefix + 1)) begin
        prefix++;
      end
      if (complete && prefix != total) begin
        report(session, $sformatf("numbers not consecutive: %0d of %0d", prefix, total));
        return;
      end
      foreach (copies[i]) begin
        if (position.exists(copies[i]) && position[copies[i]] <= prefix) begin
          continue;
        end
        foreach (copies[j]) begin
          if (position.exists(copies[j]) && position[copies[j]] <= prefix &&
              must_precede(copies[i], copies[j])) begin
            report(session, "a copy numbered ahead of one that must precede it");
            if (errors <= 40) begin
              $display("  the first must precede the second:");
              $display("%s", describe(copies[i]));
              $display("%s", describe(copies[j]));
            end
            return;
          end
        end
      end

      // each drop goes between two copies of the prefix, or after it
      foreach (drops[i]) begin
        lower[drops[i]] = 1;
        upper[drops[i]] = prefix + 1;
        foreach (copies[j]) begin
          if (position.exists(copies[j]) && position[copies[j]] <= prefix) begin
            if (must_precede(copies[j], drops[i]) && position[copies[j]] + 1 > lower[drops[i]]) begin
              lower[drops[i]] = position[copies[j]] + 1;
            end
            if (must_precede(drops[i], copies[j]) && position[copies[j]] < upper[drops[i]]) begin
              upper[drops[i]] = position[copies[j]];
            end
          end else if (must_precede(copies[j], drops[i])) begin
            lower[drops[i]] = prefix + 1;
          end
        end
        placed[drops[i]] = 0;
      end
      changed = 1;
      while (changed) begin
        changed = 0;
        foreach (drops[i]) begin
          foreach (drops[j]) begin
            if (i != j && must_precede(drops[i], drops[j])) begin
              if (lower[drops[j]] < lower[drops[i]]) begin
                lower[drops[j]] = lower[drops[i]];
                changed = 1;
              end
              if (upper[drops[i]] > upper[drops[j]]) begin
                upper[drops[i]] = upper[drops[j]];
                changed = 1;
              end
            end
          end
        end
      end
      foreach (drops[i]) begin
        if (lower[drops[i]] > upper[drops[i]]) begin
          report(session, "a drop marker has no legal place");
          return;
        end
      end
      for (int slot = 1; slot <= prefix; slot++) begin
        need = int'(records[by_seq[slot]].gap);
        for (int k = 0; k < need; k++) begin
          best = -1;
          foreach (drops[i]) begin
            if (placed[drops[i]] || lower[drops[i]] > slot) begin
              continue;
            end
            if (best < 0 || upper[drops[i]] < upper[best] ||
                (upper[drops[i]] == upper[best] && must_precede(drops[i], best))) begin
              best = drops[i];
            end
          end
          if (best < 0) begin
            report(session, $sformatf("gap %0d of seq %0d exceeds the drop markers before it",
                                      need, slot));
            return;
          end
          placed[best] = 1;
        end
        foreach (drops[i]) begin
          if (!placed[drops[i]] && upper[drops[i]] <= slot) begin
            report(session, $sformatf("gap %0d of seq %0d misses a drop marker", need, slot));
            return;
          end
        end
      end
    endfunction

    function void check_all(bit complete);
      prepare();
      foreach (by_session[session]) begin
        check_session(session, complete);
      end
    endfunction
  endclass

endpackage
