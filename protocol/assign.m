const
  -- The whole model does not finish in five minutes, so it is checked in two
  -- parts. Numbering depends only on the sequence of groups, which equal
  -- keys arriving one per pipe and cycle can already form, so the pipeline
  -- runs with one key value and no FIFO depth. The merge alone runs with
  -- every order of three key values and of the entries' arrival.
  NUMBERING: true;

  PIPES: 2;
  LANES: 2;
  DEPTH: NUMBERING ? 1 : 2;
  KEYS: NUMBERING ? 1 : 3;
  SESSIONS: 2;

  -- groups ahead whose results are forwarded, 3 in the design
  FORWARD: 3;

  -- the merge compares second keys as well as heads
  SECOND_KEYS: true;

  -- a second key that entered in the same cycle as a head holds it back
  SAME_CYCLE_HOLDS: true;

  -- an expired second key counts as having entered no later than every head
  EXPIRED_HOLDS: true;

  -- cycles after the last offer by which every key must be numbered: the
  -- merge takes at least one key a cycle, and S4 to S6 take three more
  DRAIN_LIMIT: PIPES * DEPTH + 3;

type
  pipe_t: 0..PIPES-1;
  lane_t: 0..LANES-1;
  lane_count_t: 0..LANES;
  slot_t: 0..DEPTH-1;
  fill_t: 0..DEPTH;

  -- both sessions are on one bank, so two different sessions always conflict
  session_t: scalarset(SESSIONS);
  key_value_t: 0..KEYS-1;
  source_t: 0..3;
  pipe_count_t: 0..PIPES;

  -- offered key of a pipe: none, a copy or a drop marker
  kind_t: enum { none, copy, drop };

  -- wait[p] counts the entries of FIFO p that arrived no later than this
  -- one, which is all the merge needs of the entry cycles
  entry_t: record
    session: session_t;
    drop: boolean;
    key: key_value_t;
    wait: array [pipe_t] of fill_t;
    expired: boolean;
  end;

  fifo_t: record
    entries: array [slot_t] of entry_t;
    fill: fill_t;
  end;

  -- S3 terms: copies of the session earlier in the group, drop markers since
  -- the last of them, whether one exists, and the forwarding source.
  -- Counts are kept relative to the ideal numbering, so every state that is
  -- still current equals it and only a flag (live) is needed. A state that a
  -- newer group of its session replaced is stale.
  lane_state_t: record
    valid: boolean;
    session: session_t;
    drop: boolean;
    rank: 0..LANES-1;
    drops_since: 0..LANES-1;
    copy_before: boolean;
    last: boolean;
    source: source_t;
    word_live: boolean;
  end;

  group_t: array [lane_t] of lane_state_t;

  -- a session's state after its last key in a group
  result_t: record
    present: boolean;
    live: boolean;
  end;

  result_group_t: array [session_t] of result_t;

  session_flags_t: array [session_t] of boolean;
  taken_t: array [pipe_t] of boolean;

var
  fifo: array [pipe_t] of fifo_t;
  read_stage: group_t;
  data_stage: group_t;
  assign_stage: group_t;
  result_stage: result_group_t;
  history_1: result_group_t;
  history_2: result_group_t;
  bank_live: array [session_t] of boolean;
  quiet_cycles: 0..DRAIN_LIMIT;

function slice_empty(): boolean;
begin
  for p: pipe_t do
    if fifo[p].fill != 0 then
      return false;
    end;
  end;
  for l: lane_t do
    if read_stage[l].valid | data_stage[l].valid | assign_stage[l].valid then
      return false;
    end;
  end;
  return true;
end;

function group_has(var g: group_t; s: session_t): boolean;
begin
  for l: lane_t do
    if g[l].valid then
      if g[l].session = s then
        return true;
      end;
    end;
  end;
  return false;
end;

function result_live(var g: result_group_t; s: session_t): boolean;
begin
  assert g[s].present "forwarding source holds no result of the session";
  return g[s].live;
end;

-- head order: older key first, then pipe order
function precedes(a: pipe_t; b: pipe_t): boolean;
begin
  if fifo[a].entries[0].key != fifo[b].entries[0].key then
    return fifo[a].entries[0].key < fifo[b].entries[0].key;
  end;
  return a < b;
end;

-- entry i of FIFO q arrived strictly before entry j of FIFO p
function arrived_before(q: pipe_t; i: slot_t; p: pipe_t; j: slot_t): boolean;
begin
  return i < fifo[p].entries[j].wait[q] & !(j < fifo[q].entries[i].wait[p]);
end;

-- the second key of FIFO q holds back the head of FIFO p
function holds_back(q: pipe_t; p: pipe_t): boolean;
var
  older: boolean;
  entered_first: boolean;
begin
  if !SECOND_KEYS | q = p | fifo[q].fill < 2 then
    return false;
  end;
  older := fifo[q].entries[1].key < fifo[p].entries[0].key
           & fifo[q].entries[0].key < fifo[p].entries[0].key;
  if !older then
    return false;
  end;
  if fifo[q].entries[1].expired then
    return EXPIRED_HOLDS;
  end;
  if SAME_CYCLE_HOLDS then
    entered_first := 1 < fifo[p].entries[0].wait[q];
  else
    entered_first := arrived_before(q, 1, p, 0);
  end;
  return entered_first & !fifo[p].entries[0].expired;
end;

-- S4: each key's row is read, and a forwarded key needs no word
procedure read_banks(var g: group_t);
begin
  for l: lane_t do
    if g[l].valid then
      if g[l].source = 0 then
        g[l].word_live := bank_live[g[l].session];
      end;
    end;
  end;
end;

-- S6: base from the newest group that holds the session, else the bank word.
-- The ideal numbering is worked through the group key by key: copies so far,
-- and drop markers since the group began or since its last copy. A copy's
-- number is base.seq + rank + 1, which equals the ideal only with a current
-- base and a rank equal to the copies so far. Its gap equals the ideal for
-- every earlier history only if both count from the same point.
procedure assign(var g: group_t; var next_result: result_group_t; var numbered: session_flags_t);
var
  base_live: boolean;
  copies: array [session_t] of lane_count_t;
  drops: array [session_t] of lane_count_t;
  after_copy: array [session_t] of boolean;
begin
  for s: session_t do
    numbered[s] := false;
    copies[s] := 0;
    drops[s] := 0;
    after_copy[s] := false;
  end;
  undefine next_result;
  for s: session_t do
    next_result[s].present := false;
  end;

  for l: lane_t do
    if g[l].valid then
      alias k: g[l] do
        switch k.source
        case 0:
          base_live := k.word_live;
        case 1:
          base_live := result_live(result_stage, k.session);
        case 2:
          base_live := result_live(history_1, k.session);
        case 3:
          base_live := result_live(history_2, k.session);
        end;
        assert base_live "base taken from a state that a newer group replaced";

        if k.drop then
          assert k.rank = copies[k.session] & k.copy_before = after_copy[k.session]
                 & k.drops_since = drops[k.session]
            "session state differs from the ideal numbering";
          drops[k.session] := drops[k.session] + 1;
        else
          assert k.rank = copies[k.session] "copy numbered out of its session's order";
          assert k.copy_before = after_copy[k.session] & k.drops_since = drops[k.session]
            "copy reports a wrong gap";
          copies[k.session] := copies[k.session] + 1;
          after_copy[k.session] := true;
          drops[k.session] := 0;
        end;
        numbered[k.session] := true;

        if k.last then
          next_result[k.session].present := true;
          next_result[k.session].live := true;
        end;
      end;
    end;
  end;
end;

-- S2 and S3: order the heads, take the longest run of them that meets the
-- group limits and in which no head is held back, and form each key's terms
procedure merge(var g: group_t; var taken: taken_t);
var
  order: array [pipe_t] of pipe_t;
  count: pipe_count_t;
  used: array [pipe_t] of boolean;
  best: pipe_t;
  found: boolean;
  size: lane_count_t;
  stop: boolean;
  p: pipe_t;
  monotone: boolean;
  any_waiting: boolean;
begin
  undefine g;
  for l: lane_t do
    g[l].valid := false;
  end;
  for q: pipe_t do
    taken[q] := false;
  end;

  count := 0;
  for x: pipe_t do
    used[x] := false;
  end;
  for n: pipe_t do
    found := false;
    for x: pipe_t do
      if fifo[x].fill > 0 & !used[x] then
        if !found then
          best := x;
          found := true;
        elsif precedes(x, best) then
          best := x;
        end;
      end;
    end;
    if found then
      used[best] := true;
      order[count] := best;
      count := count + 1;
    end;
  end;

  size := 0;
  stop := false;
  for n: pipe_t do
    if !stop & n < count then
      p := order[n];
      if size = LANES then
        stop := true;
      else
        for l: lane_t do
          if l < size then
            if g[l].session != fifo[p].entries[0].session then
              stop := true;
            end;
          end;
        end;
        for q: pipe_t do
          if holds_back(q, p) then
            stop := true;
          end;
        end;
      end;

      if !stop then
        assert !taken[p] "two keys of one pipe in a group";
        alias b: fifo[p].entries[0] do

          -- an older key of another pipe that arrived no later and whose own
          -- FIFO holds nothing younger ahead of it must not be passed over
          if KEYS > 1 then
            for q: pipe_t do
              if q != p then
                for i: slot_t do
                  if i < b.wait[q] & i < fifo[q].fill & !(i = 0 & taken[q]) then
                    monotone := true;
                    for j: slot_t do
                      if j < i & fifo[q].entries[j].key > fifo[q].entries[i].key then
                        monotone := false;
                      end;
                    end;
                    assert !(monotone & fifo[q].entries[i].key < b.key)
                      "younger key numbered before an older key of another pipe";
                  end;
                end;
              end;
            end;
          end;

          taken[p] := true;
          g[size].valid := true;
          g[size].session := b.session;
          g[size].drop := b.drop;
        end;
        size := size + 1;
      end;
    end;
  end;

  any_waiting := false;
  for q: pipe_t do
    if fifo[q].fill > 0 then
      any_waiting := true;
    end;
  end;
  assert !any_waiting | size > 0 "merge took no key";

  if NUMBERING then
    -- count terms and last-occurrence flags
    for l: lane_t do
      if g[l].valid then
        g[l].rank := 0;
        g[l].drops_since := 0;
        g[l].copy_before := false;
        g[l].last := true;
        for e: lane_t do
          if g[e].valid then
            if g[e].session = g[l].session then
              if e < l then
                if g[e].drop then
                  g[l].drops_since := g[l].drops_since + 1;
                else
                  g[l].rank := g[l].rank + 1;
                  g[l].copy_before := true;
                  g[l].drops_since := 0;
                end;
              elsif e > l then
                g[l].last := false;
              end;
            end;
          end;
        end;

        -- the groups now at S4, S5 and S6 will be at S7 and the two stages
        -- after it when this group assigns
        if FORWARD >= 1 & group_has(read_stage, g[l].session) then
          g[l].source := 1;
        elsif FORWARD >= 2 & group_has(data_stage, g[l].session) then
          g[l].source := 2;
        elsif FORWARD >= 3 & group_has(assign_stage, g[l].session) then
          g[l].source := 3;
        else
          g[l].source := 0;
        end;
      end;
    end;
  end;
end;

function unexpired_entry(): boolean;
begin
  for p: pipe_t do
    for i: slot_t do
      if i < fifo[p].fill then
        if !fifo[p].entries[i].expired then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

procedure pop_head(p: pipe_t);
begin
  alias f: fifo[p] do
    for i: slot_t do
      if i < f.fill - 1 then
        f.entries[i] := f.entries[i + 1];
      end;
    end;
    undefine f.entries[f.fill - 1];
    f.fill := f.fill - 1;
  end;
  if KEYS > 1 then
    for q: pipe_t do
      if q != p then
        for i: slot_t do
          if i < fifo[q].fill & fifo[q].entries[i].wait[p] > 0 then
            fifo[q].entries[i].wait[p] := fifo[q].entries[i].wait[p] - 1;
          end;
        end;
      end;
    end;
  end;
end;

procedure push(p: pipe_t; kind: kind_t; s: session_t; key: key_value_t);
begin
  alias f: fifo[p] do
    if kind != none & f.fill < DEPTH then
      f.entries[f.fill].session := s;
      f.entries[f.fill].drop := kind = drop;
      f.entries[f.fill].key := key;
      f.entries[f.fill].expired := false;
      f.fill := f.fill + 1;
    end;
  end;
end;

procedure mark_group(var g: group_t; s: session_t);
begin
  for l: lane_t do
    if g[l].valid then
      if g[l].session = s & g[l].source = 0 then
        g[l].word_live := false;
      end;
    end;
  end;
end;

procedure mark_results(var g: result_group_t; s: session_t);
begin
  if g[s].present then
    g[s].live := false;
  end;
end;

-- a session just numbered makes every older state of it stale, called after
-- the stages have moved on
procedure mark_stale(var numbered: session_flags_t);
begin
  for s: session_t do
    if numbered[s] then
      bank_live[s] := false;
      mark_group(data_stage, s);
      mark_group(assign_stage, s);
      mark_results(history_1, s);
      mark_results(history_2, s);
    end;
  end;
end;

procedure clear_group(var g: group_t);
begin
  undefine g;
  for l: lane_t do
    g[l].valid := false;
  end;
end;

procedure clear_results(var g: result_group_t);
begin
  undefine g;
  for s: session_t do
    g[s].present := false;
  end;
end;

startstate
begin
  for p: pipe_t do
    undefine fifo[p];
    fifo[p].fill := 0;
  end;
  clear_group(read_stage);
  clear_group(data_stage);
  clear_group(assign_stage);
  clear_results(result_stage);
  clear_results(history_1);
  clear_results(history_2);
  for s: session_t do
    bank_live[s] := true;
  end;
  quiet_cycles := 0;
end;

-- one key offered to each pipe's FIFO, written at the end of the cycle
ruleset kind_0: kind_t; session_0: session_t; key_0: key_value_t;
        kind_1: kind_t; session_1: session_t; key_1: key_value_t do
  rule "slice cycle"
    (NUMBERING | (kind_0 != drop & kind_1 != drop))
  ==>
  var
    next_data: group_t;
    next_result: result_group_t;
    next_read: group_t;
    numbered: session_flags_t;
    taken: taken_t;
    fill_before: array [pipe_t] of fill_t;
  begin
    merge(next_read, taken);
    for p: pipe_t do
      if taken[p] then
        pop_head(p);
      end;
    end;

    if NUMBERING then
      -- S4 read sees the bank before this edge's writes
      next_data := read_stage;
      read_banks(next_data);

      -- S7 bank write of each session's last key
      for s: session_t do
        if result_stage[s].present then
          bank_live[s] := result_stage[s].live;
        end;
      end;

      assign(assign_stage, next_result, numbered);

      history_2 := history_1;
      history_1 := result_stage;
      result_stage := next_result;
      assign_stage := data_stage;
      data_stage := next_data;
      read_stage := next_read;
      mark_stale(numbered);
    end;

    for p: pipe_t do
      fill_before[p] := fifo[p].fill;
    end;
    push(0, kind_0, session_0, key_0);
    push(1, kind_1, session_1, key_1);
    if KEYS > 1 then
      for p: pipe_t do
        if fifo[p].fill > fill_before[p] then
          for q: pipe_t do
            if q != p then
              fifo[p].entries[fifo[p].fill - 1].wait[q] := fifo[q].fill;
            end;
          end;
        end;
      end;
    end;

    if kind_0 != none | kind_1 != none | slice_empty() then
      quiet_cycles := 0;
    else
      assert quiet_cycles < DRAIN_LIMIT "key not numbered in time after the last offer";
      quiet_cycles := quiet_cycles + 1;
    end;
  end;
end;

-- entries expire oldest first and at no fixed age, which covers the 32
-- cycles of the design and every other age
rule "entries expire"
  KEYS > 1 & unexpired_entry()
==>
var
  first: array [pipe_t] of slot_t;
  waiting: array [pipe_t] of boolean;
  oldest: array [pipe_t] of boolean;
begin
  for p: pipe_t do
    waiting[p] := false;
    for i: slot_t do
      if !waiting[p] & i < fifo[p].fill then
        if !fifo[p].entries[i].expired then
          first[p] := i;
          waiting[p] := true;
        end;
      end;
    end;
  end;

  for p: pipe_t do
    oldest[p] := waiting[p];
    for q: pipe_t do
      if q != p & waiting[p] & waiting[q] then
        if arrived_before(q, first[q], p, first[p]) then
          oldest[p] := false;
        end;
      end;
    end;
  end;

  for p: pipe_t do
    if oldest[p] then
      fifo[p].entries[first[p]].expired := true;
    end;
  end;
end;
