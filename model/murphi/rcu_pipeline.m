-- Verify pipeline, cycle by cycle

const
  NPAIR : 2;
  LANES : 2;
  ROWS : 1;
  SLACK : 2;
  SEQS : 4;
  COMMON : 1;
  QDEPTH : 3;
  MIN_CLEAR : 3;

  -- Rule switches. The committed values are the specification's rules. The
  -- others bring back earlier rules for which this model found failures.
  BYPASS : 1;
  RESERVE_CHAIN : 1;
  HALT_HOLD : 1;
  STAGE_GATE : 1;

  -- 1 lets a bank be busy in any cycle. It reaches more queue states than
  -- the run time allows and is used for single counterexamples.
  BANK_STALL : 0;

type
  pair_t : 0..NPAIR-1;
  pick_t : 0..NPAIR;
  lane_t : 0..LANES-1;
  count_t : 1..LANES;
  seq_t : 0..SEQS-1;
  slot_t : 0..SLACK-1;
  kind_t : enum { NONE, REG, STORE };
  result_t : enum { NO_VERDICT, GOOD, BAD };

  entry_t : record
    full : boolean;
    seq : seq_t;
  end;

  verdict_t : record
    valid : boolean;
    pair : pair_t;
    seq : seq_t;
    mismatch : boolean;
  end;

  -- expect is the in-order reference's verdict, carried with the group
  group_t : record
    valid : boolean;
    pair : pair_t;
    first : seq_t;
    count : count_t;
    bad : boolean;
    read : array [lane_t] of entry_t;
    match : boolean;
    verified : seq_t;
    halted : boolean;
    expect : result_t;
    expect_seq : seq_t;
  end;

  lead_t : record
    valid : boolean;
    pair : pair_t;
    first : seq_t;
    count : count_t;
  end;

var
  -- trailing stages: ingest n+1, read address n+2, macro n+3, compare n+4,
  -- lane result n+5, verdict registers n+6
  ingest : group_t;
  address : group_t;
  macro : group_t;
  compare : group_t;
  result : group_t;
  verdict : verdict_t;

  -- leading stages: ingest n+1, write registers n+2, macro write at n+3
  lead_ingest : lead_t;
  lead_write : lead_t;

  -- per-pair tables
  slack : array [pair_t] of array [slot_t] of entry_t;
  lead_exp : array [pair_t] of seq_t;
  trail_exp : array [pair_t] of seq_t;
  written : array [pair_t] of seq_t;
  credit_ptr : array [pair_t] of seq_t;
  lead_owed : array [pair_t] of 0..SLACK;
  verified : array [pair_t] of seq_t;
  halted : array [pair_t] of boolean;
  in_clear : array [pair_t] of boolean;
  clear_age : array [pair_t] of 0..MIN_CLEAR;
  reserved : array [lane_t] of array [pair_t] of 0..QDEPTH;
  queued : array [lane_t] of array [pair_t] of 0..QDEPTH;

  -- credit output registers
  lead_crd_out : array [pair_t] of 0..LANES;
  trail_crd_out : array [pair_t] of 0..LANES;

  -- cores
  lead_seq : array [pair_t] of seq_t;
  lead_crd : array [pair_t] of 0..SLACK;
  trail_seq : array [pair_t] of seq_t;
  trail_crd : array [pair_t] of 0..SLACK;
  stopped : array [pair_t] of boolean;

  -- in-order reference
  ref_verified : array [pair_t] of seq_t;
  ref_halted : array [pair_t] of boolean;

-- Program: register writes at 0 and 1, one per lane, then two stores

function kind(s : seq_t) : kind_t;
begin
  if s >= 2 then
    return STORE;
  endif;
  return REG;
end;

function add(s : seq_t; n : 0..SEQS) : seq_t;
begin
  return (s + n) % SEQS;
end;

function slot(s : seq_t) : slot_t;
begin
  return s % LANES + LANES * ((s / LANES) % ROWS);
end;

function holds(p : pair_t; l : lane_t) : 0..2*QDEPTH;
begin
  return reserved[l][p] + queued[l][p];
end;

function lane_total(l : lane_t) : 0..4*QDEPTH;
var n : 0..4*QDEPTH;
begin
  n := 0;
  for q : pair_t do
    n := n + holds(q, l);
  end;
  return n;
end;

function common_used(l : lane_t) : 0..4*QDEPTH;
var n : 0..4*QDEPTH;
begin
  n := 0;
  for q : pair_t do
    if holds(q, l) > 1 then
      n := n + holds(q, l) - 1;
    endif;
  end;
  return n;
end;

procedure clear_group(var g : group_t);
begin
  undefine g;
  g.valid := false;
end;

procedure clear_lead(var g : lead_t);
begin
  undefine g;
  g.valid := false;
end;

-- One clock cycle. The arguments are what the cores drive on the pins in
-- this cycle (b_bad: some record of the trailing group differs) and the
-- lane whose bank is taken by a write of another lane (LANES: none).

ruleset a_pair : pick_t; a_count : count_t;
        b_pair : pick_t; b_count : count_t; b_bad : boolean;
        bank_busy : 0..LANES do
rule "cycle"
  (a_pair = NPAIR ->  a_count = 1)
  & (BANK_STALL = 0 -> bank_busy = LANES)
  & (a_pair != NPAIR -> lead_crd[a_pair] >= a_count & !stopped[a_pair])
  & (b_pair = NPAIR -> (b_count = 1 & !b_bad))
  & (b_pair != NPAIR -> trail_crd[b_pair] >= b_count & !stopped[b_pair])
==>
var g : group_t;
var v : verdict_t;
var new_verified : seq_t;
var new_halted : boolean;
var l : lane_t;
var s : seq_t;
var a_first : seq_t;
var e : slot_t;
var ok : boolean;
var grants : 0..LANES;
var stop : boolean;
var snap_res : array [lane_t] of array [pair_t] of 0..QDEPTH;
var old_verdict : verdict_t;
var old_clear : array [pair_t] of boolean;
var old_verified : array [pair_t] of seq_t;
var old_halted : array [pair_t] of boolean;
var old_lead_crd_out : array [pair_t] of 0..LANES;
var old_trail_crd_out : array [pair_t] of 0..LANES;
var ok_res : boolean;
var h : 0..2*QDEPTH;
var u : 0..4*QDEPTH;
begin
  old_verdict := verdict;
  old_clear := in_clear;
  old_verified := verified;
  old_halted := halted;
  old_lead_crd_out := lead_crd_out;
  old_trail_crd_out := trail_crd_out;

  -- Drive the pins: the cores spend credits and the reference judges the group
  if a_pair != NPAIR then
    lead_crd[a_pair] := lead_crd[a_pair] - a_count;
  endif;
  clear_group(g);
  if b_pair != NPAIR then
    trail_crd[b_pair] := trail_crd[b_pair] - b_count;
    g.valid := true;
    g.pair := b_pair;
    g.first := trail_seq[b_pair];
    g.count := b_count;
    g.bad := b_bad;
    trail_seq[b_pair] := add(trail_seq[b_pair], b_count);
    if ref_halted[b_pair] | in_clear[b_pair] then
      g.expect := NO_VERDICT;
    elsif b_bad then
      g.expect := BAD;
      g.expect_seq := add(ref_verified[b_pair], 1);
      ref_halted[b_pair] := true;
    else
      g.expect := GOOD;
      g.expect_seq := add(g.first, b_count - 1);
      ref_verified[b_pair] := g.expect_seq;
    endif;
  endif;
  if a_pair != NPAIR then
    a_first := lead_seq[a_pair];
    lead_seq[a_pair] := add(a_first, a_count);
  endif;

  -- Verdict merge, edge n+6
  undefine v;
  v.valid := false;
  if result.valid then
    new_verified := result.verified;
    new_halted := result.halted;
    if !result.halted then
      v.valid := true;
      v.pair := result.pair;
      if result.match then
        v.mismatch := false;
        v.seq := add(result.first, result.count - 1);
        if v.seq != add(result.verified, result.count) then
          error "verdict out of order";
        endif;
        new_verified := v.seq;
        for i := 0 to LANES-1 do
          if i < result.count then
            s := add(result.first, i);
            if kind(s) = REG then
              l := s % LANES;
              if reserved[l][result.pair] = 0 then
                error "verified register write without a reservation";
              endif;
              reserved[l][result.pair] := reserved[l][result.pair] - 1;
              queued[l][result.pair] := queued[l][result.pair] + 1;
            endif;
          endif;
        end;
      else
        v.mismatch := true;
        v.seq := add(result.verified, 1);
        new_halted := true;
      endif;
    endif;

    if result.expect = NO_VERDICT & v.valid then
      error "verdict for a group the reference drops";
    endif;
    if result.expect != NO_VERDICT & !v.valid then
      error "no verdict six cycles after the group";
    endif;
    if v.valid then
      if (result.expect = BAD) != v.mismatch | result.expect_seq != v.seq then
        error "verdict differs from the in-order reference";
      endif;
    endif;

    -- Only a group that yields a verdict writes the pair's state back: a
    -- dropped group carries a stale copy.
    if v.valid then
      verified[result.pair] := new_verified;
      halted[result.pair] := new_halted;
    endif;
  endif;

  -- Lane result, edge n+5: per-pair state read here, bypassed from the merge
  result := compare;
  if compare.valid then
    ok := true;
    for i := 0 to LANES-1 do
      if i < compare.count then
        s := add(compare.first, i);
        if compare.bad | !compare.read[i].full | compare.read[i].seq != s then
          ok := false;
        endif;
      endif;
    end;
    result.match := ok;
    undefine result.read;
    if BYPASS = 1 & v.valid & v.pair = compare.pair then
      result.verified := new_verified;
      result.halted := new_halted;
    else
      result.verified := old_verified[compare.pair];
      result.halted := old_halted[compare.pair];
    endif;
  endif;

  -- Compare register, edge n+4
  compare := macro;

  -- Macro read, edge n+3, before this edge's leading write
  macro := address;
  if address.valid then
    for i := 0 to LANES-1 do
      if i < address.count then
        s := add(address.first, i);
        e := slot(s);
        macro.read[i] := slack[address.pair][e];
        if !in_clear[address.pair]
           & (!slack[address.pair][e].full | slack[address.pair][e].seq != s) then
          error "trailing read before its leading twin was written";
        endif;
        if lead_write.valid & lead_write.pair = address.pair then
          for j := 0 to LANES-1 do
            if j < lead_write.count & slot(add(lead_write.first, j)) = e then
              error "read and write of one slack entry at one edge";
            endif;
          end;
        endif;
        slack[address.pair][e].full := false;
        undefine slack[address.pair][e].seq;
        if !in_clear[address.pair] then
          lead_owed[address.pair] := lead_owed[address.pair] + 1;
        endif;
      endif;
    end;
  endif;

  -- Slack write, edge n+3, dropped for a cleared pair
  if lead_write.valid & (STAGE_GATE = 0 | !in_clear[lead_write.pair]) then
    for i := 0 to LANES-1 do
      if i < lead_write.count then
        s := add(lead_write.first, i);
        e := slot(s);
        if slack[lead_write.pair][e].full then
          error "slack entry overwritten before its trailing twin read it";
        endif;
        slack[lead_write.pair][e].full := true;
        slack[lead_write.pair][e].seq := s;
      endif;
    end;
    written[lead_write.pair] := add(lead_write.first, lead_write.count);
  endif;

  -- Read address and write registers, edge n+2
  address := ingest;
  lead_write := lead_ingest;

  -- Ingest, edge n+1: the unit's own expected sequence, records of a
  -- cleared pair dropped
  clear_group(ingest);
  if g.valid & !in_clear[g.pair] then
    if g.first != trail_exp[g.pair] then
      error "trailing group not at the expected sequence";
    endif;
    ingest := g;
    trail_exp[g.pair] := add(g.first, g.count);
  endif;
  clear_lead(lead_ingest);
  if a_pair != NPAIR then
    if !in_clear[a_pair] then
      if a_first != lead_exp[a_pair] then
        error "leading group not at the expected sequence";
      endif;
      lead_ingest.valid := true;
      lead_ingest.pair := a_pair;
      lead_ingest.first := a_first;
      lead_ingest.count := a_count;
      lead_exp[a_pair] := add(a_first, a_count);
    endif;
  endif;

  -- Credit registers: leading credits for read entries, trailing credits
  -- for written records, each register-write credit reserving a queue entry
  snap_res := reserved;
  for p : pair_t do
    lead_crd_out[p] := 0;
    trail_crd_out[p] := 0;
    if !in_clear[p] then
      if lead_owed[p] > LANES then
        lead_crd_out[p] := LANES;
      else
        lead_crd_out[p] := lead_owed[p];
      endif;
      lead_owed[p] := lead_owed[p] - lead_crd_out[p];

      grants := 0;
      stop := false;
      while !stop & grants < LANES & credit_ptr[p] != written[p] do
        s := credit_ptr[p];
        if kind(s) = REG then
          l := s % LANES;
          if RESERVE_CHAIN = 1 then
            ok_res := holds(p, l) = 0 | common_used(l) < COMMON;
          else
            h := snap_res[l][p] + queued[l][p];
            u := 0;
            for q : pair_t do
              if snap_res[l][q] + queued[l][q] > 1 then
                u := u + snap_res[l][q] + queued[l][q] - 1;
              endif;
            end;
            ok_res := h = 0 | u < COMMON;
          endif;
          if ok_res then
            reserved[l][p] := reserved[l][p] + 1;
          else
            stop := true;
          endif;
        endif;
        if !stop then
          grants := grants + 1;
          credit_ptr[p] := add(s, 1);
        endif;
      end;
      trail_crd_out[p] := grants;
    endif;
  end;

  -- Checkpoint banks: each lane's head goes to its own bank unless busy
  for k : lane_t do
    stop := k = bank_busy;
    for q : pair_t do
      if !stop & queued[k][q] > 0 then
        queued[k][q] := queued[k][q] - 1;
        stop := true;
      endif;
    end;
  end;

  -- Clears: raised the cycle after a mismatch verdict and released after
  -- MIN_CLEAR + 1 cycles, the shortest recovery. A longer one only waits.
  for p : pair_t do
    if in_clear[p] then
      if clear_age[p] < MIN_CLEAR then
        clear_age[p] := clear_age[p] + 1;
      else
        if verified[p] != ref_verified[p] then
          error "pair restarts away from the reference's verified sequence";
        endif;
        in_clear[p] := false;
        clear_age[p] := 0;
        halted[p] := false;
        lead_owed[p] := SLACK;
        ref_halted[p] := false;
      endif;
    elsif old_verdict.valid & old_verdict.pair = p & old_verdict.mismatch then
      in_clear[p] := true;
      if HALT_HOLD = 0 then
        halted[p] := false;
      endif;
      for k : lane_t do
        reserved[k][p] := 0;
      end;
      for x : slot_t do
        slack[p][x].full := false;
        undefine slack[p][x].seq;
      end;
      lead_owed[p] := 0;
      lead_crd_out[p] := 0;
      trail_crd_out[p] := 0;
      lead_exp[p] := add(verified[p], 1);
      trail_exp[p] := add(verified[p], 1);
      written[p] := add(verified[p], 1);
      credit_ptr[p] := add(verified[p], 1);
    endif;
  end;

  -- Cores see this cycle's verdict, clear and credit pins
  for p : pair_t do
    if old_verdict.valid & old_verdict.pair = p & old_verdict.mismatch then
      stopped[p] := true;
    endif;
    if old_clear[p] then
      lead_crd[p] := 0;
      trail_crd[p] := 0;
      if !in_clear[p] then
        stopped[p] := false;
        lead_seq[p] := add(verified[p], 1);
        trail_seq[p] := add(verified[p], 1);
      endif;
    else
      if lead_crd[p] + old_lead_crd_out[p] > SLACK then
        error "core holds more retire credits than its slack region";
      endif;
      if trail_crd[p] + old_trail_crd_out[p] > SLACK then
        error "core holds more trailing credits than its slack region";
      endif;
      lead_crd[p] := lead_crd[p] + old_lead_crd_out[p];
      trail_crd[p] := trail_crd[p] + old_trail_crd_out[p];
    endif;
  end;

  verdict := v;
end;
end;

startstate
begin
  clear_group(ingest);
  clear_group(address);
  clear_group(macro);
  clear_group(compare);
  clear_group(result);
  undefine verdict;
  verdict.valid := false;
  clear_lead(lead_ingest);
  clear_lead(lead_write);
  for p : pair_t do
    for x : slot_t do
      slack[p][x].full := false;
      undefine slack[p][x].seq;
    end;
    lead_exp[p] := 0;
    trail_exp[p] := 0;
    written[p] := 0;
    credit_ptr[p] := 0;
    lead_owed[p] := 0;
    verified[p] := SEQS - 1;
    halted[p] := false;
    in_clear[p] := false;
    clear_age[p] := 0;
    lead_crd_out[p] := 0;
    trail_crd_out[p] := 0;
    lead_seq[p] := 0;
    lead_crd[p] := SLACK;
    trail_seq[p] := 0;
    trail_crd[p] := 0;
    stopped[p] := false;
    ref_verified[p] := SEQS - 1;
    ref_halted[p] := false;
  end;
  for l : lane_t do
    for p : pair_t do
      reserved[l][p] := 0;
      queued[l][p] := 0;
    end;
  end;
end;

invariant "reservations fit the checkpoint queue"
  forall l : lane_t do
    lane_total(l) <= QDEPTH
  end;
