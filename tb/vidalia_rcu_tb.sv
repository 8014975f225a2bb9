// Vidalia-RCU testbench

`timescale 1ns / 1ps

`ifndef RCU_LANES
`define RCU_LANES 4
`endif

module vidalia_rcu_tb;

  import rcu_model_pkg::*;
  import rcu_tb_pkg::*;

  localparam int LANES = `RCU_LANES;

  // Clocks and resets
  logic clk;
  logic hclk;
  logic rst_n;
  logic hrst_n;
  real period_ns;

  // Core A
  logic [7:0] a_ret_valid;
  logic [1:0] a_ret_tid;
  logic [1023:0] a_ret_rec;
  logic [31:0] a_ret_par;
  logic [15:0] a_ret_crd;
  logic [3:0] a_ret_clear;
  logic [1:0] a_vrd_valid;
  logic [3:0] a_vrd_tid;
  logic [23:0] a_vrd_seq;
  logic [1:0] a_vrd_mismatch;
  logic a_rst_valid;
  logic [1:0] a_rst_tid;
  logic [3:0] a_rst_index;
  logic [255:0] a_rst_data;
  logic a_rst_last;
  logic a_log_valid;
  logic [1:0] a_log_tid;
  logic [11:0] a_log_seq;
  logic [39:0] a_log_addr;
  logic [63:0] a_log_data;
  logic [3:0] a_log_drained;
  logic [3:0] a_log_crd;
  logic [3:0] a_log_clear;
  logic [3:0] a_log_flush;
  logic a_rpl_valid;
  logic [39:0] a_rpl_addr;
  logic [63:0] a_rpl_data;
  logic a_rpl_ready;

  // Core B
  logic [7:0] b_ret_valid;
  logic [1:0] b_ret_tid;
  logic [1023:0] b_ret_rec;
  logic [31:0] b_ret_par;
  logic [15:0] b_ret_crd;
  logic [3:0] b_ret_clear;
  logic [1:0] b_vrd_valid;
  logic [3:0] b_vrd_tid;
  logic [23:0] b_vrd_seq;
  logic [1:0] b_vrd_mismatch;
  logic b_rst_valid;
  logic [1:0] b_rst_tid;
  logic [3:0] b_rst_index;
  logic [255:0] b_rst_data;
  logic b_rst_last;
  logic b_log_valid;
  logic [1:0] b_log_tid;
  logic [11:0] b_log_seq;
  logic [39:0] b_log_addr;
  logic [63:0] b_log_data;
  logic [3:0] b_log_drained;
  logic [3:0] b_log_crd;
  logic [3:0] b_log_clear;
  logic [3:0] b_log_flush;
  logic b_rpl_valid;
  logic [39:0] b_rpl_addr;
  logic [63:0] b_rpl_data;
  logic b_rpl_ready;

  // South edge
  logic ahb_hsel;
  logic [7:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic ras_valid;
  logic [2:0] ras_class;
  logic [1:0] ras_pair;
  logic ras_fatal;
  logic tst_mode;
  logic tst_scan_en;
  logic [23:0] tst_si;
  logic [23:0] tst_so;
  logic tst_mbist_en;
  logic tst_mbist_start;
  logic tst_mbist_done;
  logic tst_mbist_fail;

  vidalia_rcu dut (.*);

  // Bench state
  rcu_tb_env env;
  rcu_tb_core core_a;
  rcu_tb_core core_b;
  rcu_tb_scoreboard sb;
  rcu_tb_monitor monitor;
  rcu_tb_ahb_slave other;
  rcu_tb_ahb_master ahb;
  string test;
  bit [63:0] seed;
  core_out_t a_out;
  core_out_t b_out;
  core_in_t a_in;
  core_in_t b_in;
  south_in_t south;
  longint mark_cycle;

  // Pins from and to the core models
  assign {a_ret_valid, a_ret_tid, a_ret_rec, a_ret_par, a_log_valid, a_log_tid, a_log_seq, a_log_addr,
          a_log_data, a_log_drained, a_rpl_ready} = a_out;
  assign {b_ret_valid, b_ret_tid, b_ret_rec, b_ret_par, b_log_valid, b_log_tid, b_log_seq, b_log_addr,
          b_log_data, b_log_drained, b_rpl_ready} = b_out;
  assign a_in = {a_ret_crd, a_ret_clear, a_vrd_valid, a_vrd_tid, a_vrd_seq, a_vrd_mismatch, a_rst_valid,
                 a_rst_tid, a_rst_index, a_rst_data, a_rst_last, a_log_crd, a_log_clear, a_log_flush,
                 a_rpl_valid, a_rpl_addr, a_rpl_data};
  assign b_in = {b_ret_crd, b_ret_clear, b_vrd_valid, b_vrd_tid, b_vrd_seq, b_vrd_mismatch, b_rst_valid,
                 b_rst_tid, b_rst_index, b_rst_data, b_rst_last, b_log_crd, b_log_clear, b_log_flush,
                 b_rpl_valid, b_rpl_addr, b_rpl_data};
  assign south = {ras_valid, ras_class, ras_pair, ras_fatal, tst_mbist_done, tst_mbist_fail};

  // Watchdog
  longint watchdog_limit;
  longint watchdog_idle;
  longint last_progress;
  bit watchdog_armed;
  bit watchdog_fired;
  string watchdog_reason;

  rcu_tb_watchdog u_watchdog (
    .clk(clk),
    .limit(watchdog_limit),
    .idle_limit(watchdog_idle),
    .last_progress(last_progress),
    .armed(watchdog_armed),
    .fired(watchdog_fired),
    .reason(watchdog_reason)
  );

  // Clocks: hclk runs at 2.0 ns with a phase unrelated to clk
  initial begin
    period_ns = 0.714;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    hclk = 0;
    #0.37;
    forever #1.0 hclk = ~hclk;
  end

  // Per-cycle work of the core models, scoreboard and monitor
  always @(negedge clk) begin
    if (env != null && !env.finished) begin
      env.cycle++;
      core_a.cur = core_a.nxt;
      core_b.cur = core_b.nxt;
      a_out = core_a.cur;
      b_out = core_b.cur;
      monitor.check(a_in, b_in, south);
      core_a.observe(a_in);
      core_b.observe(b_in);
      if (env.judge && !env.clk_reset) begin
        sb.check_verdicts(a_in);
        sb.restore(a_in);
        sb.check_recovery_age();
      end
      if (env.judge)
        sb.check_ras(south);
      core_a.compute();
      core_b.compute();
      core_a.commit_trail();
      core_b.commit_trail();
      core_a.commit_lead();
      core_b.commit_lead();
      last_progress = env.last_progress;
      if (watchdog_fired)
        env.error(watchdog_reason);
    end
  end

  // AHB master, bus and second slave on hclk
  always @(negedge hclk) begin
    if (env != null && !env.finished) begin
      env.hcycle++;
      ahb.in_reset = env.clk_reset || env.hclk_reset;
      ahb.apply();
      ahb_hsel = ahb.hsel;
      ahb_haddr = ahb.haddr;
      ahb_htrans = ahb.htrans;
      ahb_hwrite = ahb.hwrite;
      ahb_hsize = ahb.hsize;
      ahb_hwdata = ahb.hwdata;
      ahb_hready = ahb.bus_ready(ahb_hreadyout);
      ahb.sample(ahb_hreadyout, ahb_hresp, ahb_hrdata);
      other.step();
    end
  end

  // Waits

  task automatic cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  // One cycle of a bounded wait loop; fails the run past the limit
  task automatic tick(longint start, int limit, string what);
    @(posedge clk);
    if (env.cycle - start > limit)
      env.error($sformatf("%s: not reached after %0d cycles", what, limit));
  endtask

  task automatic hcycles(int n);
    repeat (n) @(posedge hclk);
  endtask

  task automatic wait_ahb(int id);
    int guard;
    guard = 0;
    while (!ahb.is_done(id)) begin
      @(posedge hclk);
      guard++;
      if (guard > 4000) begin
        env.error($sformatf("AHB transfer %0d never completed", id));
        return;
      end
    end
  endtask

  // AHB accesses

  task automatic reg_write(bit [7:0] addr, bit [31:0] data, bit expect_err = 0);
    int id;
    id = ahb.push(1, 1, addr, data);
    ahb.expect_error(id, expect_err);
    wait_ahb(id);
  endtask

  task automatic reg_read(bit [7:0] addr, bit [31:0] value, bit [31:0] mask = 32'hFFFF_FFFF,
                          bit expect_err = 0);
    int id;
    id = ahb.push(1, 0, addr, 0);
    ahb.expect_read(id, value, mask);
    ahb.expect_error(id, expect_err);
    wait_ahb(id);
  endtask

  task automatic reg_get(bit [7:0] addr, output bit [31:0] value);
    int id;
    id = ahb.push(1, 0, addr, 0);
    wait_ahb(id);
    value = ahb.results[id].rdata;
  endtask

  // Read a register and compare it with the model
  // ERR_COUNT may match one of several values after a clear.
  task automatic reg_check(bit [7:0] addr, bit [31:0] mask = 32'hFFFF_FFFF);
    bit [31:0] value;
    if (addr == REG_ERR_COUNT) begin
      reg_get(addr, value);
      if (!env.model.take_count(value, mask))
        env.error($sformatf("ERR_COUNT %h, expected %s (mask %h)", value, env.model.count_text(), mask));
      return;
    end
    value = env.model.read_reg(addr, expected_states(), expected_start_phase(), 0);
    reg_read(addr, value, mask);
  endtask

  function automatic bit [3:0] expected_start_phase();
    bit [3:0] s;
    for (int p = 0; p < PAIRS; p++)
      s[p] = env.model.pairs[p].state != STATE_DISABLED && !env.model.mbist_mode &&
             env.obs_verified[p] < 63;
    return s;
  endfunction

  function automatic int_array_t expected_states();
    int_array_t s;
    for (int p = 0; p < PAIRS; p++)
      s[p] = env.model.mbist_mode ? STATE_DISABLED : env.model.pairs[p].state;
    return s;
  endfunction

  // CTRL write: disabled pairs stop at once, the model follows at completion
  task automatic write_ctrl(bit [3:0] enable, bit [3:0] lead_b);
    bit [31:0] value;
    int lives[PAIRS];
    value = {24'h0, lead_b, enable};
    for (int p = 0; p < PAIRS; p++) begin
      if (env.model.cfg_enable[p] && !enable[p]) begin
        // a running pair with its clears low: verdicts and events by the
        // cycle in which the clears rise; otherwise any in flight may drop
        if (env.model.pairs[p].state == STATE_RUNNING && env.model.pairs[p].halted_at < 0 &&
            !env.model.mbist_mode && a_ret_clear[p] === 1'b0 && b_ret_clear[p] === 1'b0 && !sb.mismatch_pending(p))
          env.disable_watch[p] = 1;
        else
          sb.loosen(p);
        if (!env.disable_watch[p] || !env.live_disable[p])
          env.hold[p] = 1;
        if (sb.active_pair == p)
          sb.active_pair = -1;
      end
      env.unsettle(p, 400);
    end
    for (int p = 0; p < PAIRS; p++)
      lives[p] = env.model.pairs[p].life;
    reg_write(REG_CTRL, value);
    for (int p = 0; p < PAIRS; p++)
      if (env.disable_watch[p]) begin
        env.error($sformatf("retire clears of pair %0d not raised by its disable", p));
        env.disable_watch[p] = 0;
        sb.loosen(p);
      end
    env.model.write_ctrl(value);
    for (int p = 0; p < PAIRS; p++) begin
      // a replay write taken while the write crossed makes the pair active again
      if (!enable[p] && sb.active_pair == p)
        sb.active_pair = -1;
      if (env.model.pairs[p].life != lives[p])
        env.obs_verified[p] = -1;
      env.hold[p] = 0;
      env.pair_settle[p] = env.cycle + 24;
    end
    env.info($sformatf("CTRL = %h", value));
  endtask

  task automatic write_region(int p, bit [31:0] value);
    reg_write(8'(REG_REGION + 4 * p), value);
    env.model.write_region(p, value);
  endtask

  task automatic clear_errors();
    reg_write(REG_ERR_CLEAR, 32'h1);
    env.model.clear_error();
  endtask

  // Send trailing log writes from both cores in turn, one RAS event a cycle
  // Each core writes for the lowest enabled pair that leads on the other core.
  task automatic flood_start(longint events);
    for (int c = 0; c < 2; c++) begin
      env.flood_pair[c] = -1;
      for (int p = PAIRS - 1; p >= 0; p--)
        if (env.model.pairs[p].enabled && env.model.pairs[p].lead_core() != c)
          env.flood_pair[c] = p;
    end
    env.flood_left = events;
  endtask

  // Wait until every trailing log write sent is reported
  task automatic flood_wait();
    longint start;
    int limit;
    start = env.cycle;
    limit = 2 * int'(env.flood_left) + 200;
    while ((env.flood_left > 0 || env.flood_flight[0] > 0 || env.flood_flight[1] > 0) && !env.finished)
      tick(start, limit, "events of the trailing log writes");
  endtask

  // Run until pair p has verified count, or fail
  task automatic wait_verified(int p, longint count, int timeout = 20000);
    longint start;
    start = env.cycle;
    while (env.obs_verified[p] < count) begin
      @(posedge clk);
      if (env.cycle - start > timeout) begin
        env.error($sformatf("pair %0d not verified to %0d after %0d cycles (at %0d)", p, count, timeout,
                            env.obs_verified[p]));
        return;
      end
    end
  endtask

  // Wait until no recovery is queued or in progress
  task automatic wait_recoveries(int timeout = 20000);
    longint start;
    start = env.cycle;
    while (recovering()) begin
      @(posedge clk);
      if (env.cycle - start > timeout) begin
        env.error("recoveries not finished");
        return;
      end
    end
    cycles(30);
  endtask

  function automatic bit recovering();
    if (env.model.recoveries.size() > 0)
      return 1;
    for (int p = 0; p < PAIRS; p++)
      if (env.model.pairs[p].halted_at >= 0 && env.model.pairs[p].state == STATE_RUNNING)
        return 1;
    return 0;
  endfunction

  // Stop the pairs in mask where they are and check that every credit came back
  task automatic quiesce(bit [3:0] mask, bit check_log = 1);
    longint start;
    bit busy;
    for (int p = 0; p < PAIRS; p++)
      if (mask[p])
        env.stop_count[p] = env.model.pairs[p].lead_core() == 0 ? core_a.next_count[p] : core_b.next_count[p];
    start = env.cycle;
    do begin
      @(posedge clk);
      busy = recovering();
      for (int p = 0; p < PAIRS; p++) begin
        rcu_tb_core lead;
        rcu_tb_core trail;
        if (!mask[p] || env.model.pairs[p].state != STATE_RUNNING)
          continue;
        lead = env.model.pairs[p].lead_core() == 0 ? core_a : core_b;
        trail = env.model.pairs[p].lead_core() == 0 ? core_b : core_a;
        env.stop_count[p] = lead.next_count[p];
        if (trail.next_count[p] < lead.next_count[p] || env.obs_verified[p] < lead.next_count[p] - 1 ||
            lead.sbuf[p].size() > 0)
          busy = 1;
      end
      if (env.cycle - start > 20000) begin
        env.error("pairs did not come to rest");
        return;
      end
    end while (busy);
    cycles(check_log ? 600 : 40);
    for (int p = 0; p < PAIRS; p++) begin
      rcu_tb_core lead;
      rcu_tb_core trail;
      if (!mask[p] || env.model.pairs[p].state != STATE_RUNNING)
        continue;
      lead = env.model.pairs[p].lead_core() == 0 ? core_a : core_b;
      trail = env.model.pairs[p].lead_core() == 0 ? core_b : core_a;
      if (lead.ret_credits[p] != env.model.slack_entries(p))
        env.error($sformatf("pair %0d at rest: leading thread holds %0d retire credits, region has %0d",
                            p, lead.ret_credits[p], env.model.slack_entries(p)));
      if (trail.ret_credits[p] != 0)
        env.error($sformatf("pair %0d at rest: trailing thread holds %0d retire credits", p,
                            trail.ret_credits[p]));
      if (check_log && lead.log_credits[p] != env.model.log_entries(p))
        env.error($sformatf("pair %0d at rest: leading thread holds %0d log credits, ring has %0d",
                            p, lead.log_credits[p], env.model.log_entries(p)));
      sb.check_memory(p, env.model.pairs[p].lead_core());
    end
    core_a.check_shared();
    core_b.check_shared();
    env.info($sformatf("pairs %b at rest, credits complete", mask));
  endtask

  task automatic resume_pairs(bit [3:0] mask);
    for (int p = 0; p < PAIRS; p++)
      if (mask[p])
        env.stop_count[p] = 64'h7FFF_FFFF_FFFF;
  endtask

  // Records (or register writes) verified per cycle in one direction
  task automatic measure(int dir, bit regs, output real rate);
    longint first;
    longint last;
    env.rate_dir_only = 1;
    env.rate_dir = dir;
    cycles(400);
    first = regs ? env.verified_regs[dir] : env.verified_records[dir];
    cycles(2000);
    last = regs ? env.verified_regs[dir] : env.verified_records[dir];
    rate = real'(last - first) / 2000.0;
    env.rate_dir_only = 0;
    if ($test$plusargs("debug"))
      for (int c = 0; c < 2; c++) begin
        string line;
        rcu_tb_core core;
        core = c == 0 ? core_a : core_b;
        line = "";
        for (int n = 0; n <= 8; n++) begin
          line = {line, $sformatf(" %0d", core.group_sizes[n])};
          core.group_sizes[n] = 0;
        end
        env.info($sformatf("core %s group sizes 0..8:%s", core.name, line));
      end
    env.info($sformatf("direction %s: %0.3f %s per cycle", dir == 0 ? "AB" : "BA", rate,
                       regs ? "register writes" : "records"));
  endtask

  // Resets

  // A level of 0 or 1 for tst_mbist_en is set three cycles into the reset,
  // since it may change only while the clk domain is in reset.
  task automatic clk_reset(int hold_cycles, int mbist_level = -1);
    @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 0;
    env.clk_reset = 1;
    env.settle_until = env.cycle + 4;
    sb.loosen(-1);
    sb.loosen_ras();
    core_a.abandon();
    core_b.abandon();
    cycles(2);
    env.model.reset();
    for (int p = 0; p < PAIRS; p++)
      env.obs_verified[p] = -1;
    sb.active_pair = -1;
    if (mbist_level >= 0) begin
      cycles(1);
      #(period_ns / 4.0);
      tst_mbist_en = 1'(mbist_level);
      env.model.set_mbist_mode(1'(mbist_level));
      if (mbist_level != 0)
        env.info("tst_mbist_en raised in the clk reset");
      else
        env.info("tst_mbist_en lowered in the clk reset");
    end
    cycles(hold_cycles);
    #(period_ns / 3.0);
    rst_n = 1;
  endtask

  task automatic clk_reset_end();
    cycles(3);
    env.clk_reset = 0;
    env.unsettle_all(4);
  endtask

  task automatic hclk_reset(int hold_cycles);
    @(posedge hclk);
    #0.5;
    hrst_n = 0;
    env.hclk_reset = 1;
    hcycles(hold_cycles);
    #0.3;
    hrst_n = 1;
  endtask

  // Traffic set-ups

  task automatic set_profile(int p, int reg_per16, int store_per16, bit dest_random = 0);
    env.model.pairs[p].profile.reg_per16 = reg_per16;
    env.model.pairs[p].profile.store_per16 = store_per16;
    env.model.pairs[p].profile.dest_random = dest_random;
  endtask

  task automatic set_drain(int p, int lo, int hi);
    env.drain_min[p] = lo;
    env.drain_max[p] = hi;
  endtask

  function automatic rcu_tb_core lead_of(int p);
    return env.model.pairs[p].lead_core() == 0 ? core_a : core_b;
  endfunction

  function automatic rcu_tb_core trail_of(int p);
    return env.model.pairs[p].lead_core() == 0 ? core_b : core_a;
  endfunction

  // Plant a fault a little ahead of what the thread has sent
  task automatic fault_ahead(int p, bit trailing, int ahead, fault_e kind, output longint count);
    rcu_tb_core c;
    c = trailing ? trail_of(p) : lead_of(p);
    count = c.next_count[p] + ahead;
    env.add_fault(p, trailing, count, kind);
  endtask

  // Fault, then wait for its recovery to finish
  task automatic recover(int p, bit trailing, fault_e kind, int ahead = 40);
    longint count;
    longint done;
    longint start;
    done = env.recoveries_done;
    fault_ahead(p, trailing, ahead, kind, count);
    start = env.cycle;
    while (env.recoveries_done == done && !env.finished)
      tick(start, 8000, "recovery after the fault");
    wait_recoveries();
  endtask

  // Wait for the next recovery to complete
  task automatic recover_wait(longint done);
    longint start;
    start = env.cycle;
    while (env.recoveries_done == done && !env.finished)
      tick(start, 8000, "recovery after the fault");
    wait_recoveries();
  endtask

  // MBIST sequence; returns the cycles from start to done
  // The registers are read before the exit, whose reset clears them.
  task automatic mbist(bit [43:0] fail_map, output longint length);
    bit expect_fail;
    longint start;
    bit [31:0] status;
    expect_fail = fail_map != 0;
    clk_reset(6, 1);
    clk_reset_end();
    cycles(10);
    reg_check(REG_STATUS);
    monitor.mbist_free = 1;
    env.model.mbist_done = 0;
    env.model.mbist_fail = 0;
    if (expect_fail)
      sb.expect_ras(RAS_MBIST, 0, 12'h0, 0, env.cycle + 70000);
    @(posedge clk);
    #(period_ns / 5.0);
    tst_mbist_start = 1;
    start = env.cycle;
    env.info("MBIST started");
    cycles(40);
    reg_get(REG_MBIST_STATUS, status);
    if (status[2] !== 1'b1 || status[0] !== 1'b0)
      env.error($sformatf("MBIST_STATUS %h while MBIST runs", status));
    while (tst_mbist_done !== 1'b1) begin
      @(posedge clk);
      if (tst_mbist_fail === 1'b1 && tst_mbist_done !== 1'b1)
        env.error("tst_mbist_fail before tst_mbist_done");
      if (env.cycle - start > 60000) begin
        env.error("MBIST not done after 60000 cycles");
        return;
      end
    end
    length = env.cycle - start;
    env.progress();
    env.info($sformatf("MBIST done after %0d cycles, fail %b", length, tst_mbist_fail));
    env.model.mbist_done = 1;
    env.model.mbist_fail = expect_fail;
    env.model.mbist_fail_map = fail_map;
    cycles(2);
    monitor.mbist_free = 0;
    tst_mbist_start = 0;
    cycles(4);
    reg_check(REG_MBIST_STATUS);
    reg_check(REG_MBIST_FAIL0);
    reg_check(REG_MBIST_FAIL1);
    cycles(80);
  endtask

  // Leave MBIST mode in a clk reset, which also clears CTRL
  task automatic mbist_exit();
    clk_reset(6, 0);
    clk_reset_end();
    env.unsettle_all(24);
  endtask

  // Macros present at LANES, with the numbers of MBIST_FAIL0 and MBIST_FAIL1
  // The numbers are those of the eight-lane table, so slack lanes from LANES
  // on have numbers and no macro.
  function automatic int find(string s, string part);
    for (int i = 0; i + part.len() <= s.len(); i++)
      if (s.substr(i, i + part.len() - 1) == part)
        return i;
    return -1;
  endfunction

  function automatic void present_macros(output string paths[$], output int numbers[$]);
    paths.delete();
    numbers.delete();
    for (int d = 0; d < 2; d++)
      for (int l = 0; l < LANES; l++) begin
        paths.push_back($sformatf("u_slack_%s.g_lane[%0d].u_sram_lo", d == 0 ? "ab" : "ba", l));
        numbers.push_back(16 * d + 2 * l);
        paths.push_back($sformatf("u_slack_%s.g_lane[%0d].u_sram_hi", d == 0 ? "ab" : "ba", l));
        numbers.push_back(16 * d + 2 * l + 1);
      end
    for (int k = 0; k < 8; k++) begin
      paths.push_back($sformatf("u_checkpoint.g_bank[%0d].u_sram", k));
      numbers.push_back(32 + k);
    end
    for (int d = 0; d < 2; d++)
      for (int m = 0; m < 2; m++) begin
        paths.push_back($sformatf("u_undo_log_%s.g_macro[%0d].u_sram", d == 0 ? "ab" : "ba", m));
        numbers.push_back(40 + 2 * d + m);
      end
  endfunction

  // Macros whose model takes +sram_stuck=fragment: the fragment is matched
  // against the instance's full name, as the macro models match it
  function automatic bit [43:0] macros_of(string fragment);
    string paths[$];
    int numbers[$];
    bit [43:0] map;
    map = '0;
    present_macros(paths, numbers);
    foreach (paths[i])
      if (find({"vidalia_rcu_tb.dut.", paths[i], ".u_macro"}, fragment) >= 0)
        map[numbers[i]] = 1;
    return map;
  endfunction

  `include "rcu_tb_runs.svh"

  // Split a comma-separated list of tests
  function automatic void split_names(string list, output string names[$]);
    int first;
    names.delete();
    first = 0;
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list[i] == ",") begin
        names.push_back(list.substr(first, i - 1));
        first = i + 1;
      end
  endfunction

  // Start one test by its name
  task automatic run_named(string name);
    case (name)
      "workload": run_workload();
      "checkpoint": run_checkpoint();
      "mismatch": run_mismatch();
      "limits": run_limits();
      "resets": run_resets();
      "ahb": run_ahb();
      "mbist": run_mbist();
      "mbist_fault": run_mbist_fault();
      "recovery": run_recovery();
      "protocol": run_protocol();
      "start_mismatch": run_start_mismatch();
      "abandon_drained": run_abandon_drained();
      "abandon_replay": run_abandon_replay();
      "ras_burst": run_ras_burst();
      default: env.error($sformatf("unknown test %s", name));
    endcase
  endtask

  // Next test of the list: the events of the last one reported, a clk reset, default knobs
  task automatic fresh_start(string name);
    cycles(80);
    if (sb.ras_pending() > 0)
      env.error($sformatf("%0d RAS events expected but not reported", sb.ras_pending()));
    env.info($sformatf("test %s after a clk reset", name));
    clk_reset(8);
    clk_reset_end();
    env.defaults();
    watchdog_limit = watchdog_limit + 40000;
    cycles(8);
    env.progress();
  endtask

  // Start-up and run selection
  initial begin
    test = "workload";
    seed = 1;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    env = new(test, seed, LANES);
    void'($value$plusargs("max_errors=%d", env.max_errors));
    sb = new(env);
    env.sb = sb;
    core_a = new(0, env);
    core_b = new(1, env);
    env.cores[0] = core_a;
    env.cores[1] = core_b;
    monitor = new(env);
    other = new(seed);
    ahb = new(env, other);
    a_out = '0;
    b_out = '0;
    watchdog_limit = 40000;
    watchdog_idle = 8000;
    watchdog_armed = 0;
    last_progress = 0;

    rst_n = 0;
    hrst_n = 0;
    tst_mode = 0;
    tst_scan_en = 0;
    tst_si = '0;
    tst_mbist_en = 0;
    tst_mbist_start = 0;
    ahb_hsel = 0;
    ahb_haddr = '0;
    ahb_htrans = '0;
    ahb_hwrite = 0;
    ahb_hsize = 3'b010;
    ahb_hwdata = '0;
    ahb_hready = 1;
    env.clk_reset = 1;
    env.hclk_reset = 1;
    $display("test %s, seed %0d, LANES %0d, clk period %0.3f ns", test, seed, LANES, period_ns);

    // Power-up reset of both domains, judged once both synchronizers have acted
    cycles(16);
    env.judge = 1;
    ahb.judge = 1;
    cycles(4);
    rst_n = 1;
    hrst_n = 1;
    clk_reset_end();
    env.hclk_reset = 0;
    cycles(8);
    watchdog_armed = 1;
    env.progress();

    // Run the tests of a comma-separated list, each after a clk reset
    begin
      string names[$];
      split_names(test, names);
      foreach (names[i]) begin
        if (i > 0)
          fresh_start(names[i]);
        run_named(names[i]);
      end
    end

    // Nothing may stay owed at the end
    cycles(80);
    if (sb.ras_pending() > 0)
      env.error($sformatf("%0d RAS events expected but not reported", sb.ras_pending()));
    env.info($sformatf("%0d verdicts, %0d mismatches, %0d recoveries, %0d replay writes, %0d RAS events",
                       env.verdicts, env.mismatches, env.recoveries_done, env.replays_seen, sb.ras_events));
    env.finish();
  end

endmodule
