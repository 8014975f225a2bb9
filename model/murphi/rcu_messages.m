-- Retire, log and recovery messages

const
  NPAIR : 2;
  LANES : 2;
  ROWS : 2;
  SLACK : 4;
  SEQS : 8;
  HALF : 4;
  LOGSIZE : 2;
  COMMON : 1;
  QDEPTH : 3;
  NREG : 2;
  NWORD : 3;
  HISTORY : 4;

  -- Each pair starts verified through 5 and is done when it is verified
  -- through 3, after its sequence has wrapped once.
  START : 5;
  FINISH : 11;

  -- Rule switches. The committed values are the specification's rules. The
  -- others bring back earlier rules for which this model found failures.
  LOG_CLEAR_AT_DRAINED : 1;
  WINDOW_RULE : 1;
  HOLD_RULE : 1;
  GUARANTEED : 1;
  EARLY_FLUSH : 1;
  BANK_ORDER : 1;

type
  pair_t : 0..NPAIR-1;
  lane_t : 0..LANES-1;
  seq_t : 0..SEQS-1;
  reg_t : 0..NREG-1;
  word_t : 0..NWORD-1;
  slot_t : 0..SLACK-1;
  ring_t : 0..LOGSIZE-1;
  depth_t : 0..QDEPTH-1;
  tag_t : 0..NPAIR*SEQS;
  kind_t : enum { NONE, REG, STORE };
  state_t : enum { RUN, QUEUED, FLUSH, DRAINED, CKPT_WAIT, REPLAY };

  entry_t : record
    full : boolean;
    seq : seq_t;
  end;

  log_t : record
    seq : seq_t;
    addr : word_t;
    prior : tag_t;
  end;

  write_t : record
    pair : pair_t;
    reg : reg_t;
    seq : seq_t;
  end;

  lane_queue_t : record
    count : 0..QDEPTH;
    e : array [depth_t] of write_t;
  end;

  drain_t : record
    pair : pair_t;
    seq : seq_t;
    ok : boolean;
  end;

  history_t : record
    count : 0..HISTORY;
    e : array [0..HISTORY-1] of drain_t;
  end;

var
  -- leading threads (core A)
  lead_seq : array [pair_t] of seq_t;
  lead_crd : array [pair_t] of 0..SLACK;
  log_crd : array [pair_t] of 0..LOGSIZE;
  drain_ptr : array [pair_t] of seq_t;
  drain_end : array [pair_t] of seq_t;

  -- trailing threads (core B)
  trail_seq : array [pair_t] of seq_t;
  trail_crd : array [pair_t] of 0..SLACK;
  doomed : boolean;
  stalled : boolean;

  -- unit, per pair
  state : array [pair_t] of state_t;
  verified : array [pair_t] of seq_t;
  wrapped : array [pair_t] of boolean;
  lead_exp : array [pair_t] of seq_t;
  trail_exp : array [pair_t] of seq_t;
  credit_ptr : array [pair_t] of seq_t;
  lead_owed : array [pair_t] of 0..SLACK;
  log_owed : array [pair_t] of 0..LOGSIZE;
  slack : array [pair_t] of array [slot_t] of entry_t;
  ring : array [pair_t] of array [ring_t] of log_t;
  ring_count : array [pair_t] of 0..LOGSIZE;
  ckpt : array [pair_t] of array [reg_t] of seq_t;

  -- unit, common to the direction
  reserved : array [lane_t] of array [pair_t] of 0..QDEPTH;
  queue : array [lane_t] of lane_queue_t;
  order : array [pair_t] of pair_t;
  order_count : 0..NPAIR;
  busy : boolean;
  current : pair_t;
  last_replayed : seq_t;

  -- memory and the verified execution's memory
  mem : array [word_t] of tag_t;
  golden : array [word_t] of tag_t;
  history : array [word_t] of history_t;

-- Program of every pair: registers 0 and 1, its own word and the common word 2

function kind(s : seq_t) : kind_t;
begin
  if s = 2 | s = 3 | s = 7 then
    return STORE;
  endif;
  if s = 4 then
    return NONE;
  endif;
  return REG;
end;

function dest(s : seq_t) : reg_t;
begin
  if s = 1 | s = 6 then
    return 1;
  endif;
  return 0;
end;

function word(p : pair_t; s : seq_t) : word_t;
begin
  if s = 3 | s = 7 then
    return 2;
  endif;
  return p;
end;

function tag(p : pair_t; s : seq_t) : tag_t;
begin
  return 1 + p * SEQS + s;
end;

function last_write(r : reg_t; s : seq_t) : seq_t;
var x : seq_t;
begin
  x := s;
  while !(kind(x) = REG & dest(x) = r) do
    x := (x + SEQS - 1) % SEQS;
  end;
  return x;
end;

-- Sequence arithmetic

function next(s : seq_t) : seq_t;
begin
  return (s + 1) % SEQS;
end;

function seq_le(a : seq_t; b : seq_t) : boolean;
begin
  return (b + SEQS - a) % SEQS < HALF;
end;

function slot(s : seq_t) : slot_t;
begin
  return s % LANES + LANES * ((s / LANES) % ROWS);
end;

function age(p : pair_t; s : seq_t) : 0..SEQS-1;
begin
  return (verified[p] + SEQS - s) % SEQS;
end;

function position(p : pair_t) : 0..2*SEQS;
begin
  if wrapped[p] then
    return SEQS + verified[p];
  endif;
  return verified[p];
end;

function finished(p : pair_t) : boolean;
begin
  return state[p] = RUN & position(p) = FINISH;
end;

-- Clears and flush as the cores see them

function ret_clear(p : pair_t) : boolean;
begin
  return state[p] != RUN;
end;

function log_clear(p : pair_t) : boolean;
begin
  if LOG_CLEAR_AT_DRAINED = 1 then
    return state[p] = DRAINED | state[p] = CKPT_WAIT | state[p] = REPLAY;
  endif;
  return state[p] != RUN;
end;

function flush(p : pair_t) : boolean;
begin
  return state[p] = FLUSH;
end;

procedure apply_clears(p : pair_t);
begin
  if ret_clear(p) then
    lead_crd[p] := 0;
    trail_crd[p] := 0;
  endif;
  if log_clear(p) then
    log_crd[p] := 0;
  endif;
end;

-- Checkpoint queue reservations

function holds(p : pair_t; l : lane_t) : 0..QDEPTH*2;
var n : 0..QDEPTH*2;
begin
  n := reserved[l][p];
  for i : depth_t do
    if i < queue[l].count then
      if queue[l].e[i].pair = p then
        n := n + 1;
      endif;
    endif;
  end;
  return n;
end;

function lane_total(l : lane_t) : 0..QDEPTH*4;
var n : 0..QDEPTH*4;
begin
  n := 0;
  for q : pair_t do
    n := n + holds(q, l);
  end;
  return n;
end;

function can_reserve(p : pair_t; l : lane_t) : boolean;
var used : 0..QDEPTH*4;
begin
  if GUARANTEED = 0 then
    return lane_total(l) < QDEPTH;
  endif;
  if holds(p, l) = 0 then
    return true;
  endif;
  used := 0;
  for q : pair_t do
    if holds(q, l) > 1 then
      used := used + holds(q, l) - 1;
    endif;
  end;
  return used < COMMON;
end;

-- Credit return, one cycle later in the unit and modelled at once

procedure return_credits();
var s : seq_t;
var stop : boolean;
begin
  for p : pair_t do
    if !ret_clear(p) then
      if lead_crd[p] + lead_owed[p] > SLACK then
        error "core holds more retire credits than its slack region";
      endif;
      lead_crd[p] := lead_crd[p] + lead_owed[p];
      lead_owed[p] := 0;

      stop := false;
      while !stop & credit_ptr[p] != lead_exp[p] do
        s := credit_ptr[p];
        if kind(s) = REG then
          if can_reserve(p, s % LANES) then
            reserved[s % LANES][p] := reserved[s % LANES][p] + 1;
          else
            stop := true;
          endif;
        endif;
        if !stop then
          trail_crd[p] := trail_crd[p] + 1;
          credit_ptr[p] := next(s);
        endif;
      end;
    endif;

    if !log_clear(p) then
      if log_crd[p] + log_owed[p] > LOGSIZE then
        error "core holds more log credits than its log ring";
      endif;
      log_crd[p] := log_crd[p] + log_owed[p];
      log_owed[p] := 0;
    endif;
  end;
end;

-- Leading core's store queue

procedure skip_to_store(p : pair_t);
begin
  while drain_ptr[p] != drain_end[p] & kind(drain_ptr[p]) != STORE do
    drain_ptr[p] := next(drain_ptr[p]);
  end;
end;

-- Take the flush at once: a store that drains before the core sees the
-- flush looks to the unit like one that drained before the mismatch.
procedure take_flush(p : pair_t);
var after_r : 0..SEQS-1;
var undrained : 0..SEQS-1;
begin
  after_r := (drain_end[p] + SEQS - next(verified[p])) % SEQS;
  undrained := (drain_end[p] + SEQS - drain_ptr[p]) % SEQS;
  if after_r >= undrained then
    drain_end[p] := drain_ptr[p];
  else
    drain_end[p] := next(verified[p]);
  endif;
  skip_to_store(p);
end;

function may_retire(p : pair_t) : boolean;
var span : 0..SEQS-1;
var ahead : 0..SEQS-1;
begin
  ahead := (lead_seq[p] + SEQS - verified[p]) % SEQS;
  if position(p) + ahead > FINISH then
    return false;
  endif;
  span := (lead_seq[p] + SEQS - drain_ptr[p]) % SEQS;
  if WINDOW_RULE = 1 then
    return span < HALF;
  endif;
  return span < SEQS - 1;
end;

function held(p : pair_t; w : word_t) : boolean;
begin
  for i : 0..HISTORY-1 do
    if i < history[w].count then
      if history[w].e[i].pair != p & !history[w].e[i].ok then
        return true;
      endif;
    endif;
  end;
  return false;
end;

-- Verified execution's memory

procedure settle(w : word_t);
begin
  while history[w].count > 0 & history[w].e[0].ok do
    golden[w] := tag(history[w].e[0].pair, history[w].e[0].seq);
    for i := 0 to HISTORY-2 do
      history[w].e[i] := history[w].e[i+1];
    end;
    undefine history[w].e[HISTORY-1];
    history[w].count := history[w].count - 1;
  end;
end;

procedure history_verify(p : pair_t; v : seq_t);
begin
  for w : word_t do
    for i : 0..HISTORY-1 do
      if i < history[w].count then
        if history[w].e[i].pair = p & seq_le(history[w].e[i].seq, v) then
          history[w].e[i].ok := true;
        endif;
      endif;
    end;
    settle(w);
  end;
end;

procedure history_abandon(p : pair_t);
var n : 0..HISTORY;
var kept : history_t;
begin
  for w : word_t do
    undefine kept;
    n := 0;
    for i : 0..HISTORY-1 do
      if i < history[w].count then
        if history[w].e[i].pair != p | history[w].e[i].ok then
          kept.e[n] := history[w].e[i];
          n := n + 1;
        endif;
      endif;
    end;
    kept.count := n;
    history[w] := kept;
    settle(w);
  end;
end;

function reference(w : word_t) : tag_t;
var last : drain_t;
begin
  if history[w].count = 0 then
    return golden[w];
  endif;
  last := history[w].e[history[w].count - 1];
  return tag(last.pair, last.seq);
end;

-- Verdicts

procedure free_log(p : pair_t);
begin
  while ring_count[p] > 0 & seq_le(ring[p][0].seq, verified[p]) do
    for i := 0 to LOGSIZE-2 do
      ring[p][i] := ring[p][i+1];
    end;
    undefine ring[p][LOGSIZE-1];
    ring_count[p] := ring_count[p] - 1;
    log_owed[p] := log_owed[p] + 1;
  end;
end;

procedure verify(p : pair_t; s : seq_t);
var l : lane_t;
begin
  if s != next(verified[p]) then
    error "verdict out of order";
  endif;
  if s = 0 then
    wrapped[p] := true;
  endif;
  verified[p] := s;

  if kind(s) = REG then
    l := s % LANES;
    if reserved[l][p] = 0 then
      error "verified register write without a queue reservation";
    endif;
    if queue[l].count = QDEPTH then
      error "checkpoint write queue overflow";
    endif;
    reserved[l][p] := reserved[l][p] - 1;
    queue[l].e[queue[l].count].pair := p;
    queue[l].e[queue[l].count].reg := dest(s);
    queue[l].e[queue[l].count].seq := s;
    queue[l].count := queue[l].count + 1;
  endif;

  history_verify(p, s);
  free_log(p);
end;

procedure mismatch(p : pair_t; s : seq_t);
begin
  if s != next(verified[p]) then
    error "mismatch verdict not at the verified sequence + 1";
  endif;

  -- Hold the pair at its start values while the clear is asserted.
  for l : lane_t do
    reserved[l][p] := 0;
  end;
  for e : slot_t do
    slack[p][e].full := false;
    undefine slack[p][e].seq;
  end;
  lead_owed[p] := 0;
  lead_exp[p] := s;
  trail_exp[p] := s;
  credit_ptr[p] := s;

  if EARLY_FLUSH = 1 then
    state[p] := FLUSH;
    take_flush(p);
  else
    state[p] := QUEUED;
    order[order_count] := p;
    order_count := order_count + 1;
  endif;
  apply_clears(p);

  -- Both cores forget the unanswered records.
  lead_seq[p] := s;
  trail_seq[p] := s;
end;

-- Leading core retires a record into the slack

ruleset p : pair_t do
  rule "leading thread retires"
    state[p] = RUN & lead_crd[p] > 0 & may_retire(p)
  ==>
  var s : seq_t;
  var e : slot_t;
  begin
    lead_crd[p] := lead_crd[p] - 1;
    s := lead_seq[p];
    lead_seq[p] := next(s);
    drain_end[p] := lead_seq[p];
    skip_to_store(p);

    if s != lead_exp[p] then
      error "leading record out of sequence";
    endif;
    e := slot(s);
    if slack[p][e].full then
      error "slack entry overwritten before its trailing twin read it";
    endif;
    slack[p][e].full := true;
    slack[p][e].seq := s;
    lead_exp[p] := next(s);

    return_credits();
  end;
end;

-- Trailing core retires a record, compared against the slack

ruleset p : pair_t; bad : boolean do
  rule "trailing thread retires"
    state[p] = RUN & trail_crd[p] > 0 & !(p = 0 & stalled)
  ==>
  var s : seq_t;
  var e : slot_t;
  begin
    trail_crd[p] := trail_crd[p] - 1;
    s := trail_seq[p];
    trail_seq[p] := next(s);

    if s != trail_exp[p] then
      error "trailing record out of sequence";
    endif;
    e := slot(s);
    if !slack[p][e].full | slack[p][e].seq != s then
      error "trailing record without its leading twin";
    endif;
    slack[p][e].full := false;
    undefine slack[p][e].seq;
    lead_owed[p] := lead_owed[p] + 1;
    trail_exp[p] := next(s);

    if bad then
      mismatch(p, s);
    else
      verify(p, s);
    endif;
    return_credits();
  end;
end;

-- Pair 0's trailing thread stops for good

rule "trailing thread of pair 0 stalls"
  doomed & !stalled
==>
begin
  stalled := true;
end;

-- L2 drains a leading store and writes the undo log

ruleset p : pair_t do
  rule "leading store drains"
    drain_ptr[p] != drain_end[p] & log_crd[p] > 0
    & (HOLD_RULE = 0 | !held(p, word(p, drain_ptr[p])))
  ==>
  var s : seq_t;
  var w : word_t;
  begin
    s := drain_ptr[p];
    w := word(p, s);
    log_crd[p] := log_crd[p] - 1;

    if log_clear(p) then
      error "log write after the log clear";
    endif;
    if seq_le(s, verified[p]) then
      log_owed[p] := log_owed[p] + 1;
    else
      if ring_count[p] = LOGSIZE then
        error "undo log entry overwritten while still needed";
      endif;
      ring[p][ring_count[p]].seq := s;
      ring[p][ring_count[p]].addr := w;
      ring[p][ring_count[p]].prior := mem[w];
      ring_count[p] := ring_count[p] + 1;
    endif;
    mem[w] := tag(p, s);

    if history[w].count = HISTORY then
      error "drain history too short for this model";
    endif;
    history[w].e[history[w].count].pair := p;
    history[w].e[history[w].count].seq := s;
    history[w].e[history[w].count].ok := seq_le(s, verified[p]);
    history[w].count := history[w].count + 1;
    settle(w);

    drain_ptr[p] := next(s);
    skip_to_store(p);
    return_credits();
  end;
end;

-- Drained answer, after which the unit asserts the log clear

ruleset p : pair_t do
  rule "leading core answers drained"
    flush(p) & drain_ptr[p] = drain_end[p]
  ==>
  begin
    if EARLY_FLUSH = 1 then
      state[p] := DRAINED;
      order[order_count] := p;
      order_count := order_count + 1;
    else
      state[p] := CKPT_WAIT;
    endif;
    apply_clears(p);
  end;
end;

-- Recovery sequencer, one pair at a time

rule "sequencer takes the next recovery"
  !busy & order_count > 0
==>
var p : pair_t;
begin
  p := order[0];
  if order_count > 1 then
    order[0] := order[1];
  endif;
  order_count := order_count - 1;
  undefine order[order_count];
  busy := true;
  current := p;
  if EARLY_FLUSH = 1 then
    state[p] := CKPT_WAIT;
  else
    state[p] := FLUSH;
    take_flush(p);
  endif;
  apply_clears(p);
end;

rule "checkpoint queue holds no write of the pair"
  busy & state[current] = CKPT_WAIT
  & forall l : lane_t do
      forall i : depth_t do
        i >= queue[l].count | queue[l].e[i].pair != current
      end
    end
==>
begin
  state[current] := REPLAY;
end;

rule "replay newest log entry"
  busy & state[current] = REPLAY & ring_count[current] > 0
==>
var p : pair_t;
var t : ring_t;
begin
  p := current;
  t := ring_count[p] - 1;
  if seq_le(ring[p][t].seq, verified[p]) then
    error "replay of a verified store";
  endif;
  if !isundefined(last_replayed) then
    if !(seq_le(ring[p][t].seq, last_replayed) & ring[p][t].seq != last_replayed) then
      error "replay not newest first";
    endif;
  endif;
  last_replayed := ring[p][t].seq;
  mem[ring[p][t].addr] := ring[p][t].prior;
  undefine ring[p][t];
  ring_count[p] := ring_count[p] - 1;
end;

-- Replay done: check memory, restore both cores, release the clears

rule "restore and restart"
  busy & state[current] = REPLAY & ring_count[current] = 0
==>
var p : pair_t;
var r : seq_t;
begin
  p := current;
  r := next(verified[p]);

  history_abandon(p);
  for w : word_t do
    if mem[w] != reference(w) then
      error "memory after replay differs from the verified execution";
    endif;
  end;

  for x : reg_t do
    if ckpt[p][x] != last_write(x, verified[p]) then
      error "restored register differs from the verified state";
    endif;
  end;

  if drain_ptr[p] != drain_end[p] then
    error "leading store left to drain after recovery";
  endif;
  if lead_seq[p] != r | trail_seq[p] != r then
    error "core restarts away from the verified sequence + 1";
  endif;
  drain_ptr[p] := r;
  drain_end[p] := r;
  lead_owed[p] := SLACK;
  log_owed[p] := LOGSIZE;
  state[p] := RUN;
  busy := false;
  undefine current;
  undefine last_replayed;
  return_credits();
end;

-- Checkpoint banks, one per register here

function older_elsewhere(l : lane_t; h : write_t) : boolean;
begin
  for k : lane_t do
    if k != l then
      for i : depth_t do
        if i < queue[k].count then
          if queue[k].e[i].pair = h.pair & queue[k].e[i].reg = h.reg
             & age(h.pair, queue[k].e[i].seq) > age(h.pair, h.seq) then
            return true;
          endif;
        endif;
      end;
    endif;
  end;
  return false;
end;

-- BANK_ORDER 0 gives the bank to the oldest lane head that wants it (heads
-- of two pairs in lane order). 1 also waits for an older write of the same
-- pair and register deeper in another lane.
function bank_free(l : lane_t; h : write_t) : boolean;
var other : write_t;
begin
  if BANK_ORDER = 1 then
    return !older_elsewhere(l, h);
  endif;
  for k : lane_t do
    if k != l & queue[k].count > 0 then
      other := queue[k].e[0];
      if other.reg = h.reg then
        if other.pair = h.pair & age(h.pair, other.seq) > age(h.pair, h.seq) then
          return false;
        endif;
        if other.pair != h.pair & k < l then
          return false;
        endif;
      endif;
    endif;
  end;
  return true;
end;

ruleset l : lane_t do
  rule "bank writes lane head"
    queue[l].count > 0 & bank_free(l, queue[l].e[0])
  ==>
  var h : write_t;
  begin
    h := queue[l].e[0];
    if older_elsewhere(l, h) then
      error "checkpoint write passes an older write of the same register";
    endif;
    ckpt[h.pair][h.reg] := h.seq;
    for i : depth_t do
      if i + 1 < queue[l].count then
        queue[l].e[i] := queue[l].e[i+1];
      endif;
    end;
    undefine queue[l].e[queue[l].count - 1];
    queue[l].count := queue[l].count - 1;
    return_credits();
  end;
end;

-- Progress: a state in which nothing can move is a deadlock unless every
-- pair is done or held up by pair 0's stalled trailing thread.

function excused(p : pair_t) : boolean;
begin
  if p = 0 then
    return stalled;
  endif;
  return stalled & held(p, 2);
end;

rule "every pair done"
  forall p : pair_t do finished(p) | excused(p) end
==>
begin
end;

-- Reset: both pairs running, verified through START

ruleset d : boolean do
  startstate
  begin
    for p : pair_t do
      lead_seq[p] := next(START);
      lead_crd[p] := SLACK;
      log_crd[p] := LOGSIZE;
      drain_ptr[p] := next(START);
      drain_end[p] := next(START);
      trail_seq[p] := next(START);
      trail_crd[p] := 0;
      state[p] := RUN;
      verified[p] := START;
      wrapped[p] := false;
      lead_exp[p] := next(START);
      trail_exp[p] := next(START);
      credit_ptr[p] := next(START);
      lead_owed[p] := 0;
      log_owed[p] := 0;
      for e : slot_t do
        slack[p][e].full := false;
        undefine slack[p][e].seq;
      end;
      undefine ring[p];
      ring_count[p] := 0;
      for x : reg_t do
        ckpt[p][x] := last_write(x, START);
      end;
    end;
    for l : lane_t do
      for p : pair_t do
        reserved[l][p] := 0;
      end;
      queue[l].count := 0;
      undefine queue[l].e;
    end;
    undefine order;
    order_count := 0;
    busy := false;
    undefine current;
    undefine last_replayed;
    for w : word_t do
      mem[w] := 0;
      golden[w] := 0;
      history[w].count := 0;
      undefine history[w].e;
    end;
    doomed := d;
    stalled := false;
  end;
end;

-- Ownership

invariant "no retire credit outstanding under a clear"
  forall p : pair_t do
    ret_clear(p) -> (lead_crd[p] = 0 & trail_crd[p] = 0)
  end;

invariant "no log credit outstanding under a log clear"
  forall p : pair_t do
    log_clear(p) -> log_crd[p] = 0
  end;

invariant "leading credits equal free slack entries"
  forall p : pair_t do
    state[p] = RUN ->
      lead_crd[p] + lead_owed[p]
      + (lead_exp[p] + SEQS - trail_exp[p]) % SEQS = SLACK
  end;

invariant "trailing credits equal credited unread records"
  forall p : pair_t do
    state[p] = RUN ->
      trail_crd[p] = (credit_ptr[p] + SEQS - trail_exp[p]) % SEQS
  end;

invariant "log credits equal free log entries"
  forall p : pair_t do
    !log_clear(p) -> log_crd[p] + log_owed[p] + ring_count[p] = LOGSIZE
  end;

invariant "reservations fit the checkpoint queue"
  forall l : lane_t do
    lane_total(l) <= QDEPTH
  end;
