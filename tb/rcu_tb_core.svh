// Core model: retire link, L2 with undo-log writes, replay and restore

class rcu_tb_core;
  int core;
  rcu_tb_env env;
  rcu_rng rng;
  string name;

  core_out_t cur;
  core_out_t nxt;

  // retire side, per thread
  int life[PAIRS];
  longint next_count[PAIRS];
  int ret_credits[PAIRS];
  bit halted[PAIRS];
  bit clear_seen[PAIRS];
  longint resume[PAIRS];
  longint sent_records[PAIRS];
  int rr;
  int sent_now;
  longint group_sizes[9];
  longint full_groups[2][8];
  int forced_size;
  longint send_cycles[PAIRS][$];

  // L2 and undo-log side, per thread
  store_t sbuf[PAIRS][$];
  int log_credits[PAIRS];
  bit flush_seen[PAIRS];
  bit drained[PAIRS];
  bit drained_given[PAIRS];
  longint flush_since[PAIRS];
  longint last_log[PAIRS];
  int log_rr;
  bit [63:0] l2[bit [39:0]];
  int owner_pair[bit [39:0]];
  longint owner_count[bit [39:0]];
  int owner_life[bit [39:0]];
  bit owner_released[bit [39:0]];
  shared_drain_t shared_drains[$];

  // replay port
  bit rpl_pending;
  bit [39:0] rpl_addr_held;
  bit [63:0] rpl_data_held;
  longint rpl_taken[$];

  // model updates of the group sent next cycle
  bit lead_pending;
  bit trail_pending;
  int pend_pair;
  longint pend_first;
  rec_t pend_recs[$];
  int pend_poison[$];
  bit pend_protocol;

  function new(int c, rcu_tb_env e);
    core = c;
    env = e;
    name = c == 0 ? "A" : "B";
    rng = new(e.seed ^ (64'(c + 1) << 48) ^ 64'hC0DE);
    for (int t = 0; t < PAIRS; t++) begin
      life[t] = 0;
      reset_thread(t);
      ret_credits[t] = 0;
      log_credits[t] = 0;
    end
    cur = '0;
    nxt = '0;
  endfunction

  function bit leads(int t);
    return env.model.pairs[t].lead_core() == core;
  endfunction

  // Thread state at a new start of its pair. Credits stay, because the enable
  // reaches the unit before its AHB transfer completes.
  function void reset_thread(int t);
    next_count[t] = 0;
    halted[t] = 0;
    resume[t] = 0;
    sent_records[t] = 0;
    sbuf[t].delete();
    flush_seen[t] = 0;
    drained[t] = 0;
    drained_given[t] = 0;
    last_log[t] = -1;
  endfunction

  // Drop everything at a clk reset or MBIST entry
  function void abandon();
    for (int t = 0; t < PAIRS; t++) begin
      ret_credits[t] = 0;
      log_credits[t] = 0;
      sbuf[t].delete();
      flush_seen[t] = 0;
      drained[t] = 0;
    end
    rpl_pending = 0;
  endfunction

  function bit [11:0] to_bits12(longint v);
    return 12'(v);
  endfunction

  // Sample the unit's outputs of this cycle
  function void observe(core_in_t in);
    bit [15:0] crd;
    if (!env.judge)
      return;
    for (int t = 0; t < PAIRS; t++) begin
      if (env.model.pairs[t].life != life[t]) begin
        life[t] = env.model.pairs[t].life;
        reset_thread(t);
        if (leads(t))
          sync_arch(t);
      end
      crd = in.ret_crd;
      clear_seen[t] = in.ret_clear[t] === 1'b1;
      if (in.ret_clear[t] === 1'b1)
        ret_credits[t] = 0;
      else
        ret_credits[t] += int'(crd[4*t +: 4]);
      if (in.log_clear[t] === 1'b1)
        log_credits[t] = 0;
      else if (in.log_crd[t] === 1'b1)
        log_credits[t]++;
    end

    // verdicts
    for (int k = 0; k < 2; k++)
      if (in.vrd_valid[k] === 1'b1 && in.vrd_mismatch[k] === 1'b1)
        on_mismatch(int'(in.vrd_tid[2*k +: 2]), in.vrd_seq[12*k +: 12]);

    // the restore of a pair ends the hold of its abandoned stores
    if (in.rst_valid === 1'b1)
      release_abandoned(int'(in.rst_tid));

    // end of a restore
    if (in.rst_valid === 1'b1 && in.rst_last === 1'b1) begin
      int p;
      p = int'(in.rst_tid);
      if ($test$plusargs("debug"))
        env.info($sformatf("core %s: restore of pair %0d ends", name, p));
      halted[p] = 0;
      next_count[p] = resume[p];
    end

    // flush requests
    for (int t = 0; t < PAIRS; t++) begin
      if (in.log_flush[t] === 1'b1 && !flush_seen[t])
        on_flush(t);
      flush_seen[t] = in.log_flush[t] === 1'b1;
      if (!flush_seen[t])
        drained[t] = 0;
    end

    // replay writes
    if (rpl_pending && !cur.rpl_ready) begin
      if (in.rpl_valid !== 1'b1)
        env.error($sformatf("core %s: replay write withdrawn before it was taken", name));
      else if (in.rpl_addr !== rpl_addr_held || in.rpl_data !== rpl_data_held)
        env.error($sformatf("core %s: replay address or data changed while ready was low", name));
    end
    rpl_pending = in.rpl_valid === 1'b1 && !cur.rpl_ready;
    rpl_addr_held = in.rpl_addr;
    rpl_data_held = in.rpl_data;
    if (in.rpl_valid === 1'b1 && cur.rpl_ready) begin
      rpl_taken.push_back(env.cycle);
      if (rpl_taken.size() > 64)
        void'(rpl_taken.pop_front());
      l2[in.rpl_addr] = in.rpl_data;
      env.sb.replay(core, in.rpl_addr, in.rpl_data);
    end
  endfunction

  // Mismatch verdict: stop the thread until its restore
  function void on_mismatch(int p, bit [11:0] seq);
    longint c;
    bit [11:0] back;
    if (halted[p])
      return;
    c = next_count[p];
    back = to_bits12(c) - seq;
    halted[p] = 1;
    resume[p] = c - longint'(back);
    next_count[p] = resume[p];
    if ($test$plusargs("debug"))
      env.info($sformatf("core %s: pair %0d halted at %0d, resumes at %0d", name, p, c, resume[p]));
    drained_given[p] = 0;
  endfunction

  function void on_flush(int t);
    if (!leads(t))
      env.error($sformatf("core %s: flush of thread %0d, which trails here", name, t));
    else if (!halted[t])
      env.error($sformatf("core %s: flush of thread %0d without a mismatch verdict", name, t));
    for (int i = sbuf[t].size() - 1; i >= 0; i--)
      if (sbuf[t][i].count >= resume[t])
        sbuf[t].delete(i);
    flush_since[t] = env.cycle;
  endfunction

  // Architectural memory starts from the L2 as it is
  function void sync_arch(int t);
    bit [39:0] keys[$];
    rcu_memory m;
    m = env.model.arch_mem[core];
    foreach (m.words[a])
      if (private_to(a, t))
        keys.push_back(a);
    foreach (keys[i])
      m.words.delete(keys[i]);
    foreach (l2[a])
      if (private_to(a, t))
        m.words[a] = l2[a];
  endfunction

  function bit private_to(bit [39:0] a, int t);
    return a[39:36] == 4'h0 && a[35:28] == 8'(t);
  endfunction

  function bit shared_word(bit [39:0] a);
    return a[39:36] == 4'hF;
  endfunction

  // Whether thread t may put a group on the link next cycle
  function bit can_send(int t);
    rcu_pair_model pm;
    bit lead;
    pm = env.model.pairs[t];
    lead = leads(t);
    if (env.clk_reset || env.model.mbist_mode || !pm.enabled || pm.state != STATE_RUNNING || env.hold[t])
      return 0;
    if (halted[t] || life[t] != pm.life)
      return 0;
    if (env.live_disable[t] && clear_seen[t])
      return 0;
    if (env.rate_dir_only && pm.dir() != env.rate_dir)
      return 0;
    if (lead ? !env.run_lead[t] : !env.run_trail[t])
      return 0;
    if (!lead && next_count[t] >= env.trail_stop[t])
      return 0;
    if (next_count[t] >= env.stop_count[t] && !(!lead && env.fault_pending(t, 1, next_count[t], FAULT_NO_CREDIT)))
      return 0;
    if (lead && sbuf[t].size() > 0 && next_count[t] >= sbuf[t][0].count + 2040)
      return 0;
    if (ret_credits[t] == 0)
      return !lead && env.fault_pending(t, 1, next_count[t], FAULT_NO_CREDIT);
    if (!lead && env.fault_pending(t, 1, next_count[t], FAULT_GAP) && ret_credits[t] < 3)
      return 0;
    return 1;
  endfunction

  // Choose the next cycle's pin values
  function void compute();
    int t;
    nxt = '0;
    for (int i = 0; i < 16; i++)
      nxt.ret_rec[64*i +: 64] = rng.next();
    nxt.ret_par = 32'(rng.next());
    nxt.log_addr = 40'(rng.next());
    nxt.log_data = rng.next();
    lead_pending = 0;
    trail_pending = 0;
    sent_now = 0;
    forced_size = 0;
    if (!env.clk_reset && env.script[core].size() > 0) begin
      t = env.script[core].pop_front();
      if (env.script_size[core].size() > 0)
        forced_size = env.script_size[core].pop_front();
      if (t >= 0 && can_send(t) && (forced_size == 0 || ret_credits[t] >= forced_size))
        send_group(t);
      else if (t >= 0)
        env.error($sformatf("core %s: scripted group of thread %0d cannot be sent", name, t));
      log_write();
    end
    else if (!env.clk_reset) begin
      if (rng.below(1000) < env.send_pm[core]) begin
        for (int i = 0; i < PAIRS; i++) begin
          t = (rr + i) % PAIRS;
          if (can_send(t)) begin
            send_group(t);
            rr = (t + 1) % PAIRS;
            break;
          end
        end
      end
      log_write();
    end
    if (env.rate_dir_only)
      group_sizes[sent_now]++;
    update_drained();
    for (int i = 0; i < PAIRS; i++)
      nxt.log_drained[i] = drained[i];
    nxt.rpl_ready = rng.below(1000) < env.rpl_ready_pm[core];
  endfunction

  // Put one group of thread t on the link
  function void send_group(int t);
    rcu_pair_model pm;
    bit lead;
    int n;
    int fault;
    longint first;
    longint limit;
    bit gap;
    pm = env.model.pairs[t];
    lead = leads(t);
    first = next_count[t];
    n = ret_credits[t];
    if (n > env.group_max[core])
      n = env.group_max[core];
    if (n > env.lanes && (lead || env.oversize[core] == 0 || (env.oversize_pair[core] >= 0 && env.oversize_pair[core] != t)))
      n = env.lanes;
    if (forced_size > 0)
      n = forced_size;
    limit = env.stop_count[t] - first;
    if (!lead && env.trail_stop[t] - first < limit)
      limit = env.trail_stop[t] - first;
    if (lead && sbuf[t].size() > 0 && sbuf[t][0].count + 2040 - first < limit)
      limit = sbuf[t][0].count + 2040 - first;
    if (n > limit)
      n = int'(limit);
    if (n == 0)
      n = 1;
    gap = 0;
    pend_recs.delete();
    pend_poison.delete();
    pend_protocol = 0;
    pend_pair = t;
    pend_first = first;
    for (int i = 0; i < n; i++) begin
      longint c;
      rec_t r;
      bit [3:0] par;
      int lane;
      int poison;
      c = first + i;
      if (i > 0 && env.fault_pending(t, !lead, c, FAULT_NO_CREDIT))
        break;
      r = pm.record(c);
      par = rec_parity(r);
      poison = 0;
      fault = env.take_fault(t, !lead, c);
      if (fault >= 0)
        apply_fault(t, lead, c, fault_e'(fault), r, par, poison, gap);
      else if (lead && i == 0 && first >= env.poison_from[t]) begin
        // parity error in the first record of every leading group, reported
        // or not by where the group stands against a disable
        r[37] = !r[37];
        poison = RAS_PARITY;
        env.sb.expect_ras(RAS_PARITY, t, 12'(c), 1, env.cycle + 1 + 400, env.cycle + 1);
      end
      lane = int'(c % 8);
      nxt.ret_valid[lane] = 1;
      nxt.ret_rec[128*lane +: 128] = r;
      nxt.ret_par[4*lane +: 4] = par;
      pend_recs.push_back(r);
      pend_poison.push_back(poison);
      if (lead && rec_kind(r) == KIND_STORE)
        push_store(t, c, r);
    end
    n = pend_recs.size();
    if (n == env.lanes && !gap)
      full_groups[lead ? 0 : 1][first % 8]++;
    if (n > env.lanes) begin
      if (env.oversize[core] > 0)
        env.oversize[core]--;
      pend_protocol = 1;
      env.sb.expect_ras(RAS_PROTOCOL, t, 12'(first), 0, env.cycle + 1 + 64);
      env.info($sformatf("core %s: group of %0d records for pair %0d", name, n, t));
    end
    if (gap) begin
      nxt.ret_valid[int'((first + 1) % 8)] = 0;
      pend_protocol = 1;
    end
    nxt.ret_tid = 2'(t);
    ret_credits[t] -= n;
    if (ret_credits[t] < 0)
      ret_credits[t] = 0;
    if (lead && sbuf[t].size() > 0 && first + n - 1 >= sbuf[t][0].count + 2048)
      env.error($sformatf("core %s: thread %0d retired 2048 records past its oldest undrained store", name, t));
    next_count[t] = first + n;
    sent_records[t] += n;
    send_cycles[t].push_back(env.cycle + 1);
    if (send_cycles[t].size() > 64)
      void'(send_cycles[t].pop_front());
    sent_now = n;
    if (lead)
      lead_pending = 1;
    else
      trail_pending = 1;
  endfunction

  // Whether a replay write was taken in a given cycle
  function bit taken_in(longint cycle);
    foreach (rpl_taken[i])
      if (rpl_taken[i] == cycle)
        return 1;
    return 0;
  endfunction

  // Whether a group of thread t was on the link in a given cycle
  function bit sent_in(int t, longint cycle);
    for (int i = 0; i < send_cycles[t].size(); i++)
      if (send_cycles[t][i] == cycle)
        return 1;
    return 0;
  endfunction

  function void apply_fault(int t, bit lead, longint c, fault_e kind, ref rec_t r,
                            ref bit [3:0] par, ref int poison, ref bit gap);
    bit [11:0] seq;
    seq = 12'(c);
    case (kind)
      FAULT_DATA: begin
        r[7] = !r[7];
        par = rec_parity(r);
      end
      FAULT_SEQ: begin
        r[127:116] = r[127:116] ^ 12'h010;
        par = rec_parity(r);
      end
      FAULT_PARITY, FAULT_PARITY_DROPPABLE: begin
        r[37] = !r[37];
        poison = RAS_PARITY;
        env.sb.expect_ras(RAS_PARITY, t, seq, 0, env.cycle + 1 + 64, -1, kind == FAULT_PARITY_DROPPABLE);
      end
      FAULT_PARITY_SEQ: begin
        r[120] = !r[120];
        poison = RAS_PARITY;
        env.sb.expect_ras(RAS_PARITY, t, seq, 0, env.cycle + 1 + 64);
      end
      FAULT_GAP: begin
        gap = 1;
        poison = RAS_PROTOCOL;
        env.sb.expect_ras(RAS_PROTOCOL, t, seq, 0, env.cycle + 1 + 64);
      end
      FAULT_NO_CREDIT: begin
        poison = RAS_PROTOCOL;
        env.sb.expect_ras(RAS_PROTOCOL, t, seq, 0, env.cycle + 1 + 64);
      end
    endcase
    env.info($sformatf("core %s: fault %s on pair %0d record %0d (%s)", name, kind.name(), t, c,
                       lead ? "leading" : "trailing"));
  endfunction

  function void push_store(int t, longint c, rec_t r);
    store_t s;
    s.count = c;
    s.addr = rec_addr(r);
    s.data = rec_data(r);
    s.mask = rec_mask(r);
    s.ready = env.cycle + 1 + rng.range(env.drain_min[t], env.drain_max[t]);
    sbuf[t].push_back(s);
  endfunction

  // Hand the group to the model: trailing groups first, then leading writes
  function void commit_trail();
    verdict_t v;
    if (!trail_pending)
      return;
    v = env.model.trail_group(pend_pair, pend_first, pend_recs, pend_poison, pend_protocol);
    env.sb.expect_verdict(v, env.cycle + 1, pend_first);
  endfunction

  function void commit_lead();
    if (!lead_pending)
      return;
    env.model.lead_group(pend_pair, pend_first, pend_recs, pend_poison);
  endfunction

  // Drain one store into the L2 and send its log write
  function void log_write();
    int t;
    store_t s;
    bit [63:0] prior;
    bit [63:0] value;
    if (env.trail_log_req[core]) begin
      env.trail_log_req[core] = 0;
      nxt.log_valid = 1;
      nxt.log_tid = 2'(env.trail_log_tid[core]);
      nxt.log_seq = env.trail_log_seq[core];
      nxt.log_addr = 40'h00_0FF0_0000 | 40'(env.trail_log_tid[core]);
      nxt.log_data = rng.next();
      env.sb.expect_ras(RAS_PROTOCOL, env.trail_log_tid[core], env.trail_log_seq[core], 0,
                        env.cycle + 1 + 64);
      return;
    end
    if (env.flood_left > 0 && env.flood_pair[core] >= 0 && env.cycle % 2 == core &&
        env.flood_flight[core] < FLOOD_FLIGHT) begin
      env.flood_left--;
      env.flood_flight[core]++;
      nxt.log_valid = 1;
      nxt.log_tid = 2'(env.flood_pair[core]);
      nxt.log_seq = 12'(env.flood_left);
      nxt.log_addr = 40'h00_0FF0_0000 | 40'(env.flood_pair[core]);
      env.sb.expect_ras(RAS_PROTOCOL, env.flood_pair[core], 12'(env.flood_left), 0, env.cycle + 1 + 64);
      return;
    end
    if (rng.below(1000) >= env.log_pm[core])
      return;
    for (int i = 0; i < PAIRS; i++) begin
      t = (log_rr + i) % PAIRS;
      if (!leads(t) || sbuf[t].size() == 0 || log_credits[t] == 0 || drained[t] || env.drain_hold[t])
        continue;
      if (!env.model.pairs[t].enabled || env.model.mbist_mode || life[t] != env.model.pairs[t].life)
        continue;
      s = sbuf[t][0];
      if (s.ready > env.cycle + 1)
        continue;
      if (shared_word(s.addr) && held_by_other(s.addr, t))
        continue;
      void'(sbuf[t].pop_front());
      prior = l2.exists(s.addr) ? l2[s.addr] : 64'h0;
      value = merge_word(prior, s.data, s.mask);
      l2[s.addr] = value;
      owner_pair[s.addr] = t;
      owner_count[s.addr] = s.count;
      owner_life[s.addr] = life[t];
      owner_released[s.addr] = 0;
      if (shared_word(s.addr)) begin
        shared_drain_t d;
        d.addr = s.addr;
        d.pair = t;
        d.life = life[t];
        d.count = s.count;
        d.value = value;
        d.rolled_back = 0;
        shared_drains.push_back(d);
      end
      nxt.log_valid = 1;
      nxt.log_tid = 2'(t);
      nxt.log_seq = 12'(s.count);
      nxt.log_addr = s.addr;
      nxt.log_data = prior;
      log_credits[t]--;
      last_log[t] = env.cycle + 1;
      if (halted[t])
        env.late_log_writes++;
      if (env.sb.replaying() && env.sb.active_pair != t &&
          env.model.pairs[env.sb.active_pair].lead_core() == core)
        env.log_writes_in_replay++;
      env.model.on_drain(t, s.count, s.addr, prior, value, env.cycle + 1);
      if ($test$plusargs("log_trace"))
        env.info($sformatf("core %s: log write pair %0d store %0d, verified %0d, %0d credits left", name, t,
                           s.count, env.obs_verified[t], log_credits[t]));
      log_rr = (t + 1) % PAIRS;
      return;
    end
  endfunction

  // Core rule: a word drained by one pair is held from the others until verified
  function bit held_by_other(bit [39:0] a, int t);
    int q;
    if (!owner_pair.exists(a))
      return 0;
    q = owner_pair[a];
    if (q == t || owner_life[a] != env.model.pairs[q].life || owner_released[a])
      return 0;
    return env.obs_verified[q] < owner_count[a];
  endfunction

  // Words whose store a recovery of pair q abandoned are free from its first restore beat
  function void release_abandoned(int q);
    if (!halted[q])
      return;
    foreach (owner_pair[a])
      if (owner_pair[a] == q && owner_life[a] == life[q] && owner_count[a] >= resume[q] && !owner_released[a]) begin
        owner_released[a] = 1;
        if ($test$plusargs("debug"))
          env.info($sformatf("core %s: word %h of pair %0d released by its restore", name, a, q));
      end
  endfunction

  // Drains of pair t from r on are undone by its replay
  function void roll_back_shared(int t, longint r);
    foreach (shared_drains[i])
      if (shared_drains[i].pair == t && shared_drains[i].life == life[t] && shared_drains[i].count >= r)
        shared_drains[i].rolled_back = 1;
  endfunction

  // A shared word holds the last drain that was not rolled back
  function void check_shared();
    bit [63:0] expected[bit [39:0]];
    foreach (shared_drains[i])
      if (!shared_drains[i].rolled_back)
        expected[shared_drains[i].addr] = shared_drains[i].value;
    foreach (expected[a])
      if (!l2.exists(a) || l2[a] != expected[a])
        env.error($sformatf("core %s: shared word %h = %h, expected %h", name, a, l2.exists(a) ? l2[a] : 64'h0,
                            expected[a]));
  endfunction

  // Answer flushes once the last log write is out
  function void update_drained();
    for (int t = 0; t < PAIRS; t++) begin
      if (flush_seen[t] && !drained[t] && sbuf[t].size() == 0 && last_log[t] <= env.cycle &&
          env.cycle >= flush_since[t] + env.drained_delay[core] && env.cycle >= env.drained_from[t]) begin
        drained[t] = 1;
        drained_given[t] = 1;
      end
    end
  endfunction
endclass
