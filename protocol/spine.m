const
  PIPES: 1;
  SLICES: 2;
  CREDITS: 4;
  QUEUE: 4;
  ROWS: 4;
  RESERVE: 3;
  SKID: 2;
  SETTLE: 2;

  -- (2 * SLICES + 1) ^ PIPES and 2 ^ PIPES
  OFFER_CODES: 5;
  RETIRE_CODES: 2;

  -- Ready stays low while I1 holds two descriptors, which it can when a drain
  -- ends. Without this a descriptor taken then waits a cycle longer, or is
  -- lost when another drain starts at once.
  HOLD_FULL_SKID: true;

type
  pipe_t: 0..PIPES-1;
  slice_t: 0..SLICES-1;
  row_t: 0..ROWS-1;
  row_count_t: 0..ROWS;
  credit_t: 0..CREDITS;
  key_index_t: 0..CREDITS-1;
  queue_t: 0..QUEUE;
  queue_index_t: 0..QUEUE-1;
  skid_count_t: 0..SKID;
  skid_index_t: 0..SKID-1;
  settle_t: 0..SETTLE;

  -- 0 is no offer, 1 + 2 * slice + drop otherwise, one field per pipe
  offer_t: 0..2*SLICES;
  offers_t: 0..OFFER_CODES-1;
  retire_mask_t: 0..RETIRE_CODES-1;

  descriptor_t: record
    slice: slice_t;
    drop: boolean;
    held: boolean;
  end;

  key_t: record
    drop: boolean;
    row: row_t;
    epoch: boolean;
  end;

  parked_t: record
    slice: slice_t;
    epoch: boolean;
  end;

  -- keys from I3 to the slice FIFO, credits and results back to the hub
  link_t: record
    keys: array [key_index_t] of key_t;
    key_count: credit_t;
    credits_back: credit_t;
    results: array [queue_index_t] of row_t;
    result_count: queue_t;
    results_arrived: queue_t;
  end;

  hub_pipe_t: record
    ready: boolean;
    skid: array [skid_index_t] of descriptor_t;
    skid_count: skid_count_t;
    stage2: descriptor_t;
    stage2_valid: boolean;
    credits: array [slice_t] of credit_t;
    queue_free: array [slice_t] of queue_t;
    rows: array [row_t] of parked_t;
    rows_used: row_count_t;
    write_row: row_t;
    read_row: row_t;
    header_valid: boolean;
    header_epoch: boolean;
  end;

var
  hub: array [pipe_t] of hub_pipe_t;
  link: array [pipe_t] of array [slice_t] of link_t;
  drain: boolean;
  settle: settle_t;
  live_epoch: boolean;
  held_epoch: boolean;

-- field p of a number written in the given base, one field per pipe
function field(value: 0..255; base: 2..255; p: pipe_t): 0..254;
var
  rest: 0..255;
begin
  rest := value;
  for i: pipe_t do
    if i < p then
      rest := rest / base;
    end;
  end;
  return rest % base;
end;

function quiet(): boolean;
begin
  for p: pipe_t do
    if hub[p].rows_used != 0 then
      return false;
    end;
    for s: slice_t do
      if hub[p].credits[s] != CREDITS then
        return false;
      end;
    end;
  end;
  return true;
end;

function ready_rule(p: pipe_t): boolean;
begin
  if drain then
    return false;
  end;
  if HOLD_FULL_SKID & hub[p].skid_count = SKID then
    return false;
  end;
  if ROWS - hub[p].rows_used < RESERVE then
    return false;
  end;
  for s: slice_t do
    if hub[p].credits[s] < RESERVE | hub[p].queue_free[s] < RESERVE then
      return false;
    end;
  end;
  return true;
end;

-- I2: take a credit, and for a copy a result-queue entry and the next row
procedure count_at_stage2(p: pipe_t);
var
  s: slice_t;
  n: credit_t;
begin
  alias h: hub[p] do
    s := h.stage2.slice;
    alias l: link[p][s] do
      assert h.credits[s] > 0 "credit taken with none left";
      h.credits[s] := h.credits[s] - 1;
      assert l.key_count < CREDITS "key FIFO overflow";
      n := l.key_count;
      l.keys[n].drop := h.stage2.drop;
      l.keys[n].epoch := live_epoch;
      if !h.stage2.drop then
        assert h.queue_free[s] > 0 "result-queue entry taken with none free";
        h.queue_free[s] := h.queue_free[s] - 1;
        assert h.rows_used < ROWS "parking row taken with none free";
        h.rows[h.write_row].slice := s;
        h.rows[h.write_row].epoch := live_epoch;
        l.keys[n].row := h.write_row;
        h.write_row := (h.write_row + 1) % ROWS;
        h.rows_used := h.rows_used + 1;
      end;
      l.key_count := n + 1;
    end;
  end;
end;

-- E2: the oldest parked copy leaves with the head of its slice's queue
procedure retire(p: pipe_t);
var
  s: slice_t;
begin
  alias h: hub[p] do
    if h.rows_used > 0 then
      s := h.rows[h.read_row].slice;
      alias l: link[p][s] do
        if l.results_arrived > 0 then
          assert l.results[0] = h.read_row "result paired with another copy's row";
          for i: queue_index_t do
            if i < l.result_count - 1 then
              l.results[i] := l.results[i + 1];
            end;
          end;
          undefine l.results[l.result_count - 1];
          l.result_count := l.result_count - 1;
          l.results_arrived := l.results_arrived - 1;

          h.header_valid := true;
          h.header_epoch := h.rows[h.read_row].epoch;
          undefine h.rows[h.read_row];
          h.read_row := (h.read_row + 1) % ROWS;
          h.rows_used := h.rows_used - 1;
          assert h.queue_free[s] < QUEUE "result-queue entry freed twice";
          h.queue_free[s] := h.queue_free[s] + 1;
        end;
      end;
    end;
  end;
end;

procedure ingress(p: pipe_t; offer: offer_t);
begin
  alias h: hub[p] do
    if !drain then
      if h.stage2_valid then
        count_at_stage2(p);
      end;
      if h.skid_count > 0 then
        h.stage2 := h.skid[0];
        h.stage2_valid := true;
        for i: skid_index_t do
          if i < h.skid_count - 1 then
            h.skid[i] := h.skid[i + 1];
          end;
        end;
        undefine h.skid[h.skid_count - 1];
        h.skid_count := h.skid_count - 1;
        for i: skid_index_t do
          if i < h.skid_count then
            assert h.skid[i].held "descriptor kept in I1 outside a drain";
          end;
        end;
      else
        h.stage2_valid := false;
        undefine h.stage2;
      end;
    else
      if h.stage2_valid then
        h.stage2.held := true;
      end;
      for i: skid_index_t do
        if i < h.skid_count then
          h.skid[i].held := true;
        end;
      end;
    end;

    if offer != 0 & h.ready then
      assert h.skid_count < SKID "I1 overflow";
      h.skid[h.skid_count].slice := (offer - 1) / 2;
      h.skid[h.skid_count].drop := (offer - 1) % 2 = 1;
      h.skid[h.skid_count].held := false;
      h.skid_count := h.skid_count + 1;
    end;
  end;
end;

startstate
begin
  for p: pipe_t do
    alias h: hub[p] do
      undefine h;
      h.ready := true;
      h.skid_count := 0;
      h.stage2_valid := false;
      for s: slice_t do
        h.credits[s] := CREDITS;
        h.queue_free[s] := QUEUE;
      end;
      h.rows_used := 0;
      h.write_row := 0;
      h.read_row := 0;
      h.header_valid := false;
    end;
    for s: slice_t do
      undefine link[p][s];
      link[p][s].key_count := 0;
      link[p][s].credits_back := 0;
      link[p][s].result_count := 0;
      link[p][s].results_arrived := 0;
    end;
  end;
  drain := false;
  settle := 0;
  live_epoch := false;
  undefine held_epoch;
end;

-- one core cycle of the hub, all pipes together
ruleset offers: offers_t; retire_mask: retire_mask_t; tod_step: boolean do
  rule "hub cycle"
    true
  ==>
  begin
    -- time-of-day step
    if tod_step then
      if !drain then
        held_epoch := live_epoch;
        live_epoch := !live_epoch;
        drain := true;
      end;
      settle := 0;
    end;

    for p: pipe_t do
      -- E3
      if hub[p].header_valid then
        if drain then
          assert hub[p].header_epoch = held_epoch "header stamped from the wrong time of day";
        else
          assert hub[p].header_epoch = live_epoch "header stamped from the wrong time of day";
        end;
        hub[p].header_valid := false;
        undefine hub[p].header_epoch;
      end;

      if field(retire_mask, 2, p) = 1 then
        retire(p);
      end;

      ingress(p, field(offers, 2*SLICES+1, p));
    end;

    -- end of the drain
    if drain & !tod_step then
      if quiet() then
        if settle = SETTLE then
          drain := false;
          settle := 0;
          undefine held_epoch;
        else
          settle := settle + 1;
        end;
      else
        settle := 0;
      end;
    end;

    for p: pipe_t do
      hub[p].ready := ready_rule(p);
    end;
  end;
end;

ruleset p: pipe_t; s: slice_t do
  rule "slice takes a key"
    link[p][s].key_count > 0
  ==>
  var
    key: key_t;
  begin
    alias l: link[p][s] do
      key := l.keys[0];
      for i: key_index_t do
        if i < l.key_count - 1 then
          l.keys[i] := l.keys[i + 1];
        end;
      end;
      undefine l.keys[l.key_count - 1];
      l.key_count := l.key_count - 1;

      assert l.credits_back < CREDITS "more credits returned than keys sent";
      l.credits_back := l.credits_back + 1;

      if !key.drop then
        assert l.result_count < QUEUE "more results than queue entries";
        l.results[l.result_count] := key.row;
        l.result_count := l.result_count + 1;
      end;
    end;
  end;

  rule "credit reaches the hub"
    link[p][s].credits_back > 0
  ==>
  begin
    assert hub[p].credits[s] < CREDITS "credit arrived with every credit at the hub";
    link[p][s].credits_back := link[p][s].credits_back - 1;
    hub[p].credits[s] := hub[p].credits[s] + 1;
  end;

  rule "result reaches its queue"
    link[p][s].results_arrived < link[p][s].result_count
  ==>
  var
    row: row_t;
  begin
    alias l: link[p][s] do
      row := l.results[l.results_arrived];
      assert !isundefined(hub[p].rows[row].slice) "result for a row that holds no copy";
      assert hub[p].rows[row].slice = s "result for a row of another slice";
      assert l.results_arrived < QUEUE - hub[p].queue_free[s] "result without a queue entry";
      l.results_arrived := l.results_arrived + 1;
    end;
  end;
end;

-- keys of two time-of-day epochs never meet in one slice
invariant "one epoch per slice"
  forall s: slice_t do
    forall p: pipe_t do
      forall q: pipe_t do
        forall i: key_index_t do
          forall j: key_index_t do
            (i < link[p][s].key_count & j < link[q][s].key_count)
              -> link[p][s].keys[i].epoch = link[q][s].keys[j].epoch
          end
        end
      end
    end
  end;

invariant "credits conserved"
  forall p: pipe_t do
    forall s: slice_t do
      hub[p].credits[s] + link[p][s].key_count + link[p][s].credits_back = CREDITS
    end
  end;

liveness "can go idle"
  !drain &
  forall p: pipe_t do
    hub[p].skid_count = 0 & !hub[p].stage2_valid & hub[p].rows_used = 0 &
    forall s: slice_t do
      link[p][s].key_count = 0 & link[p][s].result_count = 0 &
      hub[p].credits[s] = CREDITS
    end
  end;
