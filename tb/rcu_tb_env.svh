// Testbench environment

class rcu_tb_env;
  rcu_model model;
  rcu_tb_core cores[2];
  rcu_tb_scoreboard sb;

  string test;
  bit [63:0] seed;
  int lanes;
  longint cycle;
  longint hcycle;

  // judging and resets
  bit judge;
  bit clk_reset;
  bit hclk_reset;
  longint settle_until;
  longint pair_settle[PAIRS];

  // failures and figures
  int errors;
  int max_errors;
  string first_error;
  bit misses_seen[string];
  int latency_max;
  string figures[$];
  bit finished;

  // traffic knobs
  bit run_lead[PAIRS];
  bit run_trail[PAIRS];
  longint stop_count[PAIRS];
  int drain_min[PAIRS];
  int drain_max[PAIRS];
  int group_max[2];
  int send_pm[2];
  int rpl_ready_pm[2];
  int drained_delay[2];
  longint drained_from[PAIRS];
  int log_pm[2];
  bit hold[PAIRS];

  // disables of running pairs, resolved when the clears rise
  bit live_disable[PAIRS];
  bit disable_watch[PAIRS];
  longint disable_clear_at[PAIRS];
  longint poison_from[PAIRS];
  int disable_verdicts_dropped[PAIRS];
  int disable_events_kept[PAIRS];
  int disable_events_dropped[PAIRS];
  int oversize[2];
  int oversize_pair[2];
  longint trail_stop[PAIRS];
  bit drain_hold[PAIRS];
  int script[2][$];
  int script_size[2][$];

  // clear windows of mismatches, flush answers, reservations
  longint clear_from[PAIRS];
  longint clear_to[PAIRS];
  longint drained_at[PAIRS];
  longint drained_met[PAIRS];
  bit track_reservations;
  int most_reserved;
  longint mismatch_cycle[PAIRS];
  longint mismatch_sent[PAIRS];

  // checkpoint macro with a stuck read bit
  bit ckpt_stuck;
  int ckpt_stuck_dir;
  int ckpt_stuck_bank;
  int ckpt_stuck_bit;
  bit rate_dir_only;
  int rate_dir;
  fault_t faults[$];

  // log write from a trailing thread, sent once
  bit trail_log_req[2];
  int trail_log_tid[2];
  bit [11:0] trail_log_seq[2];

  // trailing log writes from both cores in turn, one RAS event a cycle
  longint flood_left;
  int flood_pair[2];
  int flood_flight[2];
  longint flood_seen;

  // progress and statistics
  longint verified_records[2];
  longint verified_regs[2];
  longint verdicts;
  longint mismatches;
  longint recoveries_done;
  longint replays_seen;
  longint last_progress;
  longint obs_verified[PAIRS];
  longint late_log_writes;
  longint log_writes_in_replay;

  function new(string t, bit [63:0] s, int lane_count);
    test = t;
    seed = s;
    lanes = lane_count;
    model = new(s, lane_count);
    max_errors = 1;
    for (int p = 0; p < PAIRS; p++) begin
      obs_verified[p] = -1;
      clear_from[p] = -1;
      clear_to[p] = -1;
      drained_at[p] = -1;
      drained_met[p] = -1;
      disable_clear_at[p] = -1;
    end
    defaults();
  endfunction

  // Traffic knobs and programs as a run finds them
  function void defaults();
    for (int p = 0; p < PAIRS; p++) begin
      run_lead[p] = 1;
      run_trail[p] = 1;
      stop_count[p] = 64'h7FFF_FFFF_FFFF;
      drain_min[p] = 2;
      drain_max[p] = 12;
      trail_stop[p] = 64'h7FFF_FFFF_FFFF;
      poison_from[p] = 64'h7FFF_FFFF_FFFF;
      drained_from[p] = 0;
      hold[p] = 0;
      live_disable[p] = 0;
      drain_hold[p] = 0;
      model.pairs[p].profile = new;
      model.pairs[p].profile.lanes = lanes;
    end
    for (int c = 0; c < 2; c++) begin
      group_max[c] = lanes;
      send_pm[c] = 1000;
      rpl_ready_pm[c] = 1000;
      drained_delay[c] = 1;
      log_pm[c] = 1000;
      oversize[c] = 0;
      oversize_pair[c] = -1;
      flood_pair[c] = -1;
      flood_flight[c] = 0;
      trail_log_req[c] = 0;
      script[c].delete();
      script_size[c].delete();
    end
    flood_left = 0;
    track_reservations = 0;
    rate_dir_only = 0;
    ckpt_stuck = 0;
  endfunction

  function void info(string msg);
    $display("[%0d] %s", cycle, msg);
  endfunction

  function void error(string msg);
    if (finished)
      return;
    errors++;
    $display("ERROR [%0d] %s", cycle, msg);
    if (errors == 1)
      first_error = $sformatf("cycle %0d: %s", cycle, msg);
    if (errors >= max_errors)
      finish();
  endfunction

  // A check that the unit is known to miss; +known_miss_ok reports it without failing
  function void miss(string tag, string msg);
    if (!$test$plusargs("known_miss_ok")) begin
      error(msg);
      return;
    end
    if (!misses_seen.exists(tag))
      $display("KNOWN MISS [%0d] %s", cycle, msg);
    misses_seen[tag] = 1;
  endfunction

  function void figure(string name, string value);
    figures.push_back($sformatf("FIGURE %s %s", name, value));
  endfunction

  // Print figures and the verdict line, then stop
  function void finish();
    if (finished)
      return;
    finished = 1;
    foreach (figures[i])
      $display("%s", figures[i]);
    $display("FIGURE verdict_latency %0d", latency_max);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s", first_error);
    $finish;
  endfunction

  // Pair p changes state at the bench's request
  function void unsettle(int p, int cycles);
    if (pair_settle[p] < cycle + longint'(cycles))
      pair_settle[p] = cycle + longint'(cycles);
  endfunction

  function void unsettle_all(int cycles);
    if (settle_until < cycle + longint'(cycles))
      settle_until = cycle + longint'(cycles);
    for (int p = 0; p < PAIRS; p++)
      unsettle(p, cycles);
  endfunction

  function bit settled(int p);
    return cycle >= settle_until && cycle >= pair_settle[p];
  endfunction

  function void add_fault(int p, bit trailing, longint count, fault_e kind, bit next_life = 0);
    fault_t f;
    f.pair = p;
    f.trailing = trailing;
    f.count = count;
    f.kind = kind;
    f.life = model.pairs[p].life + (next_life ? 1 : 0);
    f.used = 0;
    faults.push_back(f);
  endfunction

  // Take the fault planted on a record, if any
  function int take_fault(int p, bit trailing, longint count);
    foreach (faults[i]) begin
      if (!faults[i].used && faults[i].pair == p && faults[i].trailing == trailing &&
          faults[i].count == count && faults[i].life == model.pairs[p].life) begin
        faults[i].used = 1;
        return int'(faults[i].kind);
      end
    end
    return -1;
  endfunction

  function bit fault_pending(int p, bit trailing, longint count, fault_e kind);
    foreach (faults[i])
      if (!faults[i].used && faults[i].pair == p && faults[i].trailing == trailing &&
          faults[i].count == count && faults[i].kind == kind &&
          faults[i].life == model.pairs[p].life)
        return 1;
    return 0;
  endfunction

  function void progress();
    last_progress = cycle;
  endfunction
endclass
