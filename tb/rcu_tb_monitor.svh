// Port monitor: values the unit must hold in every cycle

class rcu_tb_monitor;
  rcu_tb_env env;
  bit mbist_free;

  // data outputs of the last transfer, held while valid is low
  bit vrd_known[2][2];
  logic [14:0] vrd_last[2][2];
  bit rst_known[2];
  logic [262:0] rst_last[2];
  bit rpl_known[2];
  logic [103:0] rpl_last[2];
  bit ras_known;
  logic [4:0] ras_last;

  // credits and records of each pair since both its clears fell
  longint epoch_lead_crd[PAIRS];
  longint epoch_trail_crd[PAIRS];
  longint epoch_lead_sent[PAIRS];
  longint epoch_trail_sent[PAIRS];

  function new(rcu_tb_env e);
    env = e;
  endfunction

  function string core_name(int c);
    return c == 0 ? "A" : "B";
  endfunction

  function void check(core_in_t a, core_in_t b, south_in_t s);
    core_in_t x[2];
    if (!env.judge)
      return;
    x[0] = a;
    x[1] = b;

    // control outputs are never unknown once reset has acted
    for (int c = 0; c < 2; c++) begin
      if ($isunknown({x[c].ret_crd, x[c].ret_clear, x[c].vrd_valid, x[c].rst_valid, x[c].log_crd,
                      x[c].log_clear, x[c].log_flush, x[c].rpl_valid}))
        env.error($sformatf("core %s: unknown value on a control output", core_name(c)));
      for (int k = 0; k < 2; k++)
        if (x[c].vrd_valid[k] === 1'b1 &&
            $isunknown({x[c].vrd_tid[2*k +: 2], x[c].vrd_seq[12*k +: 12], x[c].vrd_mismatch[k]}))
          env.error($sformatf("core %s: unknown verdict fields in slot %0d", core_name(c), k));
      if (x[c].rst_valid === 1'b1 &&
          $isunknown({x[c].rst_tid, x[c].rst_index, x[c].rst_data, x[c].rst_last}))
        env.error($sformatf("core %s: unknown restore beat", core_name(c)));
      if (x[c].rpl_valid === 1'b1 && $isunknown({x[c].rpl_addr, x[c].rpl_data}))
        env.error($sformatf("core %s: unknown replay write", core_name(c)));
    end
    if ($isunknown({s.ras_valid, s.ras_fatal, s.mbist_done, s.mbist_fail}) ||
        (s.ras_valid === 1'b1 && $isunknown({s.ras_class, s.ras_pair})))
      env.error("unknown value on the RAS or MBIST outputs");

    // both cores receive the same verdicts and restore beats
    if (a.vrd_valid !== b.vrd_valid || a.rst_valid !== b.rst_valid)
      env.error("verdict or restore valid differs between core A and core B");
    for (int k = 0; k < 2; k++)
      if (a.vrd_valid[k] === 1'b1 &&
          {a.vrd_tid[2*k +: 2], a.vrd_seq[12*k +: 12], a.vrd_mismatch[k]} !==
          {b.vrd_tid[2*k +: 2], b.vrd_seq[12*k +: 12], b.vrd_mismatch[k]})
        env.error($sformatf("verdict slot %0d differs between core A and core B", k));
    if (a.rst_valid === 1'b1 &&
        {a.rst_tid, a.rst_index, a.rst_data, a.rst_last} !== {b.rst_tid, b.rst_index, b.rst_data, b.rst_last})
      env.error("restore beat differs between core A and core B");

    // credits only outside clears
    for (int c = 0; c < 2; c++) begin
      for (int t = 0; t < PAIRS; t++) begin
        bit [3:0] crd;
        crd = x[c].ret_crd[4*t +: 4];
        if (crd > 8)
          env.error($sformatf("core %s: %0d retire credits for thread %0d in one cycle", core_name(c), crd, t));
        if (crd > env.lanes && env.model.pairs[t].lead_core() != c)
          env.error($sformatf("core %s: %0d retire credits in one cycle for trailing thread %0d, more than LANES",
                              core_name(c), crd, t));
        if (x[c].ret_clear[t] === 1'b1 && crd != 0)
          env.error($sformatf("core %s: retire credit for thread %0d while its clear is asserted", core_name(c), t));
        if (x[c].log_clear[t] === 1'b1 && x[c].log_crd[t] === 1'b1)
          env.error($sformatf("core %s: log credit for thread %0d while its log clear is asserted", core_name(c), t));
        if (x[c].log_flush[t] === 1'b1 && x[c].log_clear[t] === 1'b1)
          env.error($sformatf("core %s: flush and log clear of thread %0d asserted together", core_name(c), t));
      end
    end

    for (int p = 0; p < PAIRS; p++)
      if (env.disable_watch[p] && x[0].ret_clear[p] === 1'b1 && x[1].ret_clear[p] === 1'b1) begin
        env.disable_watch[p] = 0;
        env.disable_clear_at[p] = env.cycle;
        env.info($sformatf("pair %0d: retire clears high from cycle %0d, the disable took effect in cycle %0d", p,
                           env.cycle, env.cycle - 1));
        env.sb.resolve_disable(p, env.cycle);
      end
      else if (env.disable_watch[p] && (x[0].ret_clear[p] === 1'b1 || x[1].ret_clear[p] === 1'b1))
        env.error($sformatf("retire clear of pair %0d rose on one core only at its disable", p));
    check_clear_windows(x);
    if (env.clk_reset) begin
      forget_transfers();
      check_reset(x, s);
      return;
    end
    check_holds(x, s);
    for (int p = 0; p < PAIRS; p++) begin
      note_drained(x, p);
      check_epoch(x, p);
      check_pair(x, p);
    end
    if (env.track_reservations)
      check_reservations();

    // replay only on the leading core of a recovery
    for (int c = 0; c < 2; c++) begin
      if (x[c].rpl_valid === 1'b1) begin
        bit owned;
        owned = 0;
        foreach (env.model.recoveries[i])
          if (env.model.recoveries[i].dir == c)
            owned = 1;
        if (!owned)
          env.error($sformatf("core %s: replay valid without a recovery that leads here", core_name(c)));
      end
    end
    if (a.rst_valid === 1'b1 && env.model.recoveries.size() == 0 && int'(a.rst_tid) != env.sb.stray_pair)
      env.error("restore beat without a recovery");

    // MBIST result levels
    if (!mbist_free) begin
      if (s.mbist_done !== env.model.mbist_done || s.mbist_fail !== env.model.mbist_fail)
        env.error($sformatf("tst_mbist_done %b and tst_mbist_fail %b, expected %b and %b",
                            s.mbist_done, s.mbist_fail, env.model.mbist_done, env.model.mbist_fail));
    end
  endfunction

  // Data outputs hold their last transfer while valid is low

  function void forget_transfers();
    for (int c = 0; c < 2; c++) begin
      vrd_known[c][0] = 0;
      vrd_known[c][1] = 0;
      rst_known[c] = 0;
      rpl_known[c] = 0;
    end
    ras_known = 0;
  endfunction

  function void check_holds(core_in_t x[2], south_in_t s);
    for (int c = 0; c < 2; c++) begin
      for (int k = 0; k < 2; k++) begin
        logic [14:0] v;
        v = {x[c].vrd_tid[2*k +: 2], x[c].vrd_seq[12*k +: 12], x[c].vrd_mismatch[k]};
        if (x[c].vrd_valid[k] === 1'b1) begin
          vrd_last[c][k] = v;
          vrd_known[c][k] = 1;
        end
        else if (vrd_known[c][k] && v !== vrd_last[c][k])
          env.error($sformatf("core %s: verdict slot %0d fields changed from %h to %h while valid is low",
                              core_name(c), k, vrd_last[c][k], v));
      end
      if (x[c].rst_valid === 1'b1) begin
        rst_last[c] = {x[c].rst_tid, x[c].rst_index, x[c].rst_data, x[c].rst_last};
        rst_known[c] = 1;
      end
      else if (rst_known[c] && {x[c].rst_tid, x[c].rst_index, x[c].rst_data, x[c].rst_last} !== rst_last[c])
        env.error($sformatf("core %s: restore fields changed while X_rst_valid is low", core_name(c)));
      // a replay write is transferred only where the core's ready is high as well
      if (x[c].rpl_valid === 1'b1 && env.cores[c].cur.rpl_ready) begin
        rpl_last[c] = {x[c].rpl_addr, x[c].rpl_data};
        rpl_known[c] = 1;
      end
      else if (x[c].rpl_valid !== 1'b1 && rpl_known[c] && {x[c].rpl_addr, x[c].rpl_data} !== rpl_last[c])
        env.error($sformatf("core %s: replay word %h = %h while X_rpl_valid is low, last transfer %h = %h",
                            core_name(c), x[c].rpl_addr, x[c].rpl_data, rpl_last[c][103:64], rpl_last[c][63:0]));
    end
    if (s.ras_valid === 1'b1) begin
      ras_last = {s.ras_class, s.ras_pair};
      ras_known = 1;
    end
    else if (ras_known && {s.ras_class, s.ras_pair} !== ras_last)
      env.error($sformatf("ras_class and ras_pair changed from %h to %h while ras_valid is low", ras_last,
                          {s.ras_class, s.ras_pair}));
  endfunction

  // A mismatch raises the pair's clears in the next cycle for at least 4 cycles
  function void check_clear_windows(core_in_t x[2]);
    for (int p = 0; p < PAIRS; p++)
      if (env.cycle >= env.clear_from[p] && env.cycle <= env.clear_to[p])
        for (int c = 0; c < 2; c++)
          if (x[c].ret_clear[p] !== 1'b1) begin
            if (env.cycle == env.clear_from[p])
              env.miss("clear_rise", $sformatf("core %s: retire clear of pair %0d low in the cycle after its mismatch verdict",
                                               core_name(c), p));
            else
              env.error($sformatf("core %s: retire clear of pair %0d low %0d cycles after its mismatch verdict",
                                  core_name(c), p, env.cycle - env.clear_from[p] + 1));
          end
  endfunction

  // Cycle in which the leading core's drained met the unit's flush
  function void note_drained(core_in_t x[2], int p);
    int lead;
    if (env.model.find_recovery(p) < 0) begin
      env.drained_at[p] = -1;
      return;
    end
    lead = env.model.pairs[p].lead_core();
    if (env.drained_at[p] < 0 && x[lead].log_flush[p] === 1'b1 && env.cores[lead].cur.log_drained[p]) begin
      env.drained_at[p] = env.cycle;
      env.drained_met[p] = env.cycle;
    end
  endfunction

  // No credit for a record that a clear voided, and never more than the region
  function void check_epoch(core_in_t x[2], int p);
    int lead;
    int trail;
    rcu_tb_core lc;
    rcu_tb_core tc;
    if (x[0].ret_clear[p] !== 1'b0 || x[1].ret_clear[p] !== 1'b0) begin
      epoch_lead_crd[p] = 0;
      epoch_trail_crd[p] = 0;
      epoch_lead_sent[p] = 0;
      epoch_trail_sent[p] = 0;
      return;
    end
    lead = env.model.pairs[p].lead_core();
    trail = 1 - lead;
    lc = env.cores[lead];
    tc = env.cores[trail];
    if (lc.cur.ret_tid == 2'(p))
      epoch_lead_sent[p] += $countones(lc.cur.ret_valid);
    if (tc.cur.ret_tid == 2'(p))
      epoch_trail_sent[p] += $countones(tc.cur.ret_valid);
    epoch_lead_crd[p] += longint'(x[lead].ret_crd[4*p +: 4]);
    epoch_trail_crd[p] += longint'(x[trail].ret_crd[4*p +: 4]);
    if (epoch_trail_crd[p] > epoch_lead_sent[p])
      env.error($sformatf("pair %0d: %0d trailing credits since the clear fell, for %0d leading records",
                          p, epoch_trail_crd[p], epoch_lead_sent[p]));
    if (epoch_lead_crd[p] > longint'(env.model.slack_entries(p)) + epoch_trail_sent[p])
      env.error($sformatf("pair %0d: %0d leading credits since the clear fell, region %0d and %0d trailing records",
                          p, epoch_lead_crd[p], env.model.slack_entries(p), epoch_trail_sent[p]));
  endfunction

  // Register writes credited to trailing threads and not yet verified, per lane
  function void check_reservations();
    int held[2][8];
    for (int d = 0; d < 2; d++)
      for (int l = 0; l < 8; l++)
        held[d][l] = 0;
    for (int p = 0; p < PAIRS; p++) begin
      rcu_pair_model pm;
      rcu_tb_core tc;
      int mine[8];
      int dir;
      longint last;
      pm = env.model.pairs[p];
      tc = env.cores[1 - pm.lead_core()];
      if (!pm.enabled || pm.state != STATE_RUNNING || pm.halted_at >= 0 || tc.halted[p] || env.model.mbist_mode)
        continue;
      for (int l = 0; l < 8; l++)
        mine[l] = 0;
      last = tc.next_count[p] + tc.ret_credits[p] - 1;
      for (longint c = env.obs_verified[p] + 1; c <= last; c++) begin
        rec_t r;
        r = pm.lead_rec.exists(c) ? pm.lead_rec[c] : pm.record(c);
        if (rec_kind(r) == KIND_REG) begin
          int lane;
          lane = int'(c % longint'(env.lanes));
          mine[lane] = mine[lane] + 1;
        end
      end
      dir = pm.dir();
      for (int l = 0; l < env.lanes; l++) begin
        if (mine[l] > RESERVE_PAIR_MAX)
          env.miss("reservation_pair", $sformatf("pair %0d holds %0d register writes of lane %0d credited and unverified (records %0d to %0d), at most %0d",
                                                 p, mine[l], l, env.obs_verified[p] + 1, last, RESERVE_PAIR_MAX));
        held[dir][l] = held[dir][l] + mine[l];
        if (mine[l] > env.most_reserved)
          env.most_reserved = mine[l];
      end
    end
    for (int d = 0; d < 2; d++)
      for (int l = 0; l < env.lanes; l++)
        if (held[d][l] > RESERVE_LANE_MAX)
          env.miss("reservation_lane", $sformatf("direction %s lane %0d: %0d register writes credited and unverified, queue has %0d",
                              d == 0 ? "AB" : "BA", l, held[d][l], RESERVE_LANE_MAX));
  endfunction

  // Clk domain in reset: every port idle
  function void check_reset(core_in_t x[2], south_in_t s);
    if (env.cycle < env.settle_until)
      return;
    for (int c = 0; c < 2; c++) begin
      if (x[c].ret_clear !== 4'hF || x[c].log_clear !== 4'hF)
        env.error($sformatf("core %s: clears not all asserted in reset", core_name(c)));
      if (x[c].ret_crd !== '0 || x[c].log_crd !== '0 || x[c].log_flush !== '0)
        env.error($sformatf("core %s: credits or flush in reset", core_name(c)));
      if (x[c].vrd_valid !== '0 || x[c].rst_valid !== 1'b0 || x[c].rpl_valid !== 1'b0)
        env.error($sformatf("core %s: verdict, restore or replay valid in reset", core_name(c)));
    end
    if (s.ras_valid !== 1'b0 || s.ras_fatal !== 1'b0 || s.mbist_done !== 1'b0 || s.mbist_fail !== 1'b0)
      env.error("RAS or MBIST outputs not idle in reset");
  endfunction

  // Flush from the cycle after the verdict until drained, then the log clear
  function void check_recovery_ports(core_in_t x[2], int p, int lead);
    int index;
    longint verdict;
    index = env.model.find_recovery(p);
    if (index < 0 || env.model.recoveries[index].unrecoverable)
      return;
    verdict = env.model.recoveries[index].verdict_cycle;
    if (env.cycle <= verdict)
      return;
    if ((x[0].ret_clear[p] !== 1'b1 || x[1].ret_clear[p] !== 1'b1) && env.cycle > verdict + 1)
      env.error($sformatf("retire clear of pair %0d low during its recovery", p));
    if (env.drained_at[p] < 0 || env.cycle <= env.drained_at[p]) begin
      if (x[lead].log_flush[p] !== 1'b1)
        env.error($sformatf("core %s: flush of pair %0d low %0d cycles after its mismatch verdict, before drained",
                            core_name(lead), p, env.cycle - verdict));
      if (x[lead].log_clear[p] !== 1'b0)
        env.error($sformatf("core %s: log clear of pair %0d asserted in its recovery before drained",
                            core_name(lead), p));
    end
    else begin
      if (x[lead].log_flush[p] !== 1'b0)
        env.error($sformatf("core %s: flush of pair %0d still asserted after drained was sampled",
                            core_name(lead), p));
      if (x[lead].log_clear[p] !== 1'b1)
        env.error($sformatf("core %s: log clear of pair %0d low after drained was sampled", core_name(lead), p));
    end
  endfunction

  // Clear, log clear and flush of pair p against its state
  function void check_pair(core_in_t x[2], int p);
    rcu_pair_model pm;
    int lead;
    int trail;
    bit off;
    pm = env.model.pairs[p];
    lead = pm.lead_core();
    trail = 1 - lead;
    off = env.model.mbist_mode || !pm.enabled || pm.state == STATE_DISABLED;

    // flush goes only to the leading core of a pair in recovery
    if (x[trail].log_flush[p] === 1'b1 && env.settled(p))
      env.error($sformatf("core %s: flush of pair %0d, which trails there", core_name(trail), p));
    if (x[lead].log_flush[p] === 1'b1 && pm.halted_at < 0 && env.settled(p))
      env.error($sformatf("core %s: flush of pair %0d outside a recovery", core_name(lead), p));

    if (!env.settled(p))
      return;
    if (off || (pm.state == STATE_STOPPED && env.model.recoveries.size() == 0)) begin
      string why;
      why = off ? "disabled" : "stopped";
      for (int c = 0; c < 2; c++) begin
        if (x[c].ret_clear[p] !== 1'b1 || x[c].log_clear[p] !== 1'b1)
          env.error($sformatf("core %s: clears of pair %0d not asserted while it is %s", core_name(c), p, why));
        if (x[c].log_flush[p] !== 1'b0)
          env.error($sformatf("core %s: flush of pair %0d while it is %s", core_name(c), p, why));
      end
      return;
    end
    if (x[trail].log_clear[p] !== 1'b1)
      env.error($sformatf("core %s: log clear of trailing thread %0d not asserted", core_name(trail), p));
    if (pm.state == STATE_RUNNING && pm.halted_at < 0) begin
      if (x[0].ret_clear[p] !== 1'b0 || x[1].ret_clear[p] !== 1'b0)
        env.error($sformatf("retire clear of running pair %0d asserted", p));
      if (x[lead].log_clear[p] !== 1'b0)
        env.error($sformatf("core %s: log clear of running leading thread %0d asserted", core_name(lead), p));
    end
    check_recovery_ports(x, p, lead);
    if (env.sb.active_pair == p && (x[0].ret_clear[p] !== 1'b1 || x[1].ret_clear[p] !== 1'b1))
      env.error($sformatf("retire clear of pair %0d low during its replay or restore", p));
    if (env.sb.active_pair == p && x[lead].log_clear[p] !== 1'b1)
      env.error($sformatf("log clear of pair %0d low during its replay or restore", p));
  endfunction
endclass
