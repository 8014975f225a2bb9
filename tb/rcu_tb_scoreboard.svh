// Scoreboard: verdicts, replay, restore and RAS events

class rcu_tb_scoreboard;
  rcu_tb_env env;
  verdict_exp_t pending[2][$];
  ras_exp_t ras[$];

  int active_pair;
  longint active_since;
  int stray_pair;
  bit planned[PAIRS];

  longint ras_events;
  longint ras_shown[8][PAIRS];
  longint ras_dropped[PAIRS];
  longint fatal_since;
  int order_log[$];

  function new(rcu_tb_env e);
    env = e;
    active_pair = -1;
    stray_pair = -1;
    fatal_since = -1;
  endfunction

  // Verdicts

  function void expect_verdict(verdict_t v, longint pin_cycle, longint first);
    verdict_exp_t e;
    if (!v.expect_verdict)
      return;
    e.due = pin_cycle + 6;
    e.sent = pin_cycle;
    e.v = v;
    e.optional = 0;
    pending[v.dir].push_back(e);
    if (v.mismatch) begin
      // a mismatch in the start phase is reported once, as class 5 and never also as class 1
      if (v.unrecoverable)
        expect_ras(RAS_START_PHASE, v.pair, v.seq, 0, e.due + 64);
      else
        expect_ras(RAS_MISMATCH, v.pair, v.seq, v.ras_class != RAS_MISMATCH, e.due + 64);
    end
  endfunction

  // A mismatch verdict of p still to come
  function bit mismatch_pending(int p);
    for (int d = 0; d < 2; d++)
      foreach (pending[d][i])
        if (pending[d][i].v.pair == p && pending[d][i].v.mismatch)
          return 1;
    return 0;
  endfunction

  // Verdicts in flight for p may be dropped (disable, MBIST, reset)
  function void loosen(int p);
    for (int d = 0; d < 2; d++)
      for (int i = 0; i < pending[d].size(); i++)
        if (p < 0 || pending[d][i].v.pair == p)
          pending[d][i].optional = 1;
  endfunction

  function void check_verdicts(core_in_t a);
    for (int k = 0; k < 2; k++) begin
      bit valid;
      bit [1:0] tid;
      bit [11:0] seq;
      bit mismatch;
      valid = a.vrd_valid[k] === 1'b1;
      tid = a.vrd_tid[2*k +: 2];
      seq = a.vrd_seq[12*k +: 12];
      mismatch = a.vrd_mismatch[k] === 1'b1;
      while (pending[k].size() > 0 && pending[k][0].due < env.cycle) begin
        if (!pending[k][0].optional)
          env.error($sformatf("slot %0d: no verdict for pair %0d group ending at %0d sent in cycle %0d",
                              k, pending[k][0].v.pair, pending[k][0].v.last_count, pending[k][0].sent));
        void'(pending[k].pop_front());
      end
      if (pending[k].size() > 0 && pending[k][0].due == env.cycle) begin
        verdict_exp_t e;
        e = pending[k].pop_front();
        if (valid)
          match_verdict(k, e, tid, seq, mismatch);
        else if (!e.optional)
          env.error($sformatf("slot %0d: verdict for pair %0d (group to %0d, sent in cycle %0d) missing at latency 6",
                              k, e.v.pair, e.v.last_count, e.sent));
      end
      else if (valid) begin
        int found;
        found = -1;
        for (int i = 0; i < pending[k].size(); i++)
          if (found < 0 && int'(tid) == pending[k][i].v.pair && seq == pending[k][i].v.seq)
            found = i;
        if (found >= 0) begin
          int latency;
          latency = int'(env.cycle - pending[k][found].sent);
          if (latency > env.latency_max)
            env.latency_max = latency;
          env.error($sformatf("slot %0d: verdict for pair %0d seq %0d at latency %0d, not 6",
                              k, tid, seq, latency));
        end
        else
          env.error($sformatf("slot %0d: unexpected verdict pair %0d seq %0d mismatch %0d",
                              k, tid, seq, mismatch));
      end
    end
  endfunction

  function void match_verdict(int k, verdict_exp_t e, bit [1:0] tid, bit [11:0] seq, bit mismatch);
    if (int'(tid) != e.v.pair || seq != e.v.seq || mismatch != e.v.mismatch) begin
      env.error($sformatf("slot %0d: verdict pair %0d seq %0d mismatch %0d, expected pair %0d seq %0d mismatch %0d",
                          k, tid, seq, mismatch, e.v.pair, e.v.seq, e.v.mismatch));
      return;
    end
    if (6 > env.latency_max)
      env.latency_max = 6;
    env.verdicts++;
    env.progress();
    if ($test$plusargs("log_trace"))
      env.info($sformatf("verdict pair %0d through %0d", e.v.pair, e.v.last_count));
    if (!mismatch) begin
      env.verified_records[k] += e.v.records;
      env.verified_regs[k] += e.v.regs;
      env.obs_verified[e.v.pair] = e.v.last_count;
      env.model.free_verified_drains(e.v.pair);
      if (e.v.last_count > 256)
        env.model.pairs[e.v.pair].prune(e.v.last_count - 256);
    end
    else begin
      env.mismatches++;
      env.mismatch_cycle[e.v.pair] = env.cycle;
      env.mismatch_sent[e.v.pair] = e.sent;
      env.clear_from[e.v.pair] = env.cycle + 1;
      env.clear_to[e.v.pair] = env.cycle + 4;
      if (e.v.unrecoverable)
        env.info($sformatf("mismatch verdict in the start phase: pair %0d stops", e.v.pair));
      else
        env.info($sformatf("mismatch verdict: pair %0d restarts at %0d", e.v.pair, e.v.r_count));
      env.model.begin_recovery(e.v, env.cycle);
      if (e.v.unrecoverable)
        env.unsettle(e.v.pair, 16);
      planned[e.v.pair] = 0;
    end
  endfunction

  // Recovery: which one runs, in the order in which drained arrived. Verdicts of one
  // cycle may run in either order.
  function int take_recovery(int p);
    int index;
    index = env.model.find_recovery(p);
    if (index < 0)
      return -1;
    if (active_pair < 0) begin
      rcu_model m;
      m = env.model;
      if (env.drained_at[p] < 0)
        env.error($sformatf("recovery of pair %0d replays or restores before its drained was sampled", p));
      foreach (m.recoveries[i]) begin
        int q;
        q = m.recoveries[i].pair;
        if (q != p && m.recoveries[i].verdict_cycle != m.recoveries[index].verdict_cycle && env.drained_at[q] >= 0 &&
            (env.drained_at[p] < 0 || env.drained_at[q] < env.drained_at[p]))
          env.error($sformatf("recovery of pair %0d ran before pair %0d, whose drained came %0d cycles earlier",
                              p, q, env.drained_at[p] < 0 ? 0 : env.drained_at[p] - env.drained_at[q]));
      end
      if (order_log.size() < 16)
        order_log.push_back(p);
      active_pair = p;
      active_since = env.cycle;
    end
    else if (active_pair != p) begin
      env.error($sformatf("recovery of pair %0d overlaps the running recovery of pair %0d",
                          p, active_pair));
      return -1;
    end
    return index;
  endfunction

  // A replay has begun and words of it are still to come
  function bit replaying();
    int index;
    if (active_pair < 0 || !planned[active_pair])
      return 0;
    index = env.model.find_recovery(active_pair);
    return index >= 0 && env.model.recoveries[index].replay.size() > 0;
  endfunction

  function void plan(int index, int lead_core);
    int p;
    p = env.model.recoveries[index].pair;
    if (planned[p])
      return;
    planned[p] = 1;
    if (!env.cores[lead_core].drained_given[p])
      env.error($sformatf("pair %0d replayed or restored before its leading core answered the flush", p));
    env.model.plan_replay(index);
    env.cores[lead_core].roll_back_shared(p, env.model.recoveries[index].r_count);
    env.info($sformatf("recovery of pair %0d: %0d log entries to replay", p,
                       env.model.recoveries[index].replay.size()));
  endfunction

  // Replay write taken by core c
  function void replay(int c, bit [39:0] addr, bit [63:0] data);
    int index;
    int p;
    replay_t w;
    // the port carries no pair: take the running recovery, else the first that answered drained
    p = -1;
    if (active_pair >= 0)
      p = active_pair;
    else
      foreach (env.model.recoveries[i]) begin
        int q;
        q = env.model.recoveries[i].pair;
        if (env.model.recoveries[i].dir == c && env.drained_at[q] >= 0 &&
            (p < 0 || env.drained_at[q] < env.drained_at[p]))
          p = q;
      end
    if (p < 0)
      foreach (env.model.recoveries[i])
        if (p < 0 && env.model.recoveries[i].dir == c)
          p = env.model.recoveries[i].pair;
    if (p < 0) begin
      env.error($sformatf("core %s: replay write %h without a recovery", c != 0 ? "B" : "A", addr));
      return;
    end
    index = take_recovery(p);
    if (index < 0)
      return;
    if (env.model.recoveries[index].dir != c) begin
      env.error($sformatf("replay of pair %0d on core %s, which trails", p, c != 0 ? "B" : "A"));
      return;
    end
    plan(index, c);
    if (env.model.recoveries[index].replay.size() == 0) begin
      env.error($sformatf("pair %0d: replay write %h beyond the log entries of the recovery", p, addr));
      return;
    end
    w = env.model.recoveries[index].replay.pop_front();
    if (w.addr != addr || w.data != data)
      env.error($sformatf("pair %0d: replay wrote %h = %h, expected %h = %h (store %0d)",
                          p, addr, data, w.addr, w.data, w.count));
    env.replays_seen++;
    env.progress();
  endfunction

  // Restore beat, the same on both cores
  function void restore(core_in_t a);
    int p;
    int index;
    int beat;
    int skip;
    bit [255:0] expected;
    if (a.rst_valid !== 1'b1)
      return;
    p = int'(a.rst_tid);

    // beats after a checkpoint parity error may follow or not
    if (p == stray_pair) begin
      if (a.rst_last === 1'b1)
        stray_pair = -1;
      return;
    end
    index = take_recovery(p);
    if (index < 0) begin
      if (env.model.find_recovery(p) < 0)
        env.error($sformatf("restore beat for pair %0d, which is not in recovery", p));
      return;
    end
    plan(index, env.model.recoveries[index].dir);
    if (env.model.recoveries[index].replay.size() != 0) begin
      env.error($sformatf("pair %0d: restore began with %0d log entries not replayed", p,
                          env.model.recoveries[index].replay.size()));
      env.model.recoveries[index].replay.delete();
    end
    beat = env.model.recoveries[index].beats;
    expected = env.model.restore_beat(index, beat);

    // a stuck read bit that flips a stored 0 breaks the word's parity
    skip = -1;
    if (env.ckpt_stuck && env.model.recoveries[index].dir == env.ckpt_stuck_dir &&
        expected[64*env.ckpt_stuck_bank + env.ckpt_stuck_bit] == 1'b0)
      skip = env.ckpt_stuck_bank;
    if (int'(a.rst_index) != beat)
      env.error($sformatf("pair %0d: restore beat index %0d, expected %0d", p, a.rst_index, beat));
    else begin
      for (int j = 0; j < 4; j++)
        if (j != skip && a.rst_data[64*j +: 64] !== expected[64*j +: 64])
          env.error($sformatf("pair %0d: restored register %0d = %h, expected %h", p, 4*beat + j,
                              a.rst_data[64*j +: 64], expected[64*j +: 64]));
    end
    if (skip >= 0) begin
      expect_ras(RAS_CKPT_PARITY, p, env.model.recoveries[index].r_seq, 0, env.cycle + 64);
      env.model.stop_recovery(index);
      active_pair = -1;
      stray_pair = a.rst_last === 1'b1 ? -1 : p;
      env.unsettle(p, 40);
      env.info($sformatf("pair %0d: checkpoint parity error in restore beat %0d, pair stops", p, beat));
      return;
    end
    if ((a.rst_last === 1'b1) != (beat == 15))
      env.error($sformatf("pair %0d: restore last flag %b on beat %0d", p, a.rst_last, beat));
    env.model.recoveries[index].beats++;
    env.progress();
    if (beat == 15) begin
      check_memory(p, env.model.recoveries[index].dir);
      env.model.end_recovery(index);
      env.recoveries_done++;
      active_pair = -1;
      env.unsettle(p, 24);
      env.info($sformatf("recovery of pair %0d complete", p));
    end
  endfunction

  // L2 of the leading core against the memory at the verified point
  function void check_memory(int p, int c);
    rcu_memory m;
    rcu_tb_core core;
    m = env.model.arch_mem[c];
    core = env.cores[c];
    foreach (m.words[a]) begin
      if (!core.private_to(a, p))
        continue;
      if (!core.l2.exists(a) || core.l2[a] != m.words[a]) begin
        env.error($sformatf("pair %0d: memory word %h = %h, expected %h", p, a,
                            core.l2.exists(a) ? core.l2[a] : 64'h0, m.words[a]));
        return;
      end
    end
    foreach (core.l2[a])
      if (core.private_to(a, p) && !m.words.exists(a) && core.l2[a] != 0) begin
        env.error($sformatf("pair %0d: memory word %h = %h, expected 0", p, a, core.l2[a]));
        return;
      end
  endfunction

  // Recoveries that never finish
  function void check_recovery_age();
    if (env.model.recoveries.size() > 0 &&
        env.cycle - env.model.recoveries[0].verdict_cycle > 12000)
      env.error($sformatf("recovery of pair %0d not finished after 12000 cycles",
                          env.model.recoveries[0].pair));
  endfunction

  // RAS events

  function void expect_ras(int cls, int p, bit [11:0] seq, bit optional, longint deadline, longint sent = -1,
                           bit droppable = 0);
    ras_exp_t e;
    e.cls = cls;
    e.pair = p;
    e.seq = seq;
    e.optional = optional;
    e.deadline = deadline;
    e.sent = sent;
    e.droppable = droppable;
    ras.push_back(e);
  endfunction

  // A disable of running pair p whose retire clears are first high in cycle c
  // Records on the pins from cycle c-2 on are sampled at or after the edge at
  // which the disable takes effect (c-1): they arrive for a disabled pair and
  // get no verdict, credit or event. Earlier groups are in the pipeline: a
  // verdict due in cycle c or later is dropped, one due before c is given, and
  // an error of their leading records is reported.
  function void resolve_disable(int p, longint c);
    for (int d = 0; d < 2; d++)
      for (int i = pending[d].size() - 1; i >= 0; i--)
        if (pending[d][i].v.pair == p && pending[d][i].due >= c) begin
          pending[d].delete(i);
          env.disable_verdicts_dropped[p]++;
        end
    for (int i = ras.size() - 1; i >= 0; i--)
      if (ras[i].sent >= 0 && ras[i].pair == p) begin
        if (ras[i].sent <= c - 3) begin
          ras[i].optional = 0;
          if (ras[i].deadline < c + 64)
            ras[i].deadline = c + 64;
          env.disable_events_kept[p]++;
        end
        else begin
          ras.delete(i);
          env.disable_events_dropped[p]++;
        end
      end
    env.model.pairs[p].verified = env.obs_verified[p];
  endfunction

  function void loosen_ras();
    foreach (ras[i])
      ras[i].optional = 1;
  endfunction

  function void check_ras(south_in_t s);
    for (int i = ras.size() - 1; i >= 0; i--) begin
      if (ras[i].deadline < env.cycle) begin
        if (ras[i].droppable) begin
          env.model.count_dropped(ras[i].cls);
          ras_dropped[ras[i].pair]++;
        end
        else if (!ras[i].optional)
          env.error($sformatf("no RAS event of class %0d for pair %0d", ras[i].cls, ras[i].pair));
        ras.delete(i);
      end
    end
    if (s.ras_valid === 1'b1) begin
      int found;
      found = -1;
      foreach (ras[i])
        if (found < 0 && ras[i].cls == int'(s.ras_class) && ras[i].pair == int'(s.ras_pair))
          found = i;
      if (found < 0)
        env.error($sformatf("unexpected RAS event class %0d pair %0d", s.ras_class, s.ras_pair));
      else begin
        ras_exp_t e;
        e = ras[found];
        ras.delete(found);
        ras_events++;
        ras_shown[e.cls][e.pair]++;
        env.model.log_error(e.cls, e.pair, e.seq);
        if (!flood_event(e))
          env.info($sformatf("RAS event class %0d pair %0d", e.cls, e.pair));
      end
    end

    // fatal level follows the first uncorrectable event
    if (env.model.ras_fatal && s.ras_fatal !== 1'b1) begin
      if (fatal_since < 0)
        fatal_since = env.cycle;
      else if (env.cycle - fatal_since > 4)
        env.error("ras_fatal low after an uncorrectable event");
    end
    else
      fatal_since = -1;
    // the reset clears the model at once and ras_fatal once the synchronizer has acted
    if (!env.model.ras_fatal && s.ras_fatal === 1'b1 && !fatal_expected() && !env.clk_reset)
      env.error("ras_fatal high without an uncorrectable event");
  endfunction

  // Take an event of the back-to-back trailing log writes, with a line every 8,192
  function bit flood_event(ras_exp_t e);
    for (int c = 0; c < 2; c++)
      if (env.flood_flight[c] > 0 && e.cls == RAS_PROTOCOL && e.pair == env.flood_pair[c]) begin
        env.flood_flight[c]--;
        env.flood_seen++;
        env.progress();
        if (env.flood_seen % 8192 == 0)
          env.info($sformatf("%0d events of trailing log writes", env.flood_seen));
        return 1;
      end
    return 0;
  endfunction

  function bit fatal_expected();
    foreach (ras[i])
      if (ras[i].cls >= RAS_CKPT_PARITY)
        return 1;
    return 0;
  endfunction

  function int ras_pending();
    int n;
    n = 0;
    foreach (ras[i])
      if (!ras[i].optional)
        n++;
    return n;
  endfunction
endclass
