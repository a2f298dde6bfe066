`timescale 1ns/1ps

module mts_tb;
  import mts_model::*;

  localparam longint RING_HALF_PS = 4000;
  localparam longint RING_PHASE_PS = 1300;
  localparam int LATENCY_LIMIT = 24;
  localparam int LATENCY_NOMINAL = 17;

  // the hub's tod_step input is high three cycles after the bench drives tod_load: the port
  // register, the counter and the top's stage
  localparam int STEP_LAG = 3;

  // the core takes a configuration write within about 40 ns, and the defaults within about
  // 60 ns of a ring reset's end. each bound carries one more ring cycle for the "about"
  localparam longint WRITE_TAKEN_PS = 48000;
  localparam longint DEFAULTS_TAKEN_PS = 68000;

  typedef enum int { GEN_OFF, GEN_WORKLOAD, GEN_PEAK, GEN_MIX, GEN_SPREAD } gen_kind_t;
  typedef enum int { READY_ON, READY_OFF, READY_RANDOM } ready_kind_t;

  typedef struct {
    bit [127:0] data;
    bit         idle;
  } offer_t;

  typedef struct {
    bit [31:0] value;
    longint    possible_ps;
    longint    certain_ps;
  } corr_event_t;

  typedef struct {
    longint cycle;
    longint end_cycle;
    tod_t   prior;
  } load_t;

  typedef struct {
    longint fall_ps;
    longint rise_ps;
    longint ready_ps;
    longint fall_cycle;
  } core_reset_t;

  typedef struct {
    longint fall_edge;
    longint rise_edge;
    longint fall_ps;
    longint rise_ps;
  } ring_reset_t;

  typedef struct {
    bit [47:0] word;
    bit        ranged;
    longint    low;
    longint    high;
    bit        effect;
  } ring_expect_t;

  typedef struct {
    longint    at_edge;
    bit [47:0] word;
    int        serial;
  } ring_sent_t;

  // one accepted descriptor
  class accepted;
    int         id;
    int         pipe;
    longint     cycle;
    longint     time_ps;
    bit [127:0] data;
    int         session;
    bit         drop;
    int         slice;
    int         bank;
    int         epoch;
    bit         drain_affected;
    bit         clear_ahead;
    key_record  record;
    bit         has_header;
    bit [255:0] header;
    longint     first_valid;
    longint     taken_cycle;
  endclass

  // clocks and resets

  real period_ns;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  // whole picoseconds, so that every simulator places the edges alike
  initial begin
    longint period_ps;
    real high_ns;
    real low_ns;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.7407;
    end
    period_ps = longint'(period_ns * 1000.0);
    high_ns = real'(period_ps / 2) / 1000.0;
    low_ns = real'(period_ps - period_ps / 2) / 1000.0;
    forever begin
      #(low_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  initial begin
    #(RING_PHASE_PS / 1000.0);
    forever begin
      #(RING_HALF_PS / 1000.0) ring_clk = ~ring_clk;
    end
  end

  // design

  logic         desc_valid [4];
  logic [127:0] desc_data  [4];
  wire          desc_ready [4];
  wire          hdr_valid  [4];
  wire  [255:0] hdr_data   [4];
  wire  [127:0] hdr_desc   [4];
  logic         hdr_ready  [4];
  logic         tod_load = 1'b0;
  logic [47:0]  tod_sec = 48'd0;
  logic [29:0]  tod_ns = 30'd0;
  logic [31:0]  tod_incr = 32'd0;
  logic [47:0]  ring_in = 48'd0;
  wire  [47:0]  ring_out;
  wire  [73:0]  scan_out;

  mts_top dut (
    .clk           (clk),
    .ring_clk      (ring_clk),
    .rst_n         (rst_n),
    .ring_rst_n    (ring_rst_n),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (74'd0),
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
    .tod_load      (tod_load),
    .tod_sec       (tod_sec),
    .tod_ns        (tod_ns),
    .tod_incr      (tod_incr),
    .ring_in       (ring_in),
    .ring_out      (ring_out)
  );

  // bench state

  string       test_name;
  bit          trace = 0;
  prng         rng;
  order_check  order;
  ring_registers regs;

  longint      cyc = 0;
  tod_t        tod_hist[$];
  longint      cyc_time[$];
  bit          drive_load = 0;
  bit [47:0]   drive_sec = 0;
  bit [29:0]   drive_ns = 0;
  bit [31:0]   drive_incr = 0;
  bit          load_request = 0;
  bit [47:0]   request_sec = 0;
  bit [29:0]   request_ns = 0;
  bit [31:0]   request_incr = 0;
  load_t       loads[$];

  accepted     all_desc[$];
  int          epoch_desc[$];
  int          expect_q[4][$];
  int          epoch = 0;
  longint      transfers = 0;
  longint      last_transfer_cycle = 0;
  longint      headers_taken = 0;
  longint      hdr_times[4][$];
  int          hdr_epochs[4][$];

  offer_t      offers[4][$];
  gen_kind_t   gen_kind = GEN_OFF;
  bit          gen_on[4];
  int          gen_rate[4];
  int          gen_pool[$];
  int          gen_drop_in = 16;
  longint      gen_anchor_cycle = 0;
  bit [47:0]   gen_anchor_sec;
  bit [29:0]   gen_anchor_ns;
  int          peak_session[4];
  int          spread_in = 8;

  ready_kind_t ready_kind[4];
  int          ready_percent[4];
  longint      last_backpressure[4];
  longint      last_conflict = -1000;
  longint      last_idle = 0;
  longint      last_empty[4];
  longint      last_disturb = -1000;
  bit          prev_valid[4];
  bit          prev_taken[4];
  bit [255:0]  prev_data[4];
  bit [127:0]  prev_desc[4];
  longint      first_valid[4];
  bit          ready_fell[4];
  longint      ready_high[4];
  bit          all_ready = 0;
  bit          monitors_on = 0;

  int          scenario_mark = 0;

  // one session and arrival offset a pipe, and copies that cut in on one pipe, one a cycle
  bit          fixed_on = 0;
  int          fixed_session[4];
  longint      fixed_offset[4];
  int          cut_in_sessions[$];
  int          cut_in_pipe = 0;
  longint      cut_in_offset = 0;
  longint      cut_in_cycle = -1;

  // cycles of each period of twenty that a generating pipe leaves out, from pause_origin on
  localparam int PAUSE_PERIOD = 20;
  localparam int PAUSE_LENGTH = 3;
  bit          pauses_on = 0;
  longint      pause_origin = 0;
  int          pause_first[4];

  // offers and cycles without desc_ready in a window of cycles
  longint      window_first = -1;
  longint      window_last = -2;
  int          window_offers[4];
  int          window_not_ready[4];

  int          latency_max = 0;
  int          latency_calm_count = 0;
  int          latency_hist[int];

  core_reset_t core_resets[$];
  int          core_state = 1;
  longint      core_fall_cycle = 0;
  longint      core_rise_cycle = 0;
  bit          core_closed = 0;
  longint      reset_ready_cycles = 0;

  ring_reset_t ring_resets[$];
  corr_event_t corr_events[4][$];
  longint      last_config_write[6];
  longint      events_low_start[4];
  longint      events_high_start[4];

  longint      rcyc = 0;
  ring_sent_t  ring_sent[$];
  bit [47:0]   ring_tx[$];
  int          ring_serial = 0;
  int          ring_checked = 0;
  int          ring_accesses = 0;
  int          ring_refused = 0;

  // through a variable: one simulator truncates $realtime inside a cast
  function automatic longint now_ps();
    real now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  function automatic longint ring_posedge_ps(longint at_edge);
    return RING_PHASE_PS + RING_HALF_PS + (at_edge - 1) * 2 * RING_HALF_PS;
  endfunction

  // arrivals

  function automatic bit [31:0] arrival_at(bit [47:0] sec, bit [29:0] ns, longint offset);
    longint total;
    longint step;
    longint rest;
    bit [47:0] whole;
    total = longint'(ns) + offset;
    if (total >= 0) begin
      step = total / BILLION;
    end else begin
      step = -((-total + BILLION - 1) / BILLION);
    end
    rest = total - step * BILLION;
    whole = sec + 48'(step);
    return {whole[1:0], 30'(rest)};
  endfunction

  // an arrival whose corrected value lies offset ns from the present time of day
  function automatic bit [31:0] arrival_for(int pipe, longint offset);
    tod_t now;
    now = tod_hist[cyc];
    return arrival_at(now.sec, now.ns, offset - longint'($signed(regs.corr[pipe])));
  endfunction

  // random draws one per statement, so that every simulator draws them in the same order
  function automatic bit [82:0] random_opaque();
    bit [95:0] bits;
    bits[31:0] = rng.next();
    bits[63:32] = rng.next();
    bits[95:64] = rng.next();
    return bits[82:0];
  endfunction

  function automatic bit [47:0] random_second(int base, int span);
    return 48'(base + rng.below(span));
  endfunction

  function automatic bit [29:0] random_ns();
    return 30'(rng.below(1000000000));
  endfunction

  function automatic bit [127:0] desc_for(int pipe, int session, bit drop, longint offset);
    bit [31:0] arrival;
    arrival = arrival_for(pipe, offset);
    return make_desc(session, drop, arrival[31:30], arrival[29:0], random_opaque());
  endfunction

  function automatic void anchor_generators();
    gen_anchor_cycle = cyc;
    gen_anchor_sec = tod_hist[cyc].sec;
    gen_anchor_ns = tod_hist[cyc].ns;
  endfunction

  // monotone arrivals: four nanoseconds a cycle, one per pipe, so key order is acceptance order
  function automatic bit [31:0] monotone_arrival(int pipe);
    longint offset;
    offset = 4 * (cyc - gen_anchor_cycle) + pipe - longint'($signed(regs.corr[pipe])) - 2000;
    return arrival_at(gen_anchor_sec, gen_anchor_ns, offset);
  endfunction

  function automatic int pool_session();
    if (gen_pool.size() == 0) begin
      return rng.below(4096);
    end
    return gen_pool[rng.below(gen_pool.size())];
  endfunction

  function automatic bit bank_clash(int a, int b);
    return a != b && a[1:0] == b[1:0] && a[4:2] == b[4:2];
  endfunction

  function automatic void choose_peak_sessions();
    bit clash;
    for (int p = 0; p < 4; p++) begin
      do begin
        peak_session[p] = rng.below(4096);
        clash = 0;
        for (int q = 0; q < p; q++) begin
          clash = clash | bank_clash(peak_session[p], peak_session[q]);
        end
      end while (clash);
    end
  endfunction

  function automatic bit [127:0] generated(int pipe);
    bit [31:0] arrival;
    int session;
    bit drop;
    if (fixed_on) begin
      session = fixed_session[pipe];
      arrival = arrival_for(pipe, fixed_offset[pipe]);
      if (cut_in_sessions.size() > 0 && pipe == cut_in_pipe) begin
        session = cut_in_sessions[0];
        arrival = arrival_for(pipe, cut_in_offset);
      end
      return make_desc(session, 0, arrival[31:30], arrival[29:0], random_opaque());
    end
    drop = rng.below(gen_drop_in) == 0;
    case (gen_kind)
      GEN_PEAK: begin
        session = peak_session[pipe];
        arrival = monotone_arrival(pipe);
      end
      GEN_MIX: begin
        session = pool_session();
        if (rng.below(64) == 0) begin
          arrival = arrival_for(pipe, rng.chance(1, 2) ? 700000000 : -700000000);
        end else if (rng.below(8) == 0) begin
          arrival = arrival_for(0, -1000);
        end else begin
          arrival = arrival_for(pipe, longint'(rng.below(4000)) - 3000);
        end
      end
      GEN_SPREAD: begin
        session = pool_session();
        if (rng.below(spread_in) == 0) begin
          arrival = arrival_for(pipe, longint'(rng.below(900000000)) - 450000000);
        end else begin
          arrival = monotone_arrival(pipe);
        end
      end
      default: begin
        session = pool_session();
        arrival = monotone_arrival(pipe);
      end
    endcase
    return make_desc(session, drop, arrival[31:30], arrival[29:0], random_opaque());
  endfunction

  function automatic bit paused(int pipe);
    longint phase;
    if (!pauses_on || pause_first[pipe] < 0 || cyc < pause_origin) begin
      return 0;
    end
    phase = (cyc - pause_origin) % PAUSE_PERIOD;
    return phase >= pause_first[pipe] && phase < pause_first[pipe] + PAUSE_LENGTH;
  endfunction

  function automatic bit has_value(bit [31:0] list[$], bit [31:0] value);
    foreach (list[i]) begin
      if (list[i] == value) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic bit has_stamp(stamp_t list[$], stamp_t value);
    foreach (list[i]) begin
      if (list[i] == value) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic bit has_second(bit [47:0] list[$], bit [47:0] value);
    foreach (list[i]) begin
      if (list[i] == value) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // correction in force at a time, as the ring writes and resets allow

  function automatic void corrections_at(int pipe, longint time_ps, output bit [31:0] values[$]);
    values.delete();
    foreach (corr_events[pipe][i]) begin
      if (corr_events[pipe][i].possible_ps > time_ps) begin
        continue;
      end
      if (corr_events[pipe][i].certain_ps <= time_ps) begin
        values.delete();
      end
      if (!has_value(values, corr_events[pipe][i].value)) begin
        values.push_back(corr_events[pipe][i].value);
      end
    end
  endfunction

  function automatic longint drain_end_for(longint cycle);
    longint last;
    last = -1;
    foreach (loads[i]) begin
      if (cycle >= loads[i].cycle - 1) begin
        if (loads[i].end_cycle < 0) begin
          return cyc;
        end
        if (cycle <= loads[i].end_cycle + 2) begin
          last = loads[i].end_cycle;
        end
      end
    end
    return last;
  endfunction

  function automatic void candidates(accepted a, output stamp_t list[$]);
    bit [31:0] values[$];
    bit [31:0] later[$];
    longint low;
    longint high;
    stamp_t stamp;
    list.delete();
    low = a.cycle - 1;
    high = low;
    if (a.drain_affected) begin
      high = drain_end_for(a.cycle) + 4;
      if (high > cyc) begin
        high = cyc;
      end
      if (high < low) begin
        high = low;
      end
    end
    // a drain holds a copy either in I2, corrected already, or in I1, and then it takes the
    // correction in force when it reaches I2, one cycle before its window check against T of k
    for (longint k = low; k <= high; k++) begin
      corrections_at(a.pipe, cyc_time[a.cycle + 2 <= cyc ? a.cycle + 2 : cyc], values);
      if (k > low) begin
        corrections_at(a.pipe, cyc_time[k + 3 <= cyc ? k + 3 : cyc], later);
        foreach (later[v]) begin
          if (!has_value(values, later[v])) begin
            values.push_back(later[v]);
          end
        end
      end
      foreach (values[v]) begin
        stamp = arrive(a.data[29:0], a.data[31:30], values[v], tod_hist[k].sec, tod_hist[k].ns);
        if (!has_stamp(list, stamp)) begin
          list.push_back(stamp);
        end
      end
    end
  endfunction

  // E3 seconds: the time of day of the retire cycle, or the one from before a load in a drain
  function automatic void upper_seconds(longint valid_cycle, bit drain_affected,
                                        output bit [47:0] list[$]);
    bit [47:0] upper;
    int held;
    list.delete();

    // a copy that passed I2 before a load and shows its header inside the drain was stamped
    // with the time from before the load
    held = -1;
    foreach (loads[i]) begin
      if (held < 0 && !drain_affected && valid_cycle >= loads[i].cycle + STEP_LAG + 2 &&
          (loads[i].end_cycle < 0 || valid_cycle <= loads[i].end_cycle)) begin
        held = i;
      end
    end
    if (held >= 0) begin
      for (longint k = valid_cycle - 8; k <= loads[held].cycle; k++) begin
        if (k >= 0) begin
          upper = tod_hist[k].sec + 48'd1;
          if (!has_second(list, upper)) begin
            list.push_back(upper);
          end
        end
      end
      upper = loads[held].prior.sec + 48'd1;
      if (!has_second(list, upper)) begin
        list.push_back(upper);
      end
      return;
    end

    for (longint k = valid_cycle - 8; k <= valid_cycle - 4; k++) begin
      if (k >= 0) begin
        upper = tod_hist[k].sec + 48'd1;
        if (!has_second(list, upper)) begin
          list.push_back(upper);
        end
      end
    end
    foreach (loads[i]) begin
      if (valid_cycle >= loads[i].cycle &&
          (loads[i].end_cycle < 0 || valid_cycle <= loads[i].end_cycle + 8)) begin
        upper = loads[i].prior.sec + 48'd1;
        if (!has_second(list, upper)) begin
          list.push_back(upper);
        end
      end
    end
  endfunction

  function automatic void check_stamp(accepted a, stamp_t list[$]);
    header_t header;
    bit [47:0] uppers[$];
    bit ok;
    header = header_t'(a.header);
    upper_seconds(a.first_valid, a.drain_affected, uppers);
    ok = 0;
    foreach (list[i]) begin
      foreach (uppers[u]) begin
        if (header.range_error == list[i].range_error && header.ts_ns == {2'b00, list[i].ns} &&
            header.ts_sec == extend_seconds(list[i].sec[5:0], uppers[u])) begin
          ok = 1;
        end
      end
    end
    if (!ok) begin
      fail($sformatf("pipe %0d copy of cycle %0d session %0d: stamp %0d.%09d range_error %0d, expected %0d.%09d range_error %0d (%0d choices)",
                     a.pipe, a.cycle, a.session, header.ts_sec, header.ts_ns, header.range_error,
                     list[0].sec, list[0].ns, list[0].range_error, list.size()));
    end
  endfunction

  // epoch end: stamps, keys and the numbering order of every session

  function automatic void close_epoch(bit complete);
    stamp_t list[$];
    accepted a;
    foreach (epoch_desc[i]) begin
      a = all_desc[epoch_desc[i]];
      candidates(a, list);
      a.record.key = list[0].key;
      a.record.key_known = 1;
      foreach (list[c]) begin
        if (list[c].key != list[0].key) begin
          a.record.key_known = 0;
        end
      end
      a.record.drain_affected = a.drain_affected;
      if (a.has_header) begin
        check_stamp(a, list);
      end
    end
    foreach (loads[i]) begin
      order.loads.push_back(loads[i].cycle);
    end
    order.check_all(complete);
    if (complete) begin
      $display("epoch %0d: %0d descriptors, %0d sessions checked, %0d fixed copy pairs", epoch,
               epoch_desc.size(), order.checked_sessions, order.exact_pairs);
    end else begin
      $display("epoch %0d: %0d descriptors, %0d sessions checked, %0d fixed copy pairs, cut by a reset",
               epoch, epoch_desc.size(), order.checked_sessions, order.exact_pairs);
    end
    order.clear();
    order.checked_sessions = 0;
    order.exact_pairs = 0;
    epoch_desc.delete();
    for (int p = 0; p < 4; p++) begin
      expect_q[p].delete();
    end
    epoch++;
  endfunction

  // core clock: sample the ports in mid-cycle, drive the next inputs

  function automatic void take_header(int pipe, longint cycle);
    accepted a;
    header_t header;
    int latency;
    bit calm;
    if (expect_q[pipe].size() == 0) begin
      fail($sformatf("pipe %0d: header in cycle %0d with no copy outstanding", pipe, cycle));
      return;
    end
    a = all_desc[expect_q[pipe].pop_front()];
    header = header_t'(hdr_data[pipe]);
    if (hdr_desc[pipe] !== a.data) begin
      fail($sformatf("pipe %0d: header returns descriptor %h, accepted %h in cycle %0d", pipe,
                     hdr_desc[pipe], a.data, a.cycle));
    end
    if (header.session != 12'(a.session) || header.pipe != 2'(pipe) || header.reserved != 0 ||
        header.ts_ns[31:30] != 0 || longint'(header.ts_ns) >= BILLION) begin
      fail($sformatf("pipe %0d: header fields session %0d pipe %0d reserved %h ts_ns %0d for session %0d",
                     pipe, header.session, header.pipe, header.reserved, header.ts_ns, a.session));
    end
    a.has_header = 1;
    a.header = hdr_data[pipe];
    a.first_valid = first_valid[pipe];
    a.taken_cycle = cycle;
    a.record.has_header = 1;
    a.record.seq = header.seq;
    a.record.gap = header.gap;
    if (trace) begin
      $display("header pipe %0d accepted %0d valid %0d session %03h seq %0d gap %0d stamp %0d.%09d%s",
               pipe, a.cycle, first_valid[pipe], a.session, header.seq, header.gap,
               header.ts_sec, header.ts_ns, header.range_error ? " range_error" : "");
    end
    hdr_times[pipe].push_back(now_ps());
    hdr_epochs[pipe].push_back(epoch);
    headers_taken++;

    latency = int'(first_valid[pipe] - a.cycle);
    calm = a.clear_ahead && last_backpressure[pipe] < a.cycle && last_disturb < a.cycle - 64 &&
           !a.drain_affected;
    if (calm) begin
      latency_calm_count++;
      if (latency_hist.exists(latency)) begin
        latency_hist[latency]++;
      end else begin
        latency_hist[latency] = 1;
      end
      if (latency > latency_max) begin
        latency_max = latency;
      end
      if (latency > LATENCY_LIMIT) begin
        fail($sformatf("pipe %0d: copy of cycle %0d took %0d cycles to its header without backpressure or bank conflict",
                       pipe, a.cycle, latency));
      end
    end
  endfunction

  function automatic void record_transfer(int pipe, longint cycle, bit [127:0] data);
    accepted a;
    key_record record;
    a = new();
    a.id = all_desc.size();
    a.pipe = pipe;
    a.cycle = cycle;
    a.time_ps = now_ps();
    a.data = data;
    a.session = desc_session(data);
    a.drop = data[44];
    a.slice = a.session & 3;
    a.bank = (a.session >> 2) & 7;
    a.epoch = epoch;
    a.drain_affected = drain_end_for(cycle) >= 0;
    record = new();
    record.id = a.id;
    record.pipe = pipe;
    record.slice = a.slice;
    record.session = a.session;
    record.drop = a.drop;
    record.cycle = cycle;
    a.record = record;
    all_desc.push_back(a);
    epoch_desc.push_back(a.id);
    order.add(record);
    if (!a.drop) begin
      expect_q[pipe].push_back(a.id);
      if (expect_q[pipe].size() > 72) begin
        fail($sformatf("pipe %0d: %0d copies outstanding, more than the parking rows allow", pipe,
                       expect_q[pipe].size()));
      end
    end
    transfers++;
    last_transfer_cycle = cycle;
  endfunction

  task automatic core_cycle();
    bit [127:0] data;
    bit valid;
    bit taken;
    int keys_session[4][$];
    bit ready_now;
    cyc++;
    cyc_time.push_back(now_ps());

    // time of day the counter holds in this cycle
    if (!rst_n || core_state == 0) begin
      tod_hist.push_back('0);
    end else begin
      tod_hist.push_back(tod_next(tod_hist[cyc - 1], drive_load, drive_sec, drive_ns, drive_incr));
    end

    // resets of the clk domain
    if (!rst_n && core_state == 1) begin
      core_state = 0;
      core_fall_cycle = cyc;
      core_closed = 0;
    end
    if (core_state == 0 && !core_closed && cyc >= core_fall_cycle + 4) begin
      core_closed = 1;
      if (monitors_on) begin
        close_epoch(0);
      end
      for (int p = 0; p < 4; p++) begin
        prev_valid[p] = 0;
      end
    end
    if (core_state == 0 && core_closed && rst_n) begin
      core_state = 2;
      core_rise_cycle = cyc;
    end
    if (core_state != 1 || cyc < core_fall_cycle + 4) begin
      last_disturb = cyc;
    end

    // readiness after a reset
    ready_now = 1;
    for (int p = 0; p < 4; p++) begin
      ready_now = ready_now & (desc_ready[p] === 1'b1);
    end
    all_ready = ready_now;
    if (core_state == 0 && core_closed || core_state == 2) begin
      for (int p = 0; p < 4; p++) begin
        if (monitors_on && desc_ready[p] !== 1'b0 && (core_state == 0 ||
            cyc < core_rise_cycle + 128)) begin
          fail($sformatf("pipe %0d: desc_ready %b in cycle %0d, %0d cycles after the reset ended",
                         p, desc_ready[p], cyc, cyc - core_rise_cycle));
        end
        if (monitors_on && hdr_valid[p] !== 1'b0) begin
          fail($sformatf("pipe %0d: hdr_valid %b during a reset of clk", p, hdr_valid[p]));
        end
      end
      if (core_state == 2 && ready_now) begin
        core_state = 1;
        reset_ready_cycles = cyc - core_rise_cycle;
        core_resets[core_resets.size() - 1].ready_ps = now_ps();
        $display("ready %0d cycles after the reset of clk ended", reset_ready_cycles);
        if (monitors_on && reset_ready_cycles > 400) begin
          fail($sformatf("desc_ready rose %0d cycles after the reset", reset_ready_cycles));
        end
      end
      if (core_state == 2 && cyc > core_rise_cycle + 2000) begin
        fail("desc_ready never rose after the reset");
        core_state = 1;
      end
    end

    // drains
    foreach (loads[i]) begin
      if (loads[i].end_cycle < 0 && cyc == loads[i].cycle + 6 && monitors_on) begin
        for (int p = 0; p < 4; p++) begin
          if (desc_ready[p] !== 1'b0) begin
            fail($sformatf("pipe %0d: desc_ready high in cycle %0d, six cycles after a time-of-day load",
                           p, cyc));
          end
        end
      end
      if (loads[i].end_cycle < 0 && cyc >= loads[i].cycle + 5 && ready_now) begin
        loads[i].end_cycle = cyc;
      end
    end

    // headers
    for (int p = 0; p < 4; p++) begin
      case (ready_kind[p])
        READY_OFF:    hdr_ready[p] = 1'b0;
        READY_RANDOM: hdr_ready[p] = rng.below(100) < ready_percent[p];
        default:      hdr_ready[p] = 1'b1;
      endcase
      if (!hdr_ready[p]) begin
        last_backpressure[p] = cyc;
      end
      if (!monitors_on || core_state == 0) begin
        continue;
      end
      if ($isunknown(hdr_valid[p]) || $isunknown(desc_ready[p])) begin
        fail($sformatf("pipe %0d: unknown hdr_valid or desc_ready in cycle %0d", p, cyc));
        continue;
      end
      if (prev_valid[p] && !prev_taken[p]) begin
        if (!hdr_valid[p] || hdr_data[p] !== prev_data[p] || hdr_desc[p] !== prev_desc[p]) begin
          fail($sformatf("pipe %0d: header changed or withdrawn before it was taken (cycle %0d)", p,
                         cyc));
        end
      end
      if (hdr_valid[p] && !(prev_valid[p] && !prev_taken[p])) begin
        first_valid[p] = cyc;
      end
      taken = hdr_valid[p] && hdr_ready[p];
      if (taken) begin
        take_header(p, cyc);
      end
      prev_valid[p] = hdr_valid[p];
      prev_taken[p] = taken;
      prev_data[p] = hdr_data[p];
      prev_desc[p] = hdr_desc[p];
    end

    // a backlog left by a bank conflict or by backpressure delays copies long after it
    if (cyc >= last_transfer_cycle + 80) begin
      last_idle = cyc;
    end
    for (int p = 0; p < 4; p++) begin
      if (expect_q[p].size() == 0) begin
        last_empty[p] = cyc;
      end
    end

    // descriptors
    if (gen_kind == GEN_PEAK) begin
      choose_peak_sessions();
    end
    for (int p = 0; p < 4; p++) begin
      valid = 0;
      data = '0;
      if (gen_on[p] && gen_kind != GEN_OFF) begin
        valid = rng.below(100) < gen_rate[p];
        data = generated(p);
        if (paused(p)) begin
          valid = 0;
        end
      end else if (offers[p].size() > 0) begin
        if (offers[p][0].idle) begin
          void'(offers[p].pop_front());
        end else begin
          valid = 1;
          data = offers[p][0].data;
        end
      end
      desc_valid[p] = valid;
      desc_data[p] = data;
      if (cyc >= window_first && cyc <= window_last) begin
        window_offers[p] += valid;
        if (desc_ready[p] !== 1'b1) begin
          window_not_ready[p]++;
        end
      end
      if (desc_ready[p] === 1'b0) begin
        ready_fell[p] = 1;
      end else if (desc_ready[p] === 1'b1) begin
        ready_high[p]++;
      end
      if (valid && desc_ready[p] === 1'b1 && monitors_on) begin
        record_transfer(p, cyc, data);
        keys_session[data[33:32]].push_back(int'(data[43:32]));
        if (fixed_on && cut_in_sessions.size() > 0 && p == cut_in_pipe) begin
          void'(cut_in_sessions.pop_front());
          cut_in_cycle = cyc;
        end
        if (!(gen_on[p] && gen_kind != GEN_OFF)) begin
          void'(offers[p].pop_front());
        end
      end
    end
    for (int s = 0; s < 4; s++) begin
      foreach (keys_session[s][i]) begin
        foreach (keys_session[s][j]) begin
          if (bank_clash(keys_session[s][i], keys_session[s][j])) begin
            last_conflict = cyc;
          end
        end
      end
    end
    for (int i = all_desc.size() - 1; i >= 0 && all_desc[i].cycle == cyc; i--) begin
      all_desc[i].clear_ahead = last_conflict < last_idle &&
                                last_backpressure[all_desc[i].pipe] < last_empty[all_desc[i].pipe];
    end

    // time of day
    drive_load = 0;
    if (load_request) begin
      load_t load;
      load_request = 0;
      drive_load = 1;
      drive_sec = request_sec;
      drive_ns = request_ns;
      drive_incr = request_incr;
      load.cycle = cyc;
      load.end_cycle = -1;
      load.prior = tod_hist[cyc];
      loads.push_back(load);
      foreach (epoch_desc[i]) begin
        if (all_desc[epoch_desc[i]].cycle >= cyc - 1) begin
          all_desc[epoch_desc[i]].drain_affected = 1;
        end
      end
    end
    tod_load = drive_load;
    tod_sec = drive_sec;
    tod_ns = drive_ns;
    tod_incr = drive_incr;
  endtask

  always @(negedge clk) begin
    core_cycle();
  end

  // register ring

  // 0: normal, 1: lost, 2: either, for a node registering the word at a ring edge
  function automatic int ring_reset_at(longint at_edge);
    int state;
    state = 0;
    foreach (ring_resets[i]) begin
      if (at_edge >= ring_resets[i].fall_edge + 4 &&
          (ring_resets[i].rise_edge < 0 || at_edge <= ring_resets[i].rise_edge + 1)) begin
        return 1;
      end
      if (at_edge >= ring_resets[i].fall_edge + 2 && at_edge <= ring_resets[i].fall_edge + 3) begin
        state = 2;
      end
      if (ring_resets[i].rise_edge >= 0 && at_edge >= ring_resets[i].rise_edge + 2 &&
          at_edge <= ring_resets[i].rise_edge + 3) begin
        state = 2;
      end
    end
    return state;
  endfunction

  // accesses stay refused until the core shows itself active, 64 cycles after its
  // synchronized reset ends, the node sees that a ring cycle later, and the reload ends. four
  // ring cycles are taken for the reload's "about five"
  function automatic longint reload_end_ps();
    return longint'(66.0 * period_ns * 1000.0) + 5 * 2 * RING_HALF_PS;
  endfunction

  // 0: accepted, 1: refused, 2: either, for a core register at a time
  function automatic int core_access_at(longint time_ps);
    int state;
    state = 0;
    foreach (core_resets[i]) begin
      if (time_ps >= core_resets[i].fall_ps + 40000 &&
          (core_resets[i].rise_ps < 0 || time_ps <= core_resets[i].rise_ps + reload_end_ps())) begin
        return 1;
      end
      if (time_ps >= core_resets[i].fall_ps && time_ps < core_resets[i].fall_ps + 40000) begin
        state = 2;
      end
      if (core_resets[i].rise_ps >= 0 && time_ps > core_resets[i].rise_ps + reload_end_ps() &&
          (core_resets[i].ready_ps < 0 || time_ps <= core_resets[i].ready_ps + 100000)) begin
        state = 2;
      end
    end
    foreach (ring_resets[i]) begin
      if (time_ps >= ring_resets[i].fall_ps &&
          (ring_resets[i].rise_ps < 0 || time_ps <= ring_resets[i].rise_ps + 150000)) begin
        state = 2;
      end
    end
    return state;
  endfunction

  function automatic int config_write_at(int node, longint time_ps);
    longint since;
    since = time_ps - last_config_write[node];
    if (since < 32000) begin
      return 1;
    end
    if (since < 100000) begin
      return 2;
    end
    return 0;
  endfunction

  // status counters: the ring copy is the core count at some moment of the last 150 ns
  function automatic void status_bounds(reg_kind_t kind, int index, longint time_ps,
                                        output longint low, output longint high);
    longint since;
    longint count_old;
    longint count_now;
    int current;
    stamp_t list[$];
    bit certain;
    bit possible;
    accepted a;
    since = time_ps - 150000;
    current = epoch;
    count_old = 0;
    count_now = 0;
    if (kind == REG_HEADERS) begin
      foreach (hdr_times[index][i]) begin
        if (hdr_epochs[index][i] != current) begin
          continue;
        end
        if (hdr_times[index][i] <= since) begin
          count_old++;
        end
        if (hdr_times[index][i] <= time_ps) begin
          count_now++;
        end
      end
    end else if (kind == REG_RANGE) begin
      foreach (epoch_desc[i]) begin
        a = all_desc[epoch_desc[i]];
        if (a.pipe != index) begin
          continue;
        end
        candidates(a, list);
        certain = 1;
        possible = 0;
        foreach (list[c]) begin
          certain = certain & list[c].range_error;
          possible = possible | list[c].range_error;
        end
        if (certain && a.time_ps + 5000 <= since) begin
          count_old++;
        end
        if (possible && a.time_ps <= time_ps) begin
          count_now++;
        end
      end
    end else begin
      events_bounds(index, time_ps, count_old, count_now);
    end
    low = count_old;
    high = count_now;
    // a reset of clk in the window lets the copy read zero or the count from before the reset
    foreach (core_resets[i]) begin
      if (core_resets[i].fall_ps >= since - 100000) begin
        low = 0;
        high = high + earlier_count(kind, index);
      end
    end
    foreach (ring_resets[i]) begin
      if (ring_resets[i].rise_ps < 0 || ring_resets[i].rise_ps >= since - 100000) begin
        low = 0;
      end
    end
  endfunction

  function automatic longint earlier_count(reg_kind_t kind, int index);
    longint count;
    count = 0;
    if (kind == REG_HEADERS) begin
      foreach (hdr_epochs[index][i]) begin
        if (hdr_epochs[index][i] == epoch - 1) begin
          count++;
        end
      end
    end else begin
      foreach (all_desc[i]) begin
        if (all_desc[i].epoch == epoch - 1 &&
            (kind == REG_RANGE && all_desc[i].pipe == index ||
             kind == REG_EVENTS && all_desc[i].slice == index)) begin
          count++;
        end
      end
    end
    return count;
  endfunction

  function automatic bit counted_event(accepted a, int selection);
    case (selection)
      0: return 1;
      1: return !a.drop;
      2: return a.drop;
      default: return 0;
    endcase
  endfunction

  // 0: a key alone in its slice for ten cycles either side, 1: the first of two such keys of
  // one cycle on one bank and two sessions, 2: another key of a lone cycle, 3: crowded
  function automatic int crowding(int index);
    accepted a;
    accepted c;
    accepted other;
    int same;
    a = all_desc[epoch_desc[index]];
    other = a;
    same = 0;
    foreach (epoch_desc[i]) begin
      c = all_desc[epoch_desc[i]];
      if (c.slice != a.slice || c.id == a.id) begin
        continue;
      end
      if (c.cycle == a.cycle) begin
        same++;
        other = c;
      end else if (c.cycle >= a.cycle - 10 && c.cycle <= a.cycle + 10) begin
        return 3;
      end
    end
    if (same == 0) begin
      return 0;
    end
    if (same > 1) begin
      return 3;
    end
    if (other.id > a.id && bank_clash(a.session, other.session)) begin
      return 1;
    end
    return 2;
  endfunction

  function automatic void events_bounds(int slice, longint time_ps, output longint low,
                                        output longint high);
    int selection;
    int kind;
    accepted a;
    selection = int'(regs.ctrl[slice][2:1]);
    low = 0;
    high = 0;
    foreach (epoch_desc[i]) begin
      a = all_desc[epoch_desc[i]];
      if (a.slice != slice) begin
        continue;
      end
      if (selection == 3) begin
        // exact for lone pairs, else at most one group a key
        kind = 2;
        if (a.time_ps > events_high_start[slice] && a.time_ps <= time_ps) begin
          kind = crowding(i);
        end
        if (kind == 1 || kind == 3) begin
          high++;
        end
        if (kind == 1 && a.time_ps > events_low_start[slice] && a.time_ps <= time_ps - 400000) begin
          low++;
        end
        continue;
      end
      if (!counted_event(a, selection)) begin
        continue;
      end
      if (a.time_ps > events_low_start[slice] && a.time_ps <= time_ps - 400000) begin
        low++;
      end
      if (a.time_ps > events_high_start[slice] && a.time_ps <= time_ps) begin
        high++;
      end
    end
  endfunction

  // what a word sent in a ring cycle may look like at ring_out, and whether it writes
  function automatic void ring_expect(bit [47:0] word, longint at_edge, output ring_expect_t list[$],
                                      output reg_kind_t kind, output int index,
                                      output longint node_ps);
    int lost;
    int state;
    int op;
    int node;
    int addr;
    int access;
    ring_expect_t normal;
    ring_expect_t answer;
    longint low;
    longint high;
    list.delete();
    kind = REG_NONE;
    index = 0;
    node_ps = 0;
    lost = 0;
    for (int n = 0; n < NODES; n++) begin
      state = ring_reset_at(at_edge + 1 + n);
      if (state == 1) begin
        lost = 1;
      end else if (state == 2 && lost == 0) begin
        lost = 2;
      end
    end
    normal.word = word;
    normal.ranged = 0;
    normal.effect = 0;
    if (lost == 1) begin
      normal.word = '0;
      list.push_back(normal);
      return;
    end
    if (lost == 2) begin
      answer.word = '0;
      answer.ranged = 0;
      answer.effect = 0;
      list.push_back(answer);
    end
    op = int'(word[47:46]);
    node = int'(word[45:42]);
    addr = int'(word[41:32]);
    if (!(op == 1 || op == 2) || node >= NODES) begin
      list.push_back(normal);
      return;
    end
    node_ps = ring_posedge_ps(at_edge + 1 + node);
    kind = reg_decode(node, addr, index);
    if (kind == REG_NONE || op == 1 && !reg_writable(kind)) begin
      list.push_back(normal);
      return;
    end
    access = 0;
    if (reg_core(kind)) begin
      access = core_access_at(node_ps);
      if (op == 1 && access != 1) begin
        state = config_write_at(node, node_ps);
        if (state == 1) begin
          access = 1;
        end else if (state == 2) begin
          access = 2;
        end
      end
    end
    answer.word = {2'd3, word[45:32], word[31:0]};
    answer.ranged = 0;
    answer.effect = op == 1;
    if (op == 2) begin
      if (kind == REG_RANGE || kind == REG_HEADERS || kind == REG_EVENTS) begin
        status_bounds(kind, index, node_ps, low, high);
        answer.ranged = 1;
        answer.low = low;
        answer.high = high;
      end else begin
        answer.word[31:0] = regs.value(kind, index);
      end
    end
    if (access != 1) begin
      list.push_back(answer);
    end
    if (access != 0) begin
      list.push_back(normal);
    end
  endfunction

  function automatic bit ring_match(bit [47:0] seen, ring_expect_t choice);
    if (!choice.ranged) begin
      return seen == choice.word;
    end
    return seen[47:32] == choice.word[47:32] && longint'(seen[31:0]) >= choice.low &&
           longint'(seen[31:0]) <= choice.high;
  endfunction

  function automatic void ring_write_done(reg_kind_t kind, int index, int node, longint time_ps,
                                          bit [31:0] data);
    int selection;
    if (kind == REG_CORR) begin
      corr_event_t change;
      change.value = data;
      change.possible_ps = time_ps;
      change.certain_ps = time_ps + WRITE_TAKEN_PS;
      corr_events[index].push_back(change);
    end
    // a write that keeps the selection leaves the count as it was
    if (kind == REG_CTRL) begin
      selection = int'(regs.ctrl[index][2:1]);
      if (selection != int'(data[2:1])) begin
        events_low_start[index] = time_ps + 100000;
        events_high_start[index] = time_ps - 50000;
      end
    end
    if (reg_core(kind)) begin
      last_config_write[node] = time_ps;
    end
    regs.write(kind, index, data);
  endfunction

  task automatic ring_cycle();
    bit [47:0] seen;
    ring_sent_t sent;
    ring_expect_t list[$];
    reg_kind_t kind;
    int index;
    longint node_ps;
    bit ok;
    bit effect;
    rcyc++;
    seen = ring_out;

    // ring resets
    if (!ring_rst_n && (ring_resets.size() == 0 || ring_resets[ring_resets.size() - 1].rise_edge >= 0)) begin
      ring_reset_t reset;
      reset.fall_edge = rcyc;
      reset.rise_edge = -1;
      reset.fall_ps = now_ps() - RING_HALF_PS;
      reset.rise_ps = -1;
      ring_resets.push_back(reset);
      for (int p = 0; p < 4; p++) begin
        corr_event_t change;
        change.value = 0;
        change.possible_ps = reset.fall_ps;
        change.certain_ps = 64'h7FFF_FFFF_FFFF_FFFF;
        corr_events[p].push_back(change);
      end
    end
    if (ring_rst_n && ring_resets.size() > 0 && ring_resets[ring_resets.size() - 1].rise_edge < 0) begin
      ring_reset_t reset;
      reset = ring_resets[ring_resets.size() - 1];
      reset.rise_edge = rcyc;
      reset.rise_ps = now_ps() - RING_HALF_PS;
      ring_resets[ring_resets.size() - 1] = reset;
      for (int p = 0; p < 4; p++) begin
        corr_events[p][corr_events[p].size() - 1].certain_ps = reset.rise_ps + DEFAULTS_TAKEN_PS;
      end
      for (int s = 0; s < 4; s++) begin
        events_low_start[s] = reset.rise_ps + 150000;
        if (regs.ctrl[s][2:1] != 0) begin
          events_high_start[s] = reset.fall_ps - 50000;
        end
      end
      for (int n = 0; n < NODES; n++) begin
        last_config_write[n] = reset.rise_ps;
      end
      regs.clear();
    end

    // the word sent six cycles ago
    if (ring_sent.size() > 0 && ring_sent[0].at_edge == rcyc - 6) begin
      sent = ring_sent.pop_front();
      ring_expect(sent.word, sent.at_edge, list, kind, index, node_ps);
      ok = 0;
      effect = 0;
      foreach (list[i]) begin
        if (ring_match(seen, list[i])) begin
          ok = 1;
          effect = list[i].effect;
        end
      end
      if (trace && sent.word != 0) begin
        if (list[0].ranged) begin
          $display("ring %h returned %h, count %0d to %0d", sent.word, seen, list[0].low,
                   list[0].high);
        end else begin
          $display("ring %h returned %h", sent.word, seen);
        end
      end
      if (sent.at_edge > 8 && !ok) begin
        if (list[0].ranged) begin
          fail($sformatf("ring word %h came back as %h at %0d ns, expected a count from %0d to %0d",
                         sent.word, seen, node_ps / 1000, list[0].low, list[0].high));
        end else begin
          fail($sformatf("ring word %h came back as %h at %0d ns, expected %h%s", sent.word, seen,
                         node_ps / 1000, list[0].word, list.size() > 1 ? " or another choice" : ""));
        end
      end
      if (ok && seen[47:46] == 2'd3 && sent.word[47:46] != 2'd3) begin
        ring_accesses++;
      end else if (sent.word[47:46] == 2'd1 || sent.word[47:46] == 2'd2) begin
        ring_refused++;
      end
      if (ok && effect) begin
        ring_write_done(kind, index, int'(sent.word[45:42]), node_ps, sent.word[31:0]);
      end
      if (sent.serial != 0) begin
        ring_checked = sent.serial;
      end
    end

    // the next word
    sent.at_edge = rcyc;
    sent.word = '0;
    sent.serial = 0;
    if (ring_tx.size() > 0) begin
      ring_serial++;
      sent.word = ring_tx.pop_front();
      sent.serial = ring_serial;
    end
    ring_in = sent.word;
    ring_sent.push_back(sent);
  endtask

  always @(negedge ring_clk) begin
    ring_cycle();
  end

  // test steps

  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic ring_send(int op, int node, int addr, bit [31:0] data);
    ring_tx.push_back(ring_word(op, node, addr, data));
  endtask

  // send a word and wait until its return has been checked
  task automatic ring_access(int op, int node, int addr, bit [31:0] data);
    int serial;
    ring_send(op, node, addr, data);
    serial = ring_serial + ring_tx.size();
    while (ring_checked < serial) begin
      @(posedge ring_clk);
    end
  endtask

  task automatic ring_write(int node, int addr, bit [31:0] data);
    ring_access(1, node, addr, data);
    repeat (14) @(posedge ring_clk);
  endtask

  task automatic ring_read(int node, int addr);
    ring_access(2, node, addr, 0);
  endtask

  task automatic push(int pipe, bit [127:0] data);
    offer_t offer;
    offer.data = data;
    offer.idle = 0;
    offers[pipe].push_back(offer);
  endtask

  task automatic push_idle(int pipe, int count);
    offer_t offer;
    offer.data = '0;
    offer.idle = 1;
    repeat (count) offers[pipe].push_back(offer);
  endtask

  task automatic generators(gen_kind_t kind, int rate);
    anchor_generators();
    gen_kind = kind;
    for (int p = 0; p < 4; p++) begin
      gen_on[p] = 1;
      gen_rate[p] = rate;
    end
  endtask

  task automatic generators_off();
    gen_kind = GEN_OFF;
    for (int p = 0; p < 4; p++) begin
      gen_on[p] = 0;
    end
  endtask

  task automatic ready_all(ready_kind_t kind, int percent);
    for (int p = 0; p < 4; p++) begin
      ready_kind[p] = kind;
      ready_percent[p] = percent;
    end
  endtask

  task automatic wait_ready(int limit);
    int count;
    count = 0;
    while (!(all_ready && core_state == 1) && count < limit) begin
      @(posedge clk);
      count++;
    end
    if (count >= limit) begin
      fail($sformatf("desc_ready not high after %0d cycles", limit));
    end
  endtask

  task automatic load_tod(bit [47:0] sec, bit [29:0] ns, bit [31:0] incr);
    int count;
    @(posedge clk);
    request_sec = sec;
    request_ns = ns;
    request_incr = incr;
    load_request = 1;
    while (load_request) begin
      @(posedge clk);
    end
    count = 0;
    while (loads[loads.size() - 1].end_cycle < 0 && count < 2000) begin
      @(posedge clk);
      count++;
    end
    if (loads[loads.size() - 1].end_cycle < 0) begin
      fail("the drain after a time-of-day load never ended");
    end
    anchor_generators();
  endtask

  // load without waiting for the drain
  task automatic load_tod_now(bit [47:0] sec, bit [29:0] ns, bit [31:0] incr);
    @(posedge clk);
    request_sec = sec;
    request_ns = ns;
    request_incr = incr;
    load_request = 1;
    while (load_request) begin
      @(posedge clk);
    end
  endtask

  // load driven in a given cycle, which must lie ahead
  task automatic load_tod_at(longint at_cycle, bit [47:0] sec, bit [29:0] ns, bit [31:0] incr);
    while (cyc < at_cycle - 1) begin
      @(posedge clk);
    end
    if (cyc != at_cycle - 1) begin
      fail($sformatf("load for cycle %0d asked for in cycle %0d", at_cycle, cyc));
    end
    request_sec = sec;
    request_ns = ns;
    request_incr = incr;
    load_request = 1;
    while (load_request) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_drains();
    int count;
    count = 0;
    while (loads[loads.size() - 1].end_cycle < 0 && count < 2000) begin
      @(posedge clk);
      count++;
    end
    if (loads[loads.size() - 1].end_cycle < 0) begin
      fail("the drain after a time-of-day load never ended");
    end
  endtask

  // stop offering, let every header out and the ring settle
  task automatic quiesce(int rest = 80);
    int count;
    bit busy;
    generators_off();
    ready_all(READY_ON, 100);
    count = 0;
    busy = 1;
    while (busy && count < 5000) begin
      @(posedge clk);
      count++;
      busy = cyc < last_transfer_cycle + rest;
      for (int p = 0; p < 4; p++) begin
        busy = busy | offers[p].size() > 0 | expect_q[p].size() > 0;
      end
    end
    if (busy) begin
      for (int p = 0; p < 4; p++) begin
        if (expect_q[p].size() > 0) begin
          fail($sformatf("pipe %0d: %0d copies never returned a header", p, expect_q[p].size()));
        end
      end
    end
  endtask

  task automatic core_reset(int hold);
    core_reset_t reset;
    @(posedge clk);
    #0.1;
    rst_n = 1'b0;
    reset.fall_ps = now_ps();
    reset.rise_ps = -1;
    reset.ready_ps = -1;
    reset.fall_cycle = cyc;
    core_resets.push_back(reset);
    cycles(hold);
    #0.1;
    rst_n = 1'b1;
    core_resets[core_resets.size() - 1].rise_ps = now_ps();
    for (int s = 0; s < 4; s++) begin
      events_low_start[s] = reset.fall_ps;
      events_high_start[s] = reset.fall_ps;
    end
  endtask

  task automatic ring_reset(int hold);
    @(posedge ring_clk);
    #1;
    ring_rst_n = 1'b0;
    repeat (hold) @(posedge ring_clk);
    #1;
    ring_rst_n = 1'b1;
  endtask

  // power-on: both resets, bank initialization, then the time of day
  task automatic start(bit [47:0] sec, bit [29:0] ns, bit [31:0] incr);
    core_reset_t reset;
    reset.fall_ps = 0;
    reset.rise_ps = -1;
    reset.ready_ps = -1;
    reset.fall_cycle = 0;
    core_resets.push_back(reset);
    core_state = 0;
    core_closed = 1;
    repeat (12) @(posedge ring_clk);
    #1;
    ring_rst_n = 1'b1;
    repeat (3) @(posedge ring_clk);
    @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    core_resets[core_resets.size() - 1].rise_ps = now_ps();
    monitors_on = 1;
    wait_ready(1000);
    load_tod(sec, ns, incr);
    wait_ready(1000);
    cycles(8);
  endtask

  task automatic finish();
    $display("FIGURE cycles %0d", cyc);
    $display("ring: %0d accesses answered, %0d passed unanswered", ring_accesses, ring_refused);
    $display("headers taken %0d, descriptors accepted %0d", headers_taken, transfers);
    if (latency_calm_count > 0) begin
      $display("latency without backpressure or bank conflict: %0d copies, longest %0d cycles",
               latency_calm_count, latency_max);
      foreach (latency_hist[l]) begin
        $display("  %0d cycles: %0d", l, latency_hist[l]);
      end
    end
    if (errors > 0) begin
      $display("BENCH FAIL %0d errors in test %s", errors, test_name);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  task automatic end_run();
    quiesce();
    repeat (30) @(posedge ring_clk);
    close_epoch(1);
    finish();
  endtask

  function automatic real rate(longint count, longint span);
    return real'(count) / real'(span);
  endfunction

  // runs

  task automatic test_workload();
    bit [47:0] sec;
    longint first;
    longint count;
    longint start_ns;
    sec = random_second(1000, 1000);
    start(sec, random_ns(), 32'h0000_BDA1);
    ready_all(READY_ON, 100);
    gen_drop_in = 16;
    generators(GEN_WORKLOAD, 100);
    cycles(300);
    first = cyc;
    count = transfers;
    start_ns = now_ps() / 1000;
    cycles(2500);
    $display("FIGURE copies_per_cycle %0.4f", rate(transfers - count, cyc - first));
    $display("FIGURE workload_start_ns %0d", start_ns);
    $display("FIGURE workload_end_ns %0d", now_ps() / 1000);
    quiesce();
    for (int p = 0; p < 4; p++) begin
      ring_read(1, 'h020 + p);
    end
    end_run();
  endtask

  task automatic test_peak();
    bit [47:0] sec;
    longint first;
    longint count;
    sec = random_second(77, 100);
    start(sec, random_ns(), 32'h0000_BDA1);
    ready_all(READY_ON, 100);
    gen_drop_in = 16;
    generators(GEN_PEAK, 100);
    cycles(300);
    first = cyc;
    count = transfers;
    cycles(2000);
    $display("FIGURE peak_copies_per_cycle %0.4f", rate(transfers - count, cyc - first));
    quiesce();
    $display("FIGURE peak_latency_cycles %0d", latency_max);
    if (latency_calm_count < 1000) begin
      fail($sformatf("only %0d copies were free of backpressure and bank conflicts",
                     latency_calm_count));
    end
    pauses_after_conflicts();
    conflict_recovery();
    end_run();
  endtask

  // every pipe sends one session of slice 0 on a bank of its own, and pipe 0 stamps its copies
  // 100 ns older, as a pipe with a longer path does. one older copy on pipe 2 for pipe 0's bank
  // then holds pipe 0's head back for a group, and from 50 cycles later the block must again
  // take four copies a cycle within the latency limit
  task automatic conflict_recovery();
    int row[4];
    int waited;
    longint first;
    longint count;
    int latency;
    int worst;
    accepted slowest;
    row = '{10, 20, 30, 40};
    ready_all(READY_ON, 100);
    for (int p = 0; p < 4; p++) begin
      fixed_session[p] = 4 * p + 32 * row[p];
      fixed_offset[p] = p == 0 ? -100 : 0;
    end
    cut_in_pipe = 2;
    cut_in_offset = -200;
    fixed_on = 1;
    generators(GEN_WORKLOAD, 100);
    cycles(250);

    cut_in_sessions.push_back(32 * (row[0] + 1));
    waited = 0;
    while (cut_in_sessions.size() > 0 && waited < 1000) begin
      @(posedge clk);
      waited++;
    end
    if (cut_in_sessions.size() > 0) begin
      fail("the copy on pipe 0's bank was never accepted");
      cut_in_sessions.delete();
      cut_in_cycle = cyc;
    end
    while (cyc < cut_in_cycle + 49) begin
      @(posedge clk);
    end

    first = cyc;
    count = transfers;
    cycles(4000);
    count = transfers - count;
    quiesce();
    fixed_on = 0;

    // every copy of the window, from its transfer to its header's first cycle
    worst = 0;
    slowest = null;
    foreach (all_desc[i]) begin
      if (all_desc[i].cycle <= first || all_desc[i].cycle > first + 4000) begin
        continue;
      end
      if (!all_desc[i].has_header) begin
        fail($sformatf("pipe %0d: copy of cycle %0d after the bank conflict returned no header",
                       all_desc[i].pipe, all_desc[i].cycle));
        continue;
      end
      latency = int'(all_desc[i].first_valid - all_desc[i].cycle);
      if (latency > worst) begin
        worst = latency;
        slowest = all_desc[i];
      end
    end
    $display("bank conflict on pipe 2 in cycle %0d, window of cycles %0d to %0d", cut_in_cycle,
             first + 1, first + 4000);
    $display("FIGURE conflict_copies_per_cycle %0.4f", rate(count, 4000));
    $display("FIGURE conflict_latency_cycles %0d", worst);
    if (count * 100 < 399 * 4000) begin
      fail($sformatf("%0.4f copies per cycle after one bank conflict, expected at least 3.99",
                     rate(count, 4000)));
    end
    if (worst > LATENCY_LIMIT) begin
      fail($sformatf("pipe %0d: copy of cycle %0d took %0d cycles to its header after one bank conflict",
                     slowest.pipe, slowest.cycle, worst));
    end
  endtask

  task automatic test_conflict_recovery();
    start(48'd700, 30'd400000000, 32'h0000_BDA1);
    conflict_recovery();
    end_run();
  endtask

  // the sessions and delays of conflict_recovery on rows of their own, with three older copies
  // on pipe 0's bank from pipe 2 in consecutive cycles. pipe 0 then offers in every cycle, so the
  // backlog that the conflicts leave in its FIFO never drains. pipes 1 to 3 each leave out three
  // cycles of every twenty, five cycles apart, for 3.55 copies a cycle. from 100 cycles after the
  // conflicts every header must come within the latency limit and every offer must be taken
  task automatic pauses_after_conflicts();
    localparam int WINDOW = 4000;
    int row[4];
    longint conflict;
    longint first;
    longint last;
    longint count;
    int offered;
    int latency;
    int worst;
    int longest[4];
    int late[4];
    int copies[4];

    row = '{50, 60, 70, 80};
    ready_all(READY_ON, 100);
    for (int p = 0; p < 4; p++) begin
      fixed_session[p] = 4 * p + 32 * row[p];
      fixed_offset[p] = p == 0 ? -100 : 0;
    end
    cut_in_pipe = 2;
    cut_in_offset = -200;
    pause_first = '{-1, 15, 10, 5};
    fixed_on = 1;
    generators(GEN_WORKLOAD, 100);
    cycles(250);

    // conflicts in the next three cycles, then the pauses
    conflict = cyc + 1;
    for (int i = 1; i <= 3; i++) begin
      cut_in_sessions.push_back(32 * (row[0] + i));
    end
    pause_origin = conflict + 3;
    pauses_on = 1;
    first = conflict + 2 + 100;
    last = first + WINDOW - 1;
    for (int p = 0; p < 4; p++) begin
      window_offers[p] = 0;
      window_not_ready[p] = 0;
    end
    window_first = first;
    window_last = last;
    while (cyc < last) begin
      @(posedge clk);
    end
    window_first = -1;
    window_last = -2;
    pauses_on = 0;
    if (cut_in_sessions.size() > 0 || cut_in_cycle != conflict + 2) begin
      fail($sformatf("the copies on pipe 0's bank were accepted up to cycle %0d, meant for cycles %0d to %0d",
                     cut_in_cycle, conflict, conflict + 2));
      cut_in_sessions.delete();
    end
    quiesce();
    fixed_on = 0;

    // every copy of the window, from its transfer to its header's first cycle
    count = 0;
    worst = 0;
    for (int p = 0; p < 4; p++) begin
      longest[p] = 0;
      late[p] = 0;
      copies[p] = 0;
    end
    foreach (all_desc[i]) begin
      if (all_desc[i].cycle < first || all_desc[i].cycle > last) begin
        continue;
      end
      count++;
      copies[all_desc[i].pipe]++;
      if (!all_desc[i].has_header) begin
        fail($sformatf("pipe %0d: copy of cycle %0d after the bank conflicts returned no header",
                       all_desc[i].pipe, all_desc[i].cycle));
        continue;
      end
      latency = int'(all_desc[i].first_valid - all_desc[i].cycle);
      if (latency > longest[all_desc[i].pipe]) begin
        longest[all_desc[i].pipe] = latency;
      end
      if (latency > worst) begin
        worst = latency;
      end
      if (latency > LATENCY_LIMIT) begin
        late[all_desc[i].pipe]++;
      end
    end
    $display("bank conflicts on pipe 2 in cycles %0d to %0d, window of cycles %0d to %0d", conflict,
             conflict + 2, first, last);
    offered = 0;
    for (int p = 0; p < 4; p++) begin
      offered += window_offers[p];
      $display("pipe %0d: %0d offers, %0d copies, longest %0d cycles to the header, %0d later than %0d, desc_ready low in %0d cycles",
               p, window_offers[p], copies[p], longest[p], late[p], LATENCY_LIMIT,
               window_not_ready[p]);
    end
    $display("pauses after conflicts: %0.4f copies per cycle, longest %0d cycles to the header",
             rate(count, WINDOW), worst);

    if (offered != WINDOW / PAUSE_PERIOD * (4 * PAUSE_PERIOD - 3 * PAUSE_LENGTH)) begin
      fail($sformatf("%0d offers in the window of pauses, expected 3.55 a cycle", offered));
    end
    for (int p = 0; p < 4; p++) begin
      if (late[p] > 0) begin
        fail($sformatf("pipe %0d: %0d headers more than %0d cycles after their transfer, the longest after %0d, with pauses after three bank conflicts",
                       p, late[p], LATENCY_LIMIT, longest[p]));
      end
      if (window_not_ready[p] > 0 || copies[p] != window_offers[p]) begin
        fail($sformatf("pipe %0d: desc_ready low in %0d cycles and %0d of %0d offers taken, with pauses after three bank conflicts",
                       p, window_not_ready[p], copies[p], window_offers[p]));
      end
    end
  endtask

  task automatic test_idle();
    longint first;
    start(48'd5000, 30'd0, 32'h0000_BDA1);
    ready_all(READY_ON, 100);
    cycles(100);
    first = now_ps() / 1000;
    $display("FIGURE idle_start_ns %0d", first);
    for (int i = 0; i < 2000; i++) begin
      @(posedge clk);
      for (int p = 0; p < 4; p++) begin
        if (hdr_valid[p] !== 1'b0 || desc_ready[p] !== 1'b1) begin
          fail($sformatf("pipe %0d not idle: hdr_valid %b desc_ready %b", p, hdr_valid[p],
                         desc_ready[p]));
        end
      end
    end
    $display("FIGURE idle_end_ns %0d", now_ps() / 1000);
    $display("FIGURE idle_cycles 2000");
    end_run();
  endtask

  task automatic test_core_reset();
    start(48'd300, 30'd999000000, 32'h0000_BDA1);
    ring_write(1, 1, 32'd1500);
    ring_write(1, 2, -32'sd2500);
    ring_write(2, 0, 32'h0000_0002);
    for (int i = 0; i < 64; i++) begin
      gen_pool.push_back(rng.below(4096));
    end
    gen_drop_in = 8;
    ready_all(READY_ON, 100);
    ready_kind[1] = READY_RANDOM;
    ready_percent[1] = 70;
    generators(GEN_WORKLOAD, 100);
    cycles(400);

    // long reset with ring accesses inside it, and the time of day loaded again after it
    fork
      begin
        core_reset(140);
        ring_send(2, 1, 3, 0);
        ring_send(2, 0, 1, 0);
        cycles(8);
        load_tod(48'd310, 30'd5000, 32'h0000_BDA1);
      end
      begin
        repeat (6) @(posedge ring_clk);
        ring_read(1, 1);
        ring_access(1, 1, 0, 32'd99);
        ring_access(1, 0, 1, 32'hC0DE_0001);
        ring_read(0, 1);
        ring_read(2, 0);
        ring_read(1, 1);
        ring_read(1, 'h021);
        ring_read(0, 0);
      end
    join
    wait_ready(1000);
    cycles(400);
    ring_read(1, 1);
    ring_read(1, 2);
    ring_read(1, 'h020);

    // short reset with a held header
    ready_kind[2] = READY_OFF;
    cycles(100);
    core_reset(6);

    // a word every ring cycle across the reload, each refused until the reload has ended
    for (int i = 0; i < 18; i++) begin
      ring_send(2, 1 + i % 5, i % 5 == 0 ? 0 : i % 2, 0);
    end
    ring_read(1, 'h022);
    ready_kind[2] = READY_ON;
    load_tod(48'd320, 30'd0, 32'h0000_BDA1);
    wait_ready(1000);
    cycles(300);
    quiesce();
    ring_read(2, 1);
    for (int p = 0; p < 4; p++) begin
      ring_read(1, 'h020 + p);
    end
    end_run();
  endtask

  task automatic test_ring_reset();
    start(48'd4100, 30'd500000000, 32'h0000_BDA1);
    ring_write(1, 0, 32'd40000);
    ring_write(1, 3, -32'sd30000);
    ring_write(3, 0, 32'hA5A5_0004);
    ring_write(0, 1, 32'h1234_5678);
    for (int i = 0; i < 256; i++) begin
      gen_pool.push_back(rng.below(4096));
    end
    gen_drop_in = 8;
    ready_all(READY_ON, 100);
    ready_kind[2] = READY_RANDOM;
    ready_percent[2] = 60;
    generators(GEN_WORKLOAD, 100);
    cycles(300);
    ring_read(1, 0);

    // words sent during the reset are lost, and those after it are answered
    fork
      ring_reset(6);
      begin
        for (int i = 0; i < 6; i++) begin
          ring_send(2, 0, 0, 0);
        end
        ring_send(1, 0, 1, 32'h5555_AAAA);
      end
    join
    ring_send(2, 0, 0, 0);
    ring_send(2, 0, 1, 0);
    ring_send(2, 1, 0, 0);
    ring_send(2, 3, 0, 0);
    ring_send(2, 1, 'h011, 0);
    ring_send(2, 0, 1, 0);
    ring_access(2, 0, 0, 0);
    cycles(200);
    ring_read(1, 0);
    ring_read(1, 3);
    ring_read(0, 1);
    ring_write(1, 0, 32'd777);
    cycles(300);
    ring_read(1, 0);
    end_run();
  endtask

  task automatic test_backpressure();
    start(48'd9000, 30'd100, 32'h0000_BDA1);
    for (int i = 0; i < 512; i++) begin
      gen_pool.push_back(rng.below(4096));
    end
    ready_all(READY_ON, 100);
    ready_kind[0] = READY_OFF;
    ready_kind[2] = READY_OFF;
    ready_kind[1] = READY_RANDOM;
    ready_percent[1] = 30;
    generators(GEN_WORKLOAD, 100);
    for (int p = 0; p < 4; p++) begin
      ready_fell[p] = 0;
    end
    cycles(500);
    for (int p = 0; p < 4; p += 2) begin
      int per_slice[4];
      int fullest;
      if (!ready_fell[p]) begin
        fail($sformatf("pipe %0d: desc_ready never fell under header backpressure", p));
      end
      per_slice = '{0, 0, 0, 0};
      foreach (expect_q[p][i]) begin
        per_slice[all_desc[expect_q[p][i]].slice]++;
      end
      fullest = 0;
      for (int s = 0; s < 4; s++) begin
        if (per_slice[s] > fullest) begin
          fullest = per_slice[s];
        end
      end
      $display("pipe %0d held: %0d copies parked, at most %0d for one slice", p,
               expect_q[p].size(), fullest);
      if (expect_q[p].size() < 61 && fullest < 15) begin
        fail($sformatf("pipe %0d: desc_ready low with %0d copies parked and at most %0d for one slice",
                       p, expect_q[p].size(), fullest));
      end
    end
    ring_read(1, 'h020);
    ready_kind[0] = READY_ON;
    ready_kind[2] = READY_ON;
    for (int p = 0; p < 4; p++) begin
      ready_high[p] = 0;
    end
    cycles(200);
    for (int p = 0; p < 4; p += 2) begin
      if (ready_high[p] < 100) begin
        fail($sformatf("pipe %0d: desc_ready high in only %0d of 200 cycles after backpressure ended",
                       p, ready_high[p]));
      end
    end
    ready_all(READY_RANDOM, 50);
    cycles(500);
    ready_all(READY_RANDOM, 90);
    ready_kind[3] = READY_OFF;
    cycles(300);
    end_run();
  endtask

  // session numbers of one slice and bank, five of them
  function automatic int same_bank(int base, int row);
    return (base & 31) | (row << 5);
  endfunction

  // scenario descriptors: a numbered opaque field, found again by its data
  function automatic bit [127:0] marked_desc(int pipe, int session, bit drop, tod_t base,
                                             longint offset);
    bit [31:0] arrival;
    arrival = arrival_at(base.sec, base.ns, offset - longint'($signed(regs.corr[pipe])));
    scenario_mark++;
    return make_desc(session, drop, arrival[31:30], arrival[29:0],
                     (83'h5CE << 60) | 83'(scenario_mark));
  endfunction

  function automatic accepted accepted_of(bit [127:0] data, string what);
    for (int i = all_desc.size() - 1; i >= 0; i--) begin
      if (all_desc[i].data == data) begin
        return all_desc[i];
      end
    end
    fail($sformatf("%s was never accepted", what));
    return null;
  endfunction

  function automatic void expect_number(accepted a, int seq, int gap, string what);
    if (a == null) begin
      return;
    end
    if (!a.has_header) begin
      fail($sformatf("%s of cycle %0d returned no header", what, a.cycle));
      return;
    end
    if (a.record.seq != 32'(seq) || a.record.gap != 32'(gap)) begin
      fail($sformatf("%s of cycle %0d: seq %0d gap %0d, expected seq %0d gap %0d", what,
                     a.cycle, a.record.seq, a.record.gap, seq, gap));
    end
  endfunction

  function automatic void expect_latency(accepted a, int latency, string what);
    if (a == null || !a.has_header) begin
      return;
    end
    if (a.first_valid - a.cycle != latency) begin
      fail($sformatf("%s of cycle %0d: header after %0d cycles, expected %0d", what, a.cycle,
                     a.first_valid - a.cycle, latency));
    end
  endfunction

  function automatic void expect_cycle(accepted a, longint cycle, string what);
    if (a != null && a.cycle != cycle) begin
      fail($sformatf("%s accepted in cycle %0d, meant for cycle %0d", what, a.cycle, cycle));
    end
  endfunction

  // a copy with a fixed opaque field, which draws no random number
  function automatic bit [127:0] plain_desc(int pipe, int session, longint offset);
    bit [31:0] arrival;
    arrival = arrival_for(pipe, offset);
    return make_desc(session, 0, arrival[31:30], arrival[29:0],
                     83'(offset) ^ (83'(session) << 40));
  endfunction

  // copies of one session on pipes 0 and 1, distance cycles with no key of it, a copy and a
  // drop marker, then a copy. the middle group finds its base two to six groups back
  task automatic forwarding_distance(int session, int distance);
    tod_t now;
    bit [127:0] data[5];
    accepted a[5];
    string what;

    now = tod_hist[cyc];
    @(posedge clk);
    data[0] = marked_desc(0, session, 0, now, -2000);
    data[1] = marked_desc(1, session, 0, now, -1990);
    data[2] = marked_desc(0, session, 0, now, -1980);
    data[3] = marked_desc(1, session, 1, now, -1970);
    data[4] = marked_desc(0, session, 0, now, -1960);
    push(0, data[0]);
    push_idle(0, distance);
    push(0, data[2]);
    push(0, data[4]);
    push(1, data[1]);
    push_idle(1, distance);
    push(1, data[3]);
    cycles(50);

    what = $sformatf("forwarding distance %0d", distance);
    foreach (data[i]) begin
      a[i] = accepted_of(data[i], what);
    end
    if (a[0] == null) begin
      return;
    end
    expect_cycle(a[1], a[0].cycle, what);
    expect_cycle(a[2], a[0].cycle + distance + 1, what);
    expect_cycle(a[3], a[0].cycle + distance + 1, what);
    expect_cycle(a[4], a[0].cycle + distance + 2, what);
    expect_number(a[0], 1, 0, what);
    expect_number(a[1], 2, 0, what);
    expect_number(a[2], 3, 0, what);
    expect_number(a[4], 4, 1, what);
    for (int i = 0; i < 5; i++) begin
      if (i != 3) begin
        expect_latency(a[i], LATENCY_NOMINAL, what);
      end
    end
  endtask

  // Z heads one pipe's FIFO and waits for older keys of another session on its bank at another
  // pipe's head, one of them or two. X follows Z on Z's pipe. Y, of X's session with a younger
  // key, reaches the other head while Z still waits, and only X as a second key holds it back
  task automatic second_keys(int held_cycles, int z_pipe, int y_pipe, int row);
    tod_t now;
    int slice;
    int session_a;
    int session_b;
    int session_s;
    bit [127:0] z;
    bit [127:0] x;
    bit [127:0] y;
    bit [127:0] w[2];
    accepted found_z;
    accepted found_x;
    accepted found_y;
    accepted found_w[2];
    string what;

    slice = 2;
    session_a = slice | (3 << 2) | (row << 5);
    session_b = slice | (3 << 2) | ((row + 1) << 5);
    session_s = slice | (5 << 2) | ((row + 2) << 5);
    now = tod_hist[cyc];
    @(posedge clk);
    w[0] = marked_desc(y_pipe, session_b, 0, now, -1100);
    w[1] = marked_desc(y_pipe, session_b, 0, now, -1050);
    z = marked_desc(z_pipe, session_a, 0, now, -1000);
    x = marked_desc(z_pipe, session_s, 0, now, -900);
    y = marked_desc(y_pipe, session_s, 0, now, -899);
    push(z_pipe, z);
    push(z_pipe, x);
    for (int i = 0; i < held_cycles; i++) begin
      push(y_pipe, w[i]);
    end
    push(y_pipe, y);
    cycles(50);

    what = $sformatf("second key of pipe %0d before pipe %0d, head held %0d cycles", z_pipe,
                     y_pipe, held_cycles);
    found_z = accepted_of(z, what);
    found_x = accepted_of(x, what);
    found_y = accepted_of(y, what);
    if (found_z == null) begin
      return;
    end
    expect_cycle(found_x, found_z.cycle + 1, what);
    expect_cycle(found_y, found_z.cycle + held_cycles, what);
    for (int i = 0; i < held_cycles; i++) begin
      found_w[i] = accepted_of(w[i], what);
      expect_cycle(found_w[i], found_z.cycle + i, what);
      expect_number(found_w[i], i + 1, 0, what);
    end
    expect_number(found_z, 1, 0, what);
    expect_number(found_x, 1, 0, what);
    expect_number(found_y, 2, 0, what);
  endtask

  // a pipe's FIFO is filled behind older keys of its bank from the next pipe, so that its keys
  // leave through every entry of the FIFO body. each of them has a twin of its session on a
  // third pipe, a little older and accepted no later, which the order check requires first
  task automatic body_order(int slice, int pipe);
    int other;
    int third;
    int base;
    int session;

    other = (pipe + 1) % 4;
    third = (pipe + 2) % 4;
    base = slice | (4 << 2);
    @(posedge clk);
    for (int i = 0; i < 40; i++) begin
      push(other, plain_desc(other, same_bank(base, 0), i));
    end
    push_idle(pipe, 4);
    push_idle(third, 5);
    push(pipe, plain_desc(pipe, same_bank(base, 1), 100000));
    for (int i = 1; i < 16; i++) begin
      session = slice | (7 << 2) | ((64 + 15 * pipe + i - 1) << 5);
      push(pipe, plain_desc(pipe, session, 100000 + 4 * i));
      push(third, plain_desc(third, session, 100000 + 4 * i - 1));
    end
    cycles(100);
  endtask

  // Y waits in held_pipe's FIFO body behind two keys, the first of them held by older keys of
  // its bank that stream in from a third pipe for 52 cycles. X, of Y's session with a younger
  // key, enters head_pipe's FIFO 45 cycles after Y, so Y has expired and must still come first.
  // Y is the only key that passes the body, so fourteen turns read it from every body entry
  task automatic expired_second(int held_pipe, int head_pipe, int stream_pipe, int turn);
    tod_t now;
    int session_x;
    bit [127:0] first;
    bit [127:0] next;
    bit [127:0] x;
    bit [127:0] y;
    accepted found_first;
    accepted found_next;
    accepted found_x;
    accepted found_y;
    string what;

    session_x = same_bank(3 << 2, 8 + 14 * held_pipe + turn);
    now = tod_hist[cyc];
    @(posedge clk);
    for (int i = 0; i < 52; i++) begin
      push(stream_pipe, plain_desc(stream_pipe, same_bank(1 << 2, 8 + stream_pipe), -3000 + i));
    end
    first = marked_desc(held_pipe, same_bank(1 << 2, 16 + held_pipe), 0, now, -2000);
    next = marked_desc(held_pipe, same_bank(2 << 2, 16 + held_pipe), 0, now, -1990);
    y = marked_desc(held_pipe, session_x, 0, now, -1980);
    x = marked_desc(head_pipe, session_x, 0, now, -1000);
    push_idle(held_pipe, 1);
    push(held_pipe, first);
    push(held_pipe, next);
    push(held_pipe, y);
    push_idle(head_pipe, 48);
    push(head_pipe, x);
    cycles(90);

    what = $sformatf("expired second key of pipe %0d before pipe %0d, turn %0d", held_pipe,
                     head_pipe, turn);
    found_first = accepted_of(first, what);
    found_next = accepted_of(next, what);
    found_y = accepted_of(y, what);
    found_x = accepted_of(x, what);
    if (found_first == null) begin
      return;
    end
    expect_cycle(found_next, found_first.cycle + 1, what);
    expect_cycle(found_y, found_first.cycle + 2, what);
    expect_cycle(found_x, found_first.cycle + 47, what);
    expect_number(found_y, 1, 0, what);
    expect_number(found_x, 2, 0, what);
  endtask

  // X heads its FIFO for about 50 cycles, behind a key of another pipe that a stream of older
  // keys on its bank holds back. Y, of X's session with an older key, enters behind that key 40
  // cycles after X. Y entered later and has not expired, so X, held past its own expiry, must
  // still be numbered first
  task automatic expired_head(int head_pipe, int held_pipe, int stream_pipe);
    tod_t now;
    int session_x;
    bit [127:0] first;
    bit [127:0] x;
    bit [127:0] y;
    accepted found_first;
    accepted found_x;
    accepted found_y;
    string what;

    session_x = same_bank(3 << 2, 64 + head_pipe);
    now = tod_hist[cyc];
    @(posedge clk);
    for (int i = 0; i < 52; i++) begin
      push(stream_pipe, plain_desc(stream_pipe, same_bank(1 << 2, 8 + stream_pipe), -3000 + i));
    end
    first = marked_desc(held_pipe, same_bank(1 << 2, 16 + held_pipe), 0, now, -2000);
    y = marked_desc(held_pipe, session_x, 0, now, -1900);
    x = marked_desc(head_pipe, session_x, 0, now, -1000);
    push(held_pipe, first);
    push_idle(held_pipe, 40);
    push(held_pipe, y);
    push_idle(head_pipe, 1);
    push(head_pipe, x);
    cycles(100);

    what = $sformatf("expired head of pipe %0d before a later second key of pipe %0d", head_pipe,
                     held_pipe);
    found_first = accepted_of(first, what);
    found_x = accepted_of(x, what);
    found_y = accepted_of(y, what);
    if (found_first == null) begin
      return;
    end
    expect_cycle(found_x, found_first.cycle + 1, what);
    expect_cycle(found_y, found_first.cycle + 41, what);
    expect_number(found_x, 1, 0, what);
    expect_number(found_y, 2, 0, what);
  endtask

  // W on head_pipe holds back Z on second_pipe for a group. X follows Z and enters as its
  // second key in the cycle in which Y, of X's session with a younger key, enters head_pipe's
  // empty FIFO, so X holds Y back. A key a cycle from a third pipe, older than all and on a
  // bank of its own, keeps the slice busy, so its entry count advances every cycle and the 64
  // turns, 21 cycles apart, meet every value of it
  task automatic entry_cycles(int head_pipe, int second_pipe, int busy_pipe);
    localparam int TURNS = 64;
    localparam int PERIOD = 21;
    tod_t base;
    tod_t now;
    int session_x;
    bit [127:0] w[TURNS];
    bit [127:0] z[TURNS];
    bit [127:0] x[TURNS];
    bit [127:0] y[TURNS];
    accepted found_w;
    accepted found_z;
    accepted found_x;
    accepted found_y;
    longint start;
    string what;

    session_x = same_bank(3 << 2, 72 + head_pipe);
    base = tod_hist[cyc];
    for (int turn = 0; turn < TURNS; turn++) begin
      now = tod_hist[cyc];
      for (int i = 0; i < PERIOD; i++) begin
        push(busy_pipe, marked_desc(busy_pipe, same_bank(6 << 2, 8 + busy_pipe), 0, base,
                                    -3000 + PERIOD * turn + i));
      end
      w[turn] = marked_desc(head_pipe, same_bank(0, 8 + head_pipe), 0, now, -400);
      z[turn] = marked_desc(second_pipe, same_bank(0, 16 + second_pipe), 0, now, -300);
      x[turn] = marked_desc(second_pipe, session_x, 0, now, -200);
      y[turn] = marked_desc(head_pipe, session_x, 0, now, -199);
      push(head_pipe, w[turn]);
      push(head_pipe, y[turn]);
      push(second_pipe, z[turn]);
      push(second_pipe, x[turn]);
      cycles(PERIOD);
    end
    cycles(40);

    start = -1;
    for (int turn = 0; turn < TURNS; turn++) begin
      what = $sformatf("second key of pipe %0d in the cycle of pipe %0d's head, turn %0d",
                       second_pipe, head_pipe, turn);
      found_w = accepted_of(w[turn], what);
      found_z = accepted_of(z[turn], what);
      found_x = accepted_of(x[turn], what);
      found_y = accepted_of(y[turn], what);
      if (found_w == null) begin
        continue;
      end
      if (start < 0) begin
        start = found_w.cycle;
      end
      expect_cycle(found_w, start + PERIOD * turn, what);
      expect_cycle(found_z, found_w.cycle, what);
      expect_cycle(found_x, found_w.cycle + 1, what);
      expect_cycle(found_y, found_w.cycle + 1, what);
      expect_number(found_x, 2 * turn + 1, 0, what);
      expect_number(found_y, 2 * turn + 2, 0, what);
    end
  endtask

  // A and B wait at the head of held_pipe's FIFO behind a stream of older keys on A's bank
  // from a third pipe, and S follows them into the body. H, of S's session with a younger key,
  // enters head_pipe's FIFO one cycle before S. B holds H back, but S entered later and has not
  // expired, so H is numbered with B and ahead of S. The turns rotate over slices and pipes, and
  // the 14 turns of each FIFO in a round meet every body entry. The second round adds a key to
  // the stream, so that S waits in each entry once for an even and once for an odd number of
  // cycles
  task automatic later_seconds();
    localparam int ROUNDS = 2;
    localparam int TURNS = ROUNDS * 14 * 16;
    localparam int PERIOD = 10;
    tod_t now;
    int slice;
    int held_pipe;
    int head_pipe;
    int stream_pipe;
    int round;
    int session;
    int stream_session;
    bit [127:0] a[TURNS];
    bit [127:0] b[TURNS];
    bit [127:0] h[TURNS];
    bit [127:0] s[TURNS];
    accepted found_a;
    accepted found_b;
    accepted found_h;
    accepted found_s;
    longint start;
    string what;

    @(posedge clk);
    for (int turn = 0; turn < TURNS; turn++) begin
      slice = turn % 4;
      held_pipe = (turn / 4) % 4;
      head_pipe = (held_pipe + 1) % 4;
      stream_pipe = (held_pipe + 2) % 4;
      round = turn / (TURNS / ROUNDS);
      session = same_bank(slice | (5 << 2), 96 + held_pipe);
      stream_session = same_bank(slice | (1 << 2), 8 + stream_pipe);
      now = tod_hist[cyc];
      for (int i = 0; i < 6 + round; i++) begin
        push(stream_pipe, plain_desc(stream_pipe, stream_session, -3000 + i));
      end
      a[turn] = marked_desc(held_pipe, same_bank(stream_session, 16 + held_pipe), 0, now, -2000);
      b[turn] = marked_desc(held_pipe, same_bank(slice | (2 << 2), 16 + held_pipe), 0, now, -1990);
      s[turn] = marked_desc(held_pipe, session, 0, now, -1500);
      h[turn] = marked_desc(head_pipe, session, 0, now, -1000);
      push_idle(held_pipe, 1);
      push(held_pipe, a[turn]);
      push(held_pipe, b[turn]);
      push_idle(held_pipe, 1);
      push(held_pipe, s[turn]);
      push_idle(head_pipe, 3);
      push(head_pipe, h[turn]);
      cycles(PERIOD);
    end
    cycles(40);

    // the random workload may have used these sessions in slice 1, so S is checked against H
    start = -1;
    for (int turn = 0; turn < TURNS; turn++) begin
      what = $sformatf("later second key of pipe %0d in slice %0d, turn %0d", (turn / 4) % 4,
                       turn % 4, turn);
      found_a = accepted_of(a[turn], what);
      found_b = accepted_of(b[turn], what);
      found_h = accepted_of(h[turn], what);
      found_s = accepted_of(s[turn], what);
      if (found_a == null) begin
        continue;
      end
      if (start < 0) begin
        start = found_a.cycle;
      end
      expect_cycle(found_a, start + PERIOD * turn, what);
      expect_cycle(found_b, found_a.cycle + 1, what);
      expect_cycle(found_h, found_a.cycle + 2, what);
      expect_cycle(found_s, found_a.cycle + 3, what);
      if (found_h != null && found_h.has_header) begin
        expect_number(found_s, found_h.record.seq + 1, 0, what);
      end
    end
  endtask

  // K heads second_pipe's FIFO and H head_pipe's, both held behind older keys of K's bank that
  // stream in from a third pipe. S, of H's session with a key older than H's, enters behind K a
  // cycle after H. Keys may follow S after second_gap idle cycles, and one may follow H after
  // head_gap idle cycles. A second key holds a head back only if it entered its FIFO no later
  // than the head or has waited there more than 32 cycles, so whatever the gaps S never holds H
  // back, and H is numbered with K and ahead of S. The turns take every pipe's FIFO in every
  // slice
  task automatic gaps_behind_keys(int behind, int second_gap, int head_gap, int row, int period);
    localparam int TURNS = 16;
    tod_t now;
    int slice;
    int second_pipe;
    int head_pipe;
    int stream_pipe;
    int stream_length;
    int stream_session;
    int session;
    bit [127:0] k[TURNS];
    bit [127:0] s[TURNS];
    bit [127:0] h[TURNS];
    bit [127:0] stream_last[TURNS];
    bit [127:0] behind_s[TURNS][14];
    bit [127:0] behind_h[TURNS];
    accepted found_k;
    accepted found_s;
    accepted found_h;
    string what;
    int turns;

    // the turn count is held in a variable so that the loops are not unrolled, which would
    // make the compiled bench much larger
    turns = TURNS;
    stream_length = 4 + second_gap + behind;
    if (head_gap > 0 && stream_length < 4 + head_gap) begin
      stream_length = 4 + head_gap;
    end
    @(posedge clk);
    for (int turn = 0; turn < turns; turn++) begin
      slice = turn % 4;
      second_pipe = turn / 4;
      head_pipe = (second_pipe + 1) % 4;
      stream_pipe = (second_pipe + 2) % 4;
      stream_session = same_bank(slice | (1 << 2), 8 + stream_pipe);
      session = same_bank(slice | (3 << 2), row + second_pipe);
      now = tod_hist[cyc];
      for (int i = 0; i < stream_length; i++) begin
        stream_last[turn] = marked_desc(stream_pipe, stream_session, 0, now, -3000 + i);
        push(stream_pipe, stream_last[turn]);
      end
      k[turn] = marked_desc(second_pipe, same_bank(stream_session, 16 + second_pipe), 0, now,
                            -2000);
      s[turn] = marked_desc(second_pipe, session, 0, now, -1500);
      h[turn] = marked_desc(head_pipe, session, 0, now, -1000);
      push_idle(second_pipe, 1);
      push(second_pipe, k[turn]);
      push(second_pipe, s[turn]);
      push_idle(second_pipe, second_gap);
      for (int j = 0; j < behind; j++) begin
        behind_s[turn][j] = marked_desc(second_pipe, same_bank(slice | (2 << 2), 16 + second_pipe),
                                        0, now, -500 + j);
        push(second_pipe, behind_s[turn][j]);
      end
      push_idle(head_pipe, 1);
      push(head_pipe, h[turn]);
      if (head_gap > 0) begin
        behind_h[turn] = marked_desc(head_pipe, same_bank(slice | (6 << 2), 16 + head_pipe), 0, now,
                                     -400);
        push_idle(head_pipe, head_gap);
        push(head_pipe, behind_h[turn]);
      end
      cycles(period);
    end
    cycles(40);

    // the random workload may have used these sessions in slice 1, so S and H are checked
    // against each other
    for (int turn = 0; turn < turns; turn++) begin
      what = $sformatf("second key of pipe %0d with %0d keys behind, gaps %0d and %0d, slice %0d",
                       turn / 4, behind, second_gap, head_gap, turn % 4);
      found_k = accepted_of(k[turn], what);
      found_s = accepted_of(s[turn], what);
      found_h = accepted_of(h[turn], what);
      if (found_k == null) begin
        continue;
      end
      expect_cycle(found_s, found_k.cycle + 1, what);
      expect_cycle(found_h, found_k.cycle, what);
      expect_cycle(accepted_of(stream_last[turn], what), found_k.cycle + stream_length - 2, what);
      for (int j = 0; j < behind; j++) begin
        expect_cycle(accepted_of(behind_s[turn][j], what), found_k.cycle + 2 + second_gap + j, what);
      end
      if (head_gap > 0) begin
        expect_cycle(accepted_of(behind_h[turn], what), found_k.cycle + 1 + head_gap, what);
      end
      if (found_h != null && found_h.has_header) begin
        expect_number(found_s, found_h.record.seq + 1, 0, what);
      end
    end
  endtask

  // every order of the four pipes in one group, for each pattern of drop markers by rank
  task automatic group_orders(int slice);
    tod_t now;
    int ranks[4];
    int session;
    int count;
    bit [3:0] patterns[3];

    patterns[0] = 4'b0101;
    patterns[1] = 4'b1001;
    patterns[2] = 4'b0011;
    now = tod_hist[cyc];
    count = 0;
    @(posedge clk);
    foreach (patterns[n]) begin
      for (int a = 0; a < 4; a++) begin
        for (int b = 0; b < 4; b++) begin
          for (int c = 0; c < 4; c++) begin
            if (a == b || a == c || b == c) begin
              continue;
            end
            ranks[0] = a;
            ranks[1] = b;
            ranks[2] = c;
            ranks[3] = 6 - a - b - c;
            session = slice | ((count % 8) << 2) | ((80 + count / 8) << 5);
            for (int r = 0; r < 4; r++) begin
              push(ranks[r], marked_desc(ranks[r], session, patterns[n][r], now,
                                         -3000 + 20 * count + r));
              push_idle(ranks[r], 1);
            end
            count++;
          end
        end
      end
    end
    cycles(2 * count + 40);
  endtask

  task automatic test_sessions();
    start(48'd123, 30'd250000000, 32'h0000_BDA1);
    ready_all(READY_ON, 100);

    // forwarding distance from two to six groups, and second keys in the merge
    for (int distance = 1; distance <= 5; distance++) begin
      forwarding_distance(1 | (distance << 2) | ('h25 << 5), distance);
    end
    second_keys(1, 0, 1, 12);
    second_keys(2, 0, 1, 16);

    // the same for every other pair of pipes
    begin
      int row;
      row = 24;
      for (int z_pipe = 0; z_pipe < 4; z_pipe++) begin
        for (int y_pipe = 0; y_pipe < 4; y_pipe++) begin
          if (y_pipe != z_pipe && !(z_pipe == 0 && y_pipe == 1)) begin
            second_keys(1 + (z_pipe + y_pipe) % 2, z_pipe, y_pipe, row);
            row = row + 3;
          end
        end
      end
    end

    // each key FIFO in turn, from its reset state, takes 16 keys and wraps its body exactly
    // once. another pipe sends older keys of the same bank, one a cycle, so it holds the
    // FIFO's head back without ever using its own body.
    for (int slice = 0; slice < 4; slice++) begin
      for (int pipe = 0; pipe < 4; pipe++) begin
        int other;
        int base;
        other = (pipe + 1) % 4;
        base = slice | (5 << 2);
        @(posedge clk);
        for (int i = 0; i < 40; i++) begin
          push(other, plain_desc(other, same_bank(base, 0), i));
        end
        push_idle(pipe, 4);
        for (int i = 0; i < 16; i++) begin
          push(pipe, plain_desc(pipe, same_bank(base, i + 1), 100000 + i));
        end
        cycles(90);
      end
    end

    // a key read from each FIFO body against an older key of its session on another pipe
    for (int slice = 0; slice < 4; slice++) begin
      for (int pipe = 0; pipe < 4; pipe++) begin
        body_order(slice, pipe);
      end
    end

    // four copies of one session in one cycle, keys not in pipe order
    @(posedge clk);
    push(0, desc_for(0, 'h123, 0, 30));
    push(1, desc_for(1, 'h123, 0, 10));
    push(2, desc_for(2, 'h123, 0, 40));
    push(3, desc_for(3, 'h123, 0, 20));
    cycles(40);

    // consecutive groups of one session
    @(posedge clk);
    for (int i = 0; i < 3; i++) begin
      for (int p = 0; p < 4; p++) begin
        push(p, desc_for(p, 'h123, 0, 100 + 4 * i + p));
      end
    end
    cycles(40);

    // copy, drop, copy in one group, then a copy
    @(posedge clk);
    push(0, desc_for(0, 'h456, 0, 1));
    push(1, desc_for(1, 'h456, 1, 2));
    push(2, desc_for(2, 'h456, 0, 3));
    push(3, desc_for(3, 'h457, 0, 4));
    push(0, desc_for(0, 'h456, 0, 5));
    cycles(40);

    // one session on all four pipes in one group, in every order of the pipes, with drop
    // markers at some ranks, so that each drop is counted or passed over by each later copy
    group_orders(3);

    // drop markers alone, then a copy; drops of one group on all pipes
    @(posedge clk);
    for (int i = 0; i < 5; i++) begin
      push(3, desc_for(3, 'h789, 1, 10 + i));
    end
    push(3, desc_for(3, 'h789, 0, 20));
    for (int p = 0; p < 4; p++) begin
      push(p, desc_for(p, 'h78A, p != 3, 30 + p));
    end
    cycles(40);

    // equal keys across pipes
    @(posedge clk);
    for (int i = 0; i < 3; i++) begin
      for (int p = 0; p < 4; p++) begin
        push(p, make_desc('hABC, p == 1 && i == 1, arrival_for(0, 500 + 10 * i) >> 30,
                          30'(arrival_for(0, 500 + 10 * i)), random_opaque()));
      end
    end
    cycles(40);

    // bank conflicts behind held heads: one bank, five sessions, keys out of pipe order
    gen_pool.delete();
    for (int i = 0; i < 5; i++) begin
      gen_pool.push_back(same_bank('h0B, i + 1));
    end
    gen_pool.push_back('h0F);
    gen_drop_in = 4;
    generators(GEN_MIX, 100);
    cycles(300);
    generators_off();
    cycles(60);

    // four keys a cycle into one slice on four banks, then all on one bank
    gen_pool.delete();
    for (int b = 0; b < 8; b++) begin
      gen_pool.push_back((b << 2) | 1 | (rng.below(128) << 5));
    end
    gen_drop_in = 16;
    generators(GEN_WORKLOAD, 100);
    cycles(200);
    gen_pool.delete();
    for (int i = 0; i < 6; i++) begin
      gen_pool.push_back(same_bank('h12, i));
    end
    anchor_generators();
    cycles(200);
    generators_off();
    cycles(60);

    // every key FIFO of every slice held at its credit limit, with keys of random age, so that
    // the FIFO bodies fill and wrap
    for (int slice = 0; slice < 4; slice++) begin
      int base;
      base = slice | (rng.below(8) << 2);
      gen_pool.delete();
      for (int i = 0; i < 6; i++) begin
        gen_pool.push_back(same_bank(base, i));
      end
      gen_drop_in = 6;
      generators(GEN_MIX, 100);
      cycles(300);
      generators_off();
      cycles(60);
    end

    // second keys against heads by the cycles in which they entered, in slice 0
    quiesce();
    for (int pipe = 0; pipe < 4; pipe++) begin
      for (int turn = 0; turn < 14; turn++) begin
        expired_second(pipe, (pipe + 1) % 4, (pipe + 2) % 4, turn);
      end
    end
    for (int pipe = 0; pipe < 4; pipe++) begin
      expired_head(pipe, (pipe + 1) % 4, (pipe + 2) % 4);
    end
    for (int pipe = 0; pipe < 4; pipe++) begin
      entry_cycles(pipe, (pipe + 1) % 4, (pipe + 2) % 4);
    end

    // second keys that entered after the head, in every slice
    later_seconds();

    // later second keys in a full FIFO and behind one key
    quiesce();
    gaps_behind_keys(14, 0, 0, 100, 48);
    gaps_behind_keys(1, 0, 0, 104, 14);

    // an idle cycle behind the second key, and one behind the head
    gaps_behind_keys(1, 1, 0, 108, 14);
    gaps_behind_keys(0, 0, 1, 112, 14);
    end_run();
  endtask

  // pipe 0 offers in the cycle before the hub sees a load and in the cycle it does, so one copy
  // waits in I2 and one in I1 through the drain. later copies wait at the ports and transfer in
  // the first cycle of ready. a second load, for a gap above zero, is driven gap cycles after
  // the first
  task automatic drain_resume(int session, longint gap, output longint drain,
                              output bit reload_seen);
    tod_t now;
    bit [127:0] held[2];
    bit [127:0] waiting[4][$];
    accepted first[2];
    accepted resumed[2];
    accepted a;
    longint load_cycle;
    int index;
    int copies;
    int numbered[int];

    now = tod_hist[cyc];
    @(posedge clk);
    load_cycle = cyc + 1;
    index = loads.size();
    held[0] = marked_desc(0, session, 0, now, -500);
    held[1] = marked_desc(0, session, 0, now, -400);
    push_idle(0, STEP_LAG - 1);
    push(0, held[0]);
    push(0, held[1]);
    for (int p = 1; p < 4; p++) begin
      push_idle(p, STEP_LAG + 1);
    end
    if (gap == 0) begin
      waiting[0].push_back(marked_desc(0, session, 0, now, 700));
      waiting[1].push_back(marked_desc(1, session, 0, now, 800));
    end else begin
      for (int j = 0; j < 4; j++) begin
        for (int p = 0; p < 4; p++) begin
          waiting[p].push_back(marked_desc(p, session, j == 2 && p % 2 == 1, now,
                                           500 + 10 * j + p));
        end
      end
    end
    for (int p = 0; p < 4; p++) begin
      foreach (waiting[p][j]) begin
        push(p, waiting[p][j]);
      end
    end
    load_tod_at(load_cycle, now.sec, now.ns + 30'd1000, 32'd0);
    if (gap > 0) begin
      load_tod_at(load_cycle + gap, now.sec, now.ns + 30'd2000, 32'd0);
    end
    wait_drains();
    quiesce();

    // the hub saw the step with the second copy, so ready was low in the cycle after it
    first[0] = accepted_of(held[0], "drain resume: first held copy");
    first[1] = accepted_of(held[1], "drain resume: second held copy");
    expect_cycle(first[0], load_cycle + STEP_LAG - 1, "drain resume: first held copy");
    expect_cycle(first[1], load_cycle + STEP_LAG, "drain resume: second held copy");
    drain = loads[index].end_cycle - load_cycle;
    reload_seen = gap > 0 && loads[index + 1].cycle + STEP_LAG == loads[index].end_cycle;
    if (gap == 0) begin
      $display("drain resume: load seen in cycle %0d, ready again in cycle %0d",
               load_cycle + STEP_LAG, loads[index].end_cycle);
    end else begin
      $display("drain resume: load seen in cycle %0d, ready again in cycle %0d, second load seen in cycle %0d",
               load_cycle + STEP_LAG, loads[index].end_cycle, loads[index + 1].cycle + STEP_LAG);
    end

    if (gap == 0) begin
      resumed[0] = accepted_of(waiting[0][0], "drain resume: pipe 0 copy after the drain");
      resumed[1] = accepted_of(waiting[1][0], "drain resume: pipe 1 copy after the drain");
      expect_cycle(resumed[0], loads[index].end_cycle,
                   "drain resume: pipe 0 copy after the drain");
      expect_cycle(resumed[1], loads[index].end_cycle,
                   "drain resume: pipe 1 copy after the drain");
      expect_number(first[0], 1, 0, "drain resume: first held copy");
      expect_number(first[1], 2, 0, "drain resume: second held copy");
      expect_number(resumed[0], 3, 0, "drain resume: pipe 0 copy after the drain");
      expect_number(resumed[1], 4, 0, "drain resume: pipe 1 copy after the drain");
      expect_latency(resumed[0], LATENCY_NOMINAL,
                     "drain resume: pipe 0 copy after the drain");
      expect_latency(resumed[1], LATENCY_NOMINAL,
                     "drain resume: pipe 1 copy after the drain");
      return;
    end

    // every copy numbered once, from 1 to the count of copies
    copies = 0;
    for (int p = 0; p < 4; p++) begin
      foreach (waiting[p][j]) begin
        a = accepted_of(waiting[p][j], "drain resume: copy behind a second load");
        if (a == null || a.drop) begin
          continue;
        end
        copies++;
        if (!a.has_header) begin
          fail($sformatf("drain resume: pipe %0d copy of cycle %0d returned no header", p,
                         a.cycle));
        end else begin
          numbered[int'(a.record.seq)] = a.id;
        end
      end
    end
    for (int i = 0; i < 2; i++) begin
      copies++;
      if (first[i] != null && first[i].has_header) begin
        numbered[int'(first[i].record.seq)] = first[i].id;
      end
    end
    for (int n = 1; n <= copies; n++) begin
      if (!numbered.exists(n)) begin
        fail($sformatf("drain resume: session %0d has no copy numbered %0d of %0d", session, n,
                       copies));
      end
    end
  endtask

  task automatic test_order();
    int s;
    longint drain;
    longint length;
    bit seen;
    bit seen_any;
    start(48'd2000, 30'd700000000, 32'h0000_BDA1);
    ready_all(READY_ON, 100);

    // keys going backwards: a replaced out-of-range arrival, then an older valid one
    s = 'h321;
    @(posedge clk);
    push(0, desc_for(0, s, 0, -700000000));
    push(0, desc_for(0, s, 0, -1000));
    push(0, desc_for(0, s, 1, -900));
    push(0, desc_for(0, s, 0, 100));
    push(1, desc_for(1, s, 0, -500));
    push(1, desc_for(1, s, 0, -400));
    push_idle(2, 1);
    push(2, desc_for(2, s, 0, -950));
    push(3, desc_for(3, s, 0, 50));
    cycles(60);

    // a correction lowered while the pipe sends
    ring_write(1, 2, 32'd1000000);
    gen_pool.delete();
    gen_pool.push_back('h5A5);
    gen_pool.push_back('h5A6);
    gen_drop_in = 8;
    generators(GEN_WORKLOAD, 60);
    gen_on[0] = 0;
    cycles(150);
    ring_access(1, 1, 2, -32'sd1000000);
    cycles(150);
    ring_access(1, 1, 2, 32'd0);
    cycles(100);
    generators_off();
    cycles(60);

    // corrections that leave the nanoseconds out of range after one step
    ring_write(1, 1, 32'h7FFF_FFFF);
    push(1, make_desc('h111, 0, 2'd0, 30'd900000000, random_opaque()));
    push(1, make_desc('h111, 1, 2'd1, 30'd999999999, random_opaque()));
    cycles(40);
    ring_write(1, 1, 32'h8000_0000);
    push(1, make_desc('h111, 0, 2'd0, 30'd100, random_opaque()));
    cycles(40);
    ring_write(1, 1, 32'd0);
    // raw nanoseconds of a second and more are carried into the next second
    push(1, make_desc('h111, 0, 2'(arrival_for(1, 0) >> 30), 30'd1050000000, random_opaque()));
    push(1, make_desc('h111, 0, 2'(arrival_for(1, 0) >> 30), 30'h3FFF_FFFF, random_opaque()));
    // two seconds away in the low bits of the second
    push(2, make_desc('h112, 0, 2'(arrival_for(2, 0) >> 30) + 2'd2, 30'(arrival_for(2, 0)),
                      random_opaque()));
    cycles(40);
    ring_read(1, 'h011);
    ring_read(1, 'h012);

    // the window's edges with a stopped time of day
    load_tod(48'd2100, 30'd600000000, 32'd0);
    for (int k = 0; k < 2; k++) begin
      @(posedge clk);
      push(0, desc_for(0, 'h200, 0, 499999999));
      push(1, desc_for(1, 'h200, 0, 500000000));
      push(2, desc_for(2, 'h200, 0, -499999999));
      push(3, desc_for(3, 'h200, 1, -500000000));
      push(0, desc_for(0, 'h200, 0, 0));
      push(1, desc_for(1, 'h200, 0, 0));
      push(2, desc_for(2, 'h200, 0, 700000000));
      push(3, desc_for(3, 'h200, 0, -700000000));
      cycles(40);
      load_tod(48'd2103, 30'd200000000, 32'd0);
    end
    quiesce();
    for (int p = 0; p < 4; p++) begin
      ring_read(1, 'h010 + p);
    end

    // drain resume, then a second load swept around the first cycle after the drain
    load_tod(48'd2110, 30'd400000000, 32'd0);
    drain_resume('h6B4, 0, drain, seen);
    seen_any = 0;
    for (int shift = -1; shift <= 2; shift++) begin
      drain_resume('h6C4 + 4 * (shift + 1), drain - STEP_LAG + shift, length, seen);
      seen_any = seen_any | seen;
    end
    if (!seen_any) begin
      fail("no second load reached the hub in the first cycle after a drain");
    end

    // random mix of offsets, out-of-range arrivals and equal keys on a few sessions
    load_tod(48'd2200, 30'd999990000, 32'h0000_BDA1);
    gen_pool.delete();
    for (int i = 0; i < 12; i++) begin
      gen_pool.push_back(rng.below(4096));
    end
    gen_drop_in = 5;
    generators(GEN_MIX, 80);
    cycles(400);
    end_run();
  endtask

  task automatic test_time();
    // the low six bits of the second are 63, and 10 us a cycle rolls the second over soon
    start(48'h0000_ABCD_EF3F, 30'd997000000, 32'h2710_0000);
    ready_all(READY_ON, 100);
    for (int i = 0; i < 128; i++) begin
      gen_pool.push_back(rng.below(4096));
    end
    gen_drop_in = 8;
    spread_in = 6;
    generators(GEN_SPREAD, 100);
    cycles(300);

    // a step forward in flight, then back, then a load inside a drain
    load_tod_now(tod_hist[cyc].sec + 48'd5, tod_hist[cyc].ns, 32'h2710_0000);
    anchor_generators();
    cycles(200);
    load_tod_now(tod_hist[cyc].sec - 48'd3, 30'd999999000, 32'h0000_BDA1);
    anchor_generators();
    cycles(3);
    load_tod_now(tod_hist[cyc].sec, 30'd999999500, 32'h0000_BDA1);
    anchor_generators();
    cycles(300);

    // the 48-bit seconds near their end
    load_tod(48'hFFFF_FFFF_FFFE, 30'd999999000, 32'h0010_0000);
    cycles(300);
    end_run();
  endtask

  task automatic test_ring();
    int sessions[$];
    start(48'd600, 30'd0, 32'h0000_BDA1);
    ready_all(READY_ON, 100);

    // top node
    ring_read(0, 0);
    ring_access(1, 0, 0, 32'hFFFF_0000);
    ring_write(0, 1, 32'hDEAD_BEEF);
    ring_read(0, 1);
    ring_write(0, 1, 32'h0000_0001);
    ring_read(0, 1);
    ring_read(0, 2);
    ring_access(1, 0, 'h3FF, 32'h1);

    // hub node
    for (int p = 0; p < 4; p++) begin
      ring_write(1, p, rng.next());
      ring_read(1, p);
      ring_read(1, 'h010 + p);
      ring_read(1, 'h020 + p);
      ring_access(1, 1, 'h010 + p, 32'h1);
      ring_access(1, 1, 'h020 + p, 32'h1);
    end
    ring_read(1, 'h004);
    ring_read(1, 'h014);
    ring_read(1, 'h024);
    ring_access(1, 1, 'h3FF, 32'h5);

    // slice nodes
    for (int s = 0; s < 4; s++) begin
      ring_write(2 + s, 0, rng.next());
      ring_read(2 + s, 0);
      ring_read(2 + s, 1);
      ring_access(1, 2 + s, 1, 32'h7);
      ring_read(2 + s, 2);
    end

    // other nodes, responses and idle words pass
    for (int n = 6; n < 16; n++) begin
      ring_read(n, 0);
      ring_access(1, n, 1, rng.next());
    end
    ring_access(3, 1, 0, 32'h1234_5678);
    ring_access(0, 2, 1, 32'h8765_4321);

    // words back to back
    for (int n = 0; n < NODES; n++) begin
      ring_send(2, n, 0, 0);
      ring_send(2, n, 1, 0);
    end
    ring_access(2, 0, 0, 0);

    // a second write during a transfer is refused, a retry is taken
    for (int p = 0; p < 4; p++) begin
      ring_write(1, p, 32'd0);
    end
    ring_send(1, 1, 0, 32'd1111);
    ring_send(1, 1, 1, 32'd2222);
    ring_send(1, 4, 0, 32'h0000_0100);
    ring_access(1, 4, 0, 32'h0000_0200);
    repeat (14) @(posedge ring_clk);
    ring_read(1, 0);
    ring_read(1, 1);
    ring_read(4, 0);
    ring_write(1, 1, 32'd2222);
    ring_read(1, 1);

    // event counts in each selection
    for (int s = 0; s < 4; s++) begin
      sessions.delete();
      for (int i = 0; i < 8; i++) begin
        sessions.push_back((rng.below(1024) << 2) | s);
      end
      ring_write(2 + s, 0, {29'd0, 2'((s + 1) % 4), 1'b0});
      ring_write(2 + s, 0, {29'(rng.next()), 2'(s), 1'b0});
      repeat (30) @(posedge ring_clk);
      if (s == 3) begin
        for (int k = 0; k < 5; k++) begin
          @(posedge clk);
          push(0, desc_for(0, same_bank(sessions[0], k), 0, 10));
          push(1, desc_for(1, same_bank(sessions[0], k + 1), k == 2, 20));
          push_idle(0, 20);
          push_idle(1, 20);
          cycles(30);
        end
      end else begin
        for (int i = 0; i < 40; i++) begin
          int session;
          session = sessions[rng.below(8)];
          push(i % 4, desc_for(i % 4, session, rng.below(3) == 0, 4 * i));
        end
      end
      quiesce(700);
      ring_read(2 + s, 1);
      ring_read(2 + s, 0);
    end

    // selections that differ in bit 2 alone, and rewrites of the selection in force, which
    // keep the count
    ring_write(2, 0, 32'h0000_0004);
    ring_write(3, 0, 32'h0000_0006);
    ring_write(4, 0, 32'h0100_0004);
    ring_write(5, 0, 32'h0100_0006);
    repeat (30) @(posedge ring_clk);
    for (int s = 0; s < 4; s++) begin
      sessions.delete();
      for (int i = 0; i < 8; i++) begin
        sessions.push_back((rng.below(1024) << 2) | s);
      end
      if (regs.ctrl[s][2:1] == 2'd3) begin
        for (int k = 0; k < 5; k++) begin
          @(posedge clk);
          push(2, desc_for(2, same_bank(sessions[0], k), k == 3, 10));
          push(3, desc_for(3, same_bank(sessions[0], k + 1), 0, 20));
          push_idle(2, 20);
          push_idle(3, 20);
          cycles(30);
        end
      end else begin
        for (int i = 0; i < 40; i++) begin
          int session;
          session = sessions[rng.below(8)];
          push(i % 4, desc_for(i % 4, session, rng.below(3) == 0, 4 * i));
        end
      end
    end
    quiesce(700);
    for (int s = 0; s < 4; s++) begin
      ring_read(2 + s, 1);
    end

    // status counts at rest
    push(2, desc_for(2, 'h333, 0, 600000000));
    push(2, desc_for(2, 'h333, 1, -600000000));
    quiesce(300);
    repeat (30) @(posedge ring_clk);
    for (int p = 0; p < 4; p++) begin
      ring_read(1, 'h010 + p);
      ring_read(1, 'h020 + p);
    end
    end_run();
  endtask

  task automatic test_single_slice();
    longint first;
    longint count;
    start(48'd42, 30'd10000000, 32'h0000_BDA1);
    ready_all(READY_ON, 100);
    gen_pool.delete();
    gen_pool.push_back('h2A5);
    gen_drop_in = 16;
    generators(GEN_WORKLOAD, 100);
    gen_on[1] = 0;
    gen_on[2] = 0;
    gen_on[3] = 0;
    cycles(200);
    first = cyc;
    count = transfers;
    cycles(1200);
    $display("FIGURE single_slice_copies_per_cycle %0.4f", rate(transfers - count, cyc - first));
    if (transfers - count < (cyc - first) * 99 / 100) begin
      fail("one pipe sending to one session fell below one copy per cycle");
    end
    generators(GEN_WORKLOAD, 100);
    gen_drop_in = 8;
    cycles(300);
    end_run();
  endtask

  task automatic test_random();
    bit [47:0] sec;
    int pipe;
    sec = random_second(3000, 100);
    start(sec, random_ns(), 32'h0000_BDA1);
    ready_all(READY_RANDOM, 80);
    for (int i = 0; i < 40; i++) begin
      gen_pool.push_back(rng.below(4096));
    end
    gen_drop_in = 4;
    generators(GEN_MIX, 70);
    for (int round = 0; round < 8; round++) begin
      cycles(250);
      case (rng.below(5))
        0: begin
          pipe = rng.below(4);
          ring_access(1, 1, pipe, 32'(rng.below(20000)) - 32'd10000);
        end
        1: ring_read(1, 'h010 + rng.below(4));
        2: ring_read(1, 'h020 + rng.below(4));
        3: ready_kind[rng.below(4)] = READY_OFF;
        default: ready_all(READY_RANDOM, 40 + rng.below(60));
      endcase
      if (round == 4) begin
        load_tod_now(tod_hist[cyc].sec, tod_hist[cyc].ns >= 30'd999000000 ? 30'd0 :
                     tod_hist[cyc].ns + 30'd1000, 32'h0000_BDA1);
      end
    end
    ready_all(READY_ON, 100);
    end_run();
  endtask

  // watchdog and dispatch

  initial begin
    longint limit_ns;
    int seed;
    for (int p = 0; p < 4; p++) begin
      desc_valid[p] = 1'b0;
      desc_data[p] = '0;
      hdr_ready[p] = 1'b0;
      last_backpressure[p] = -1000;
      ready_kind[p] = READY_ON;
      ready_percent[p] = 100;
      gen_on[p] = 0;
      gen_rate[p] = 100;
      prev_valid[p] = 0;
      prev_taken[p] = 0;
      first_valid[p] = 0;
      ready_fell[p] = 0;
      ready_high[p] = 0;
      last_empty[p] = 0;
    end
    for (int n = 0; n < NODES; n++) begin
      last_config_write[n] = -1000000;
    end
    for (int s = 0; s < 4; s++) begin
      events_low_start[s] = 0;
      events_high_start[s] = -1;
    end
    for (int p = 0; p < 4; p++) begin
      corr_event_t initial_value;
      initial_value.value = 0;
      initial_value.possible_ps = 0;
      initial_value.certain_ps = 0;
      corr_events[p].push_back(initial_value);
    end
    tod_hist.push_back('0);
    cyc_time.push_back(0);
    order = new();
    regs = new();
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    trace = $test$plusargs("trace");
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    rng = new(64'(seed) * 64'd1000003 + 64'(test_name.len()) * 64'd7919 + 64'(test_name[0]));

    if (!$value$plusargs("watchdog_ns=%d", limit_ns)) begin
      limit_ns = 60000;
    end
    fork
      begin
        #(limit_ns);
        fail($sformatf("watchdog: test %s still running at %0d ns", test_name, limit_ns));
        finish();
      end
    join_none

    case (test_name)
      "workload":     test_workload();
      "peak":         test_peak();
      "conflict_recovery": test_conflict_recovery();
      "idle":         test_idle();
      "core_reset":   test_core_reset();
      "ring_reset":   test_ring_reset();
      "backpressure": test_backpressure();
      "sessions":     test_sessions();
      "order":        test_order();
      "time":         test_time();
      "ring":         test_ring();
      "single_slice": test_single_slice();
      "random":       test_random();
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish();
      end
    endcase
  end

endmodule
