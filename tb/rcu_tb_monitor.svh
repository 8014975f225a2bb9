// Port monitor: values the unit must hold in every cycle

class rcu_tb_monitor;
  rcu_tb_env env;
  bit mbist_free;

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
        if (x[c].ret_clear[t] === 1'b1 && crd != 0)
          env.error($sformatf("core %s: retire credit for thread %0d while its clear is asserted", core_name(c), t));
        if (x[c].log_clear[t] === 1'b1 && x[c].log_crd[t] === 1'b1)
          env.error($sformatf("core %s: log credit for thread %0d while its log clear is asserted", core_name(c), t));
        if (x[c].log_flush[t] === 1'b1 && x[c].log_clear[t] === 1'b1)
          env.error($sformatf("core %s: flush and log clear of thread %0d asserted together", core_name(c), t));
      end
    end

    if (env.clk_reset) begin
      check_reset(x, s);
      return;
    end
    for (int p = 0; p < PAIRS; p++)
      check_pair(x, p);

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
    if (env.sb.active_pair == p && (x[0].ret_clear[p] !== 1'b1 || x[1].ret_clear[p] !== 1'b1))
      env.error($sformatf("retire clear of pair %0d low during its replay or restore", p));
    if (env.sb.active_pair == p && x[lead].log_clear[p] !== 1'b1)
      env.error($sformatf("log clear of pair %0d low during its replay or restore", p));
  endfunction
endclass
