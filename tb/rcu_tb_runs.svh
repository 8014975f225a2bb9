// Runs of the Vidalia-RCU testbench

// Common start: all four pairs, two leading on each core
task automatic start_all(bit [3:0] lead_b, int reg_per16, int store_per16);
  for (int p = 0; p < PAIRS; p++) begin
    set_profile(p, reg_per16, store_per16);
    set_drain(p, 2, 24);
  end
  write_ctrl(4'h0, lead_b);
  write_ctrl(4'hF, lead_b);
  for (int p = 0; p < PAIRS; p++)
    wait_verified(p, 80);
  env.info("every pair past its start phase");
endtask

// Sustained traffic on every pair and the verify rate of each direction
task automatic run_workload();
  real ab;
  real ba;
  int regs;
  start_all(4'b1010, 5, 2);
  reg_check(REG_STATUS);
  cycles(1500);

  // saturate one direction at a time, stores within the log port's rate
  regs = 6;
  void'($value$plusargs("rate_regs=%d", regs));
  for (int p = 0; p < PAIRS; p++)
    set_profile(p, regs, 1);
  measure(0, 0, ab);
  measure(1, 0, ba);
  env.figure("verify_rate", $sformatf("%0.3f", ab < ba ? ab : ba));
  if ((ab < ba ? ab : ba) < real'(LANES))
    env.info($sformatf("verify rate below %0d records per cycle, one a check lane", LANES));
  quiesce(4'hF);
  for (int p = 0; p < PAIRS; p++)
    reg_check(8'(REG_VERIFIED + 4 * p));
endtask

// Register writes only: checkpoint write rate, stepping and random destinations
task automatic run_checkpoint();
  real ab;
  real ba;
  rcu_profile prof;
  longint first[2];
  for (int p = 0; p < PAIRS; p++)
    set_profile(p, 16, 0);
  write_ctrl(4'h0, 4'b0010);
  write_ctrl(4'b0011, 4'b0010);
  wait_verified(0, 80);
  wait_verified(1, 80);
  measure(0, 1, ab);
  measure(1, 1, ba);
  env.figure("checkpoint_rate", $sformatf("%0.3f", ab < ba ? ab : ba));

  for (int p = 0; p < PAIRS; p++)
    env.model.pairs[p].profile.dest_random = 1;
  measure(0, 1, ab);
  measure(1, 1, ba);
  env.figure("checkpoint_random_rate", $sformatf("%0.3f", ab < ba ? ab : ba));

  // restore every register after the heavy write traffic
  recover(0, 1, FAULT_DATA);
  recover(1, 0, FAULT_DATA);

  // leave one lane idle behind writes of bank 3, then wrap bank 3's tickets from lanes 3 and LANES - 1
  // Register writes come from check lane 3 and the last lane (3 and 7 at
  // eight lanes, 3 alone at four). Pair 0 leaves lane 2 idle and pair 1 lane
  // 4 mod LANES (4 at eight lanes, 0 at four), each with one bank 3 write
  // every 8 records. The records before the change may already be
  // generated, so the forced writes start beyond the leading thread's region.
  for (int p = 0; p < 2; p++) begin
    prof = env.model.pairs[p].profile;
    prof.dest_random = 0;
    prof.reg_lanes = 8'h08 | 8'(1 << (LANES - 1));
    prof.dest_and = 60;
    prof.dest_or = 3;
    first[p] = lead_of(p).next_count[p] + 320;
    first[p] = first[p] - first[p] % 8 + 2 + 2 * p;
    for (int j = 0; j < 16; j++)
      prof.force_reg(first[p] + 8 * j, 4 * j + 3);
  end
  wait_verified(0, first[0] + 3200);
  wait_verified(1, first[1] + 3200);
  recover(0, 1, FAULT_DATA);
  recover(1, 0, FAULT_DATA);
  for (int p = 0; p < 2; p++) begin
    prof = env.model.pairs[p].profile;
    prof.unforce();
    prof.reg_lanes = 8'h00;
    prof.dest_and = 63;
    prof.dest_or = 0;
  end
  quiesce(4'b0011);
endtask

// ERR_INFO after a retire-link event of a record inside a group: the seq
// field is the sequence that the unit expected for the first record of the
// group ("Vidalia-RCU interface", section Errors)
task automatic check_err_seq(longint faulty, longint group_first);
  bit [31:0] value;
  bit [31:0] expected;
  expected = env.model.read_reg(REG_ERR_INFO, expected_states(), expected_start_phase(), 0);
  reg_get(REG_ERR_INFO, value);
  env.info($sformatf("ERR_INFO %h: class %0d, pair %0d, seq %0d; faulty record %0d, group from %0d", value,
                     value[3:1], value[5:4], value[17:6], faulty, group_first));
  if (value[5:0] !== expected[5:0] || value[31:18] !== 14'h0)
    env.error($sformatf("ERR_INFO %h, expected %h", value, expected));
  else if (value[17:6] !== 12'(group_first))
    env.error($sformatf("ERR_INFO %h: seq %0d for a class %0d event of record %0d in the group from %0d", value,
                        value[17:6], value[3:1], faulty, group_first));
endtask

// Class 1 event of pair p, alone since ERR_CLEAR, with bit 8 of r set
task automatic mismatch_info(int p);
  rcu_tb_core trail;
  longint fault;
  longint done;
  bit [31:0] value;
  bit [31:0] expected;
  string direction;
  trail = trail_of(p);
  direction = env.model.pairs[p].lead_core() == 0 ? "AB" : "BA";

  // clear ERR_INFO
  clear_errors();
  reg_check(REG_ERR_INFO);

  // place the fault at 264 to 511 modulo 512
  // A group holds at most 8 records, so the faulty group, and with it r,
  // then starts between 257 and 511 modulo 512.
  fault = trail.next_count[p] + 40;
  if (fault % 512 < 264)
    fault += 264 - fault % 512;
  done = env.recoveries_done;
  env.add_fault(p, 1, fault, FAULT_DATA);
  recover_wait(done);

  // read ERR_INFO against the model
  expected = env.model.read_reg(REG_ERR_INFO, expected_states(), expected_start_phase(), 0);
  if (expected[3:1] != 3'(RAS_MISMATCH) || expected[5:4] != 2'(p) || !expected[14]) begin
    env.error($sformatf("pair %0d: expected ERR_INFO %h is not a class 1 event with seq bit 8 set", p, expected));
    return;
  end
  reg_get(REG_ERR_INFO, value);
  env.info($sformatf("ERR_INFO %h: class %0d, pair %0d, seq %0d; mismatch of direction %s at record %0d", value,
                     value[3:1], value[5:4], value[17:6], direction, fault));
  if (value !== expected)
    env.error($sformatf("ERR_INFO %h after the mismatch of pair %0d (direction %s), expected %h: seq %0d, r %0d",
                        value, p, direction, expected, value[17:6], expected[17:6]));
endtask

// Data, sequence, parity and protocol faults on both cores, and recovery
task automatic run_mismatch();
  longint count;
  longint done;
  longint mark;
  start_all(4'b1010, 5, 3);
  for (int p = 0; p < PAIRS; p++)
    set_drain(p, 2, 30);
  wait_verified(3, 200);
  reg_check(REG_ERR_INFO);
  reg_check(REG_ERR_COUNT);

  // data and sequence faults, leading and trailing, on both cores
  recover(0, 1, FAULT_DATA);
  reg_check(REG_ERR_INFO);
  reg_check(REG_ERR_COUNT);
  clear_errors();
  reg_check(REG_ERR_INFO);
  recover(1, 0, FAULT_DATA);
  recover(2, 1, FAULT_SEQ);
  recover(3, 0, FAULT_SEQ);

  // parity faults on both cores, one in a sequence field
  clear_errors();
  recover(0, 0, FAULT_PARITY);
  reg_check(REG_ERR_INFO);
  reg_check(REG_ERR_COUNT);
  recover(1, 1, FAULT_PARITY);
  recover(2, 1, FAULT_PARITY_SEQ);
  recover(3, 0, FAULT_PARITY_SEQ);

  // protocol faults: a group with a gap, and a record without a credit
  clear_errors();
  recover(3, 1, FAULT_GAP);
  reg_check(REG_ERR_INFO);
  clear_errors();
  env.stop_count[0] = core_a.next_count[0] + 24;
  mark_cycle = env.cycle;
  while (core_b.next_count[0] < env.stop_count[0])
    tick(mark_cycle, 20000, "scenario");
  cycles(20);
  done = env.recoveries_done;
  env.add_fault(0, 1, env.stop_count[0], FAULT_NO_CREDIT);
  mark_cycle = env.cycle;
  while (env.recoveries_done == done && !env.finished)
    tick(mark_cycle, 20000, "scenario");
  resume_pairs(4'b0001);
  wait_recoveries();

  // leading parity error far ahead of the verified point, stores drained in between
  env.run_trail[1] = 0;
  set_drain(1, 1, 4);
  cycles(30);
  env.add_fault(1, 0, core_b.next_count[1] + 100, FAULT_PARITY_SEQ);
  cycles(150);
  env.info($sformatf("pair 1: leading at %0d, trailing at %0d", core_b.next_count[1], core_a.next_count[1]));
  done = env.recoveries_done;
  env.run_trail[1] = 1;
  mark_cycle = env.cycle;
  while (env.recoveries_done == done && !env.finished)
    tick(mark_cycle, 20000, "scenario");
  wait_recoveries();
  set_drain(1, 2, 30);

  // verified stores that drain after the verdict, during the flush
  set_drain(0, 60, 140);
  set_profile(0, 4, 6);
  cycles(250);
  mark = env.late_log_writes;
  recover(0, 1, FAULT_DATA, 10);
  env.info($sformatf("pair 0: %0d log writes after its mismatch verdict", env.late_log_writes - mark));
  if (env.late_log_writes == mark)
    env.error("no log write arrived after the mismatch verdict");

  // a long replay against back-pressure while another pair drains stores
  set_drain(0, 10, 30);
  set_profile(0, 4, 3);
  set_profile(2, 4, 4);
  set_drain(2, 1, 3);
  cycles(200);
  env.run_trail[0] = 0;
  cycles(250);
  env.rpl_ready_pm[0] = 400;
  env.info($sformatf("pair 0: leading at %0d, trailing at %0d, %0d stores waiting", core_a.next_count[0],
                     core_b.next_count[0], core_a.sbuf[0].size()));
  count = env.log_writes_in_replay;
  done = env.replays_seen;
  env.add_fault(0, 1, core_b.next_count[0] + 10, FAULT_DATA);
  env.run_trail[0] = 1;
  recover_wait(env.recoveries_done);
  env.info($sformatf("pair 0: %0d replay writes, %0d log writes of pair 2 during the replay",
                     env.replays_seen - done, env.log_writes_in_replay - count));
  if (env.replays_seen == done || env.log_writes_in_replay == count)
    env.error("no replay, or no log write of another pair during it");
  env.rpl_ready_pm[0] = 1000;
  set_drain(0, 2, 30);
  set_profile(0, 5, 4);
  set_profile(2, 5, 4);

  // mismatch inside the first 64 records after a start
  write_ctrl(4'b0111, 4'b1010);
  env.add_fault(3, 1, 30, FAULT_DATA, 1);
  write_ctrl(4'b1111, 4'b1010);
  mark_cycle = env.cycle;
  while (env.model.pairs[3].state != STATE_STOPPED && !env.finished)
    tick(mark_cycle, 20000, "scenario");
  cycles(100);
  reg_check(REG_STATUS, 32'h0000_00C0);
  reg_check(REG_STATUS, 32'h0000_0800);
  write_ctrl(4'b0111, 4'b1010);
  write_ctrl(4'b1111, 4'b1010);
  wait_verified(3, 150);

  // back-to-back recoveries: both directions at once, and a third behind them
  env.add_fault(0, 1, core_b.next_count[0] + 30, FAULT_DATA);
  env.add_fault(1, 1, core_a.next_count[1] + 30, FAULT_DATA);
  env.add_fault(2, 0, core_a.next_count[2] + 40, FAULT_DATA);
  cycles(100);
  wait_recoveries();
  reg_check(REG_ERR_COUNT, 32'hFFFF_0000);

  // a parity error in the third record of a full group from link slot 1,
  // leading and then trailing: ERR_INFO holds the sequence that the unit
  // expected for the faulty record
  for (int trailing = 0; trailing < 2; trailing++) begin
    rcu_tb_core c;
    longint s;
    c = trailing ? trail_of(0) : lead_of(0);
    s = ((c.next_count[0] + 40) / 8) * 8 + 1;
    if (trailing)
      env.trail_stop[0] = s;
    else
      env.stop_count[0] = s;
    mark_cycle = env.cycle;
    while ((c.next_count[0] != s || c.ret_credits[0] < LANES || env.obs_verified[0] < s - 1) &&
           !env.finished)
      tick(mark_cycle, 3000, $sformatf("pair 0's %s thread at record %0d", trailing ? "trailing" : "leading", s));
    clear_errors();
    env.add_fault(0, trailing, s + 2, FAULT_PARITY);
    env.trail_stop[0] = 64'h7FFF_FFFF_FFFF;
    env.stop_count[0] = 64'h7FFF_FFFF_FFFF;
    env.script[c.core] = '{0};
    env.script_size[c.core] = '{LANES};
    recover_wait(env.recoveries_done);
    check_err_seq(s + 2, s);
  end

  // class 1 events of both verdict slots with seq bit 8 set
  mismatch_info(0);
  mismatch_info(1);
  quiesce(4'hF);
endtask

// Stop the trailing thread of pair p until its region is full, then let it catch up
task automatic fill_region(int p);
  rcu_tb_core lead;
  rcu_tb_core trail;
  env.run_trail[p] = 0;
  cycles(300);
  lead = lead_of(p);
  trail = trail_of(p);
  if (lead.next_count[p] - trail.next_count[p] != env.model.slack_entries(p))
    env.error($sformatf("pair %0d with its trailing thread stopped: leading %0d records ahead, region %0d",
                        p, lead.next_count[p] - trail.next_count[p], env.model.slack_entries(p)));
  if (lead.ret_credits[p] != 0)
    env.error($sformatf("pair %0d: leading thread holds %0d credits with a full region", p, lead.ret_credits[p]));
  if (trail.ret_credits[p] > env.model.slack_entries(p))
    env.error($sformatf("pair %0d: trailing thread holds %0d credits", p, trail.ret_credits[p]));
  env.run_trail[p] = 1;
  wait_verified(p, lead.next_count[p] + 100);
endtask

// One trailing group of pair p (which trails on core A) longer than LANES,
// then its recovery or its stop
task automatic oversized_group(int p);
  longint mark;
  longint verdicts;
  env.run_trail[p] = 0;
  mark_cycle = env.cycle;
  while (core_a.ret_credits[p] <= LANES && !env.finished)
    tick(mark_cycle, 3000, $sformatf("pair %0d's trailing thread holding more than %0d credits", p, LANES));
  mark = env.recoveries_done;
  verdicts = env.mismatches;
  env.group_max[0] = 8;
  env.oversize[0] = 1;
  env.oversize_pair[0] = p;
  env.run_trail[p] = 1;
  mark_cycle = env.cycle;
  while (env.mismatches == verdicts && !env.finished)
    tick(mark_cycle, 2000, "mismatch verdict of the long group");
  env.group_max[0] = LANES;
  env.oversize[0] = 0;
  env.oversize_pair[0] = -1;
  wait_recoveries();
endtask

// Full regions, exhausted credits, sequence wrap, full log ring and long drains
task automatic run_limits();
  longint mark;
  longint count;
  rcu_tb_core lead;
  rcu_tb_core trail;

  // pair 1 gets the smallest slack region (16 rows) and pair 3 the smallest
  // log ring (64 entries), so that its leading thread fills the ring before
  // the slack region at any LANES
  write_region(1, env.model.region_word(7'd32, 2'd0, 9'd128, 2'd1));
  write_region(3, env.model.region_word(7'd96, 2'd1, 9'd384, 2'd0));
  start_all(4'b1010, 5, 2);

  // full slack region: the leading thread gets exactly the region
  fill_region(1);

  // one trailing thread stalled with register writes and stores, the other pair runs past 2048
  set_profile(0, 10, 4);
  cycles(50);
  env.run_trail[0] = 0;
  mark = env.obs_verified[2];
  wait_verified(2, mark + 2300);
  env.run_trail[0] = 1;
  wait_verified(0, env.obs_verified[0] + 300);
  recover(0, 1, FAULT_DATA, 20);
  set_profile(0, 5, 2);

  // sequence wrap, with a recovery after it
  wait_verified(1, 4400, 40000);
  recover(1, 1, FAULT_DATA);

  // full log ring, then a long replay against back-pressure
  set_profile(3, 4, 12);
  set_drain(3, 1, 3);
  cycles(100);
  env.run_trail[3] = 0;
  cycles(400);
  lead = lead_of(3);
  if (lead.log_credits[3] != 0)
    env.error($sformatf("pair 3 with a full ring: %0d log credits left", lead.log_credits[3]));
  count = 0;
  foreach (env.model.pairs[3].drains[i])
    if (env.model.pairs[3].drains[i].count > env.obs_verified[3])
      count++;
  if (count != env.model.log_entries(3))
    env.error($sformatf("pair 3: %0d log writes kept in a ring of %0d", count, env.model.log_entries(3)));
  env.rpl_ready_pm[1] = 300;
  env.add_fault(3, 1, trail_of(3).next_count[3] + 2, FAULT_DATA);
  mark = env.recoveries_done;
  env.run_trail[3] = 1;
  mark_cycle = env.cycle;
  while (env.recoveries_done == mark && !env.finished)
    tick(mark_cycle, 20000, "scenario");
  wait_recoveries();
  env.rpl_ready_pm[1] = 1000;
  set_profile(3, 5, 2);

  // a store held until the leading thread is 2040 records past it, then past the wrap
  for (int p = 0; p < PAIRS; p++)
    if (p != 2) begin
      env.run_lead[p] = 0;
      env.run_trail[p] = 0;
    end
  set_profile(2, 5, 2);
  set_drain(2, 1, 4);
  lead = lead_of(2);
  env.drain_hold[2] = 1;
  mark_cycle = env.cycle;
  while (!(lead.sbuf[2].size() > 0 && lead.next_count[2] >= lead.sbuf[2][0].count + 2040) && !env.finished)
    tick(mark_cycle, 20000, "leading thread stopped by its oldest undrained store");
  count = lead.sbuf[2][0].count;
  wait_verified(2, lead.next_count[2] - 1, 3000);
  mark = lead.next_count[2];
  cycles(50);
  if (lead.next_count[2] != mark)
    env.error($sformatf("pair 2: leading thread went on to %0d past its store %0d", lead.next_count[2], count));
  env.info($sformatf("pair 2 verified to %0d, store %0d drains now", env.obs_verified[2], count));
  env.drain_hold[2] = 0;
  wait_verified(2, (env.obs_verified[2] / 4096 + 1) * 4096 + 200, 20000);
  recover(2, 1, FAULT_DATA, 30);
  for (int p = 0; p < PAIRS; p++) begin
    env.run_lead[p] = 1;
    env.run_trail[p] = 1;
  end

  // a group longer than LANES is a protocol error: class 3, then a recovery,
  // and in the start phase class 3 and class 5 with the pair stopped
  if (LANES < 8) begin
    oversized_group(1);
    write_ctrl(4'b1101, 4'b1010);
    env.run_trail[1] = 0;
    write_ctrl(4'b1111, 4'b1010);
    oversized_group(1);
    if (env.model.pairs[1].state != STATE_STOPPED)
      env.error("pair 1 not stopped by a group longer than LANES in its start phase");
    cycles(100);
    reg_check(REG_STATUS);
    write_ctrl(4'b1101, 4'b1010);
    write_ctrl(4'b1111, 4'b1010);
    wait_verified(1, 200);
  end

  // restart pair 3 with its log ring left partly used in the upper half of the sequence space
  // After the restart from 0 the ring's old entries look verified, so a head
  // that kept its old place would free the new entries too early.
  mark = lead_of(3).next_count[3] + 100;
  if (mark % 4096 < 3000)
    mark = mark + 3000 - mark % 4096;
  else if (mark % 4096 > 3900)
    mark = mark + 4096 + 3000 - mark % 4096;
  wait_verified(3, mark, 40000);
  write_ctrl(4'b0111, 4'b1010);
  write_ctrl(4'b1111, 4'b1010);
  wait_verified(3, 600);
  quiesce(4'hF);
  saturate_count();
endtask

// Saturate the recovered half of ERR_COUNT, clear it and count again
// The pairs rest, and trailing log writes give one event a cycle, so the
// run grows by about 65,600 cycles.
task automatic saturate_count();
  longint events;
  reg_check(REG_ERR_COUNT);
  if (LANES < 8 && env.model.counts[0].fatal == 0)
    env.error("ERR_COUNT: no uncorrectable event before the clear");
  watchdog_limit = watchdog_limit + 80000;
  events = 65535 - env.model.counts[0].recovered + 3;
  env.info($sformatf("%0d trailing log writes to saturate ERR_COUNT", events));
  flood_start(events);
  flood_wait();
  reg_check(REG_ERR_COUNT);
  reg_check(REG_ERR_INFO);

  // clear with the events going on, so that one falls in the clear's cycle
  flood_start(80);
  cycles(10);
  reg_write(REG_ERR_COUNT, 32'hFFFF_FFFF);
  if (env.flood_left == 0)
    env.error("trailing log writes ended before the ERR_COUNT write completed");
  flood_wait();
  reg_check(REG_ERR_COUNT);
  env.info($sformatf("ERR_COUNT %h after the clear", env.model.count_word(env.model.counts[0])));
  reg_check(REG_ERR_INFO);

  // count again from the cleared value, past the low byte
  // Crossing 0x00FF shows a full flag that the clear left set.
  flood_start(300);
  flood_wait();
  reg_check(REG_ERR_COUNT);
endtask

// Writes and reads of REGION 2 addressed during a reset and just after it
task automatic case_address_in_reset(bit clk_domain);
  bit [31:0] values[4];
  values[0] = env.model.region_word(7'd64, 2'd0, 9'd256, 2'd0);
  values[1] = env.model.region_word(7'd80, 2'd0, 9'd320, 2'd0);
  values[2] = env.model.region_word(7'd64, 2'd2, 9'd256, 2'd2);
  values[3] = env.model.region_word(7'd64, 2'd1, 9'd256, 2'd1);
  env.info($sformatf("case ahb_address_phase_in_reset, %s", clk_domain ? "rst_n" : "hrst_n"));
  fork
    if (clk_domain)
      clk_reset(30);
    else
      hclk_reset(10);
    begin
      hcycles(3);
      void'(ahb.push(0, 1, 8'h08, 32'h1));
      region_pair(values[0]);
    end
  join
  for (int i = 1; i < 4; i++) begin
    hcycles(1);
    region_pair(values[i]);
  end
  if (clk_domain)
    clk_reset_end();
  else begin
    hcycles(3);
    env.hclk_reset = 0;
  end
  mark_cycle = env.cycle;
  while (!ahb.idle() && !env.finished)
    tick(mark_cycle, 4000, "transfers addressed in the reset");
  env.model.write_region(2, values[3]);
  reg_check(REG_REGION + 8);
endtask

function automatic void region_pair(bit [31:0] value);
  int id;
  void'(ahb.push(1, 1, REG_REGION + 8, value));
  id = ahb.push(1, 0, REG_REGION + 8, 0);
  ahb.expect_read(id, value, 32'hFFFF_FFFF);
endfunction

// Each reset alone in mid-traffic, and an access right after each
task automatic run_resets();
  int id;
  int id_other;
  longint mark;
  string order;
  case_address_in_reset(0);
  case_address_in_reset(1);
  start_all(4'b0110, 5, 2);
  cycles(300);

  // clk reset with credits outstanding, AHB reads waiting in it and the second slave busy
  env.info("rst_n asserted");
  fork
    clk_reset(6);
    begin
      cycles(3);
      void'(ahb.push(0, 1, 8'h10, 32'h5555));
      id = ahb.push(1, 0, REG_CTRL, 0);
      ahb.expect_read(id, 32'h0, 32'hFFFF_FFFF);
      void'(ahb.push(0, 0, 8'h10, 0));
    end
  join
  id_other = ahb.push(1, 0, REG_CTRL, 0);
  ahb.expect_read(id_other, 32'h0, 32'hFFFF_FFFF);
  clk_reset_end();
  wait_ahb(id);
  wait_ahb(id_other);
  reg_check(REG_STATUS);
  reg_check(REG_REGION + 4);
  reg_check(REG_VERIFIED + 8);
  reg_check(REG_ERR_COUNT);

  // pairs start again from sequence 0
  start_all(4'b0110, 5, 2);
  cycles(200);

  // hclk reset alone: pairs run on, the configuration stays in force
  env.info("hrst_n asserted");
  mark = env.verdicts;
  id_other = ahb.push(0, 1, 8'h20, 32'h1234_5678);
  fork
    hclk_reset(6);
    begin
      hcycles(3);
      id = ahb.push(1, 0, REG_CTRL, 0);
      ahb.expect_read(id, {24'h0, 4'b0110, 4'hF}, 32'hFFFF_FFFF);
      void'(ahb.push(0, 0, 8'h20, 0));
    end
  join
  id_other = ahb.push(1, 0, REG_CTRL, 0);
  ahb.expect_read(id_other, {24'h0, 4'b0110, 4'hF}, 32'hFFFF_FFFF);
  hcycles(3);
  env.hclk_reset = 0;
  wait_ahb(id);
  wait_ahb(id_other);
  if (env.verdicts == mark)
    env.error("no verdict during the hclk reset");
  reg_check(REG_ID);

  // hclk reset while a transfer is in its data phase
  id = ahb.push(1, 0, REG_ID, 0);
  ahb.expect_read(id, ID_VALUE, 32'hFFFF_FFFF);
  hcycles(2);
  hclk_reset(5);
  hcycles(3);
  env.hclk_reset = 0;
  wait_ahb(id);
  cycles(100);

  // hclk reset in the data phase of an ERR_COUNT write, with an event every cycle
  // The clear may act before the reset and again after it, so the count
  // holds the events since either clear.
  flood_start(160);
  cycles(10);
  id = ahb.push(1, 1, REG_ERR_COUNT, 32'h5A5A_A5A5);
  hcycles(2);
  hclk_reset(5);
  if (ahb.is_done(id))
    env.error("ERR_COUNT write completed before the hclk reset");
  mark = env.flood_seen;
  hcycles(3);
  env.hclk_reset = 0;
  wait_ahb(id);
  if (env.flood_left == 0)
    env.error("trailing log writes ended before the ERR_COUNT write completed");
  flood_wait();
  reg_check(REG_ERR_COUNT);
  mark = env.flood_seen - mark;
  order = env.model.counts[0].recovered <= mark ? "after" : "before";
  env.info($sformatf("ERR_COUNT %h with %0d events since hrst_n rose: the last clear acted %s it",
                     env.model.count_word(env.model.counts[0]), mark, order));

  // clk reset during a recovery
  env.add_fault(1, 1, trail_of(1).next_count[1] + 20, FAULT_DATA);
  mark_cycle = env.cycle;
  while (env.model.recoveries.size() == 0 && !env.finished)
    tick(mark_cycle, 20000, "scenario");
  cycles(3);
  env.info("rst_n asserted during a recovery");
  clk_reset(5);
  id = ahb.push(1, 1, REG_CTRL, {24'h0, 4'b0110, 4'h0});
  clk_reset_end();
  wait_ahb(id);
  env.model.write_ctrl({24'h0, 4'b0110, 4'h0});
  reg_check(REG_CTRL);
  start_all(4'b0110, 5, 2);
  recover(2, 0, FAULT_DATA);
  quiesce(4'hF);
endtask

// Class 3 event of a trailing log write on a core's log port, alone since ERR_CLEAR
task automatic trailing_log_info(int core, int p, bit [11:0] seq);
  bit [31:0] value;
  bit [31:0] expected;

  // send the write alone after ERR_CLEAR
  clear_errors();
  env.trail_log_tid[core] = p;
  env.trail_log_seq[core] = seq;
  env.trail_log_req[core] = 1;
  cycles(40);

  // read ERR_INFO against the model
  expected = env.model.read_reg(REG_ERR_INFO, expected_states(), expected_start_phase(), 0);
  if (expected !== {14'h0, seq, 2'(p), 3'(RAS_PROTOCOL), 1'b1}) begin
    env.error($sformatf("core %s: expected ERR_INFO %h is not the trailing log write of pair %0d, seq %h",
                        core ? "B" : "A", expected, p, seq));
    return;
  end
  reg_get(REG_ERR_INFO, value);
  env.info($sformatf("ERR_INFO %h: class %0d, pair %0d, seq %h; trailing log write on core %s", value, value[3:1],
                     value[5:4], value[17:6], core ? "B" : "A"));
  if (value !== expected)
    env.error($sformatf("ERR_INFO %h after a trailing log write on core %s, expected %h: seq %h, written %h", value,
                        core ? "B" : "A", expected, value[17:6], seq));
endtask

// Every register, error log, configuration changes and ERROR responses
task automatic run_ahb();
  bit [7:0] misaligned[$];
  int id;
  bit [3:0] lead_b;

  // reset values
  reg_check(REG_ID);
  reg_check(REG_CTRL);
  reg_check(REG_STATUS);
  for (int p = 0; p < PAIRS; p++) begin
    reg_check(8'(REG_REGION + 4 * p));
    reg_check(8'(REG_VERIFIED + 4 * p));
  end
  reg_check(REG_ERR_INFO);
  reg_read(REG_ERR_CLEAR, 32'h0);
  reg_check(REG_ERR_COUNT);
  reg_check(REG_MBIST_STATUS);
  reg_check(REG_MBIST_FAIL0);
  reg_check(REG_MBIST_FAIL1);

  // every word offset and a few misaligned ones; ERROR responses change nothing
  for (int offset = 0; offset < 256; offset += 4) begin
    bit [7:0] a;
    a = 8'(offset);
    reg_read(a, env.model.read_reg(a, expected_states(), expected_start_phase(), 0),
             env.model.reg_mapped(a) ? 32'hFFFF_FFFF : 32'h0, !env.model.reg_mapped(a));
    if (!env.model.reg_writable(a))
      reg_write(a, 32'hFFFF_FFFF, 1);
  end
  misaligned = '{8'h01, 8'h06, 8'h13, 8'h36};
  foreach (misaligned[i]) begin
    reg_read(misaligned[i], 32'h0, 32'h0, 1);
    reg_write(misaligned[i], 32'hFFFF_FFFF, 1);
  end
  for (int size = 0; size < 8; size++) begin
    if (size == 2)
      continue;
    id = ahb.push(1, 0, REG_ID, 0, 3'(size));
    ahb.expect_error(id, 1);
    wait_ahb(id);
    id = ahb.push(1, 1, REG_CTRL, 32'hFF, 3'(size));
    ahb.expect_error(id, 1);
    wait_ahb(id);
  end
  reg_check(REG_ID);
  reg_check(REG_CTRL);

  // IDLE and BUSY with the unit selected
  id = ahb.push(1, 0, REG_ID, 0, 3'b010, 2'b00);
  wait_ahb(id);
  id = ahb.push(1, 1, REG_CTRL, 32'hF, 3'b010, 2'b01);
  wait_ahb(id);
  reg_check(REG_CTRL);

  // pipelined transfers shared with the second slave
  for (int i = 0; i < 12; i++) begin
    id = ahb.push(i % 3 == 0, i % 3 != 0 && i % 2 == 0, i % 3 == 0 ? REG_ID : 8'(4 * i), 32'(i * 77));
    if (i % 3 == 0)
      ahb.expect_read(id, ID_VALUE, i % 2 == 0 ? 32'h0 : 32'hFFFF_FFFF);
  end
  while (!ahb.idle())
    hcycles(1);

  // regions of other sizes, set while the pairs are disabled
  lead_b = 4'b1010;
  write_region(0, env.model.region_word(7'd0, 2'd0, 9'd0, 2'd0));
  write_region(2, env.model.region_word(7'd64, 2'd2, 9'd256, 2'd2));
  write_region(3, env.model.region_word(7'd96, 2'd1, 9'd448, 2'd0));
  for (int p = 0; p < PAIRS; p++)
    reg_check(8'(REG_REGION + 4 * p));
  reg_write(REG_REGION + 4, 32'hFFFF_FFFF);
  env.model.write_region(1, 32'hFFFF_FFFF);
  reg_check(REG_REGION + 4);
  write_region(1, env.model.region_word(7'd32, 2'd1, 9'd128, 2'd1));
  start_all(lead_b, 5, 3);

  // configuration writes while the pairs run
  reg_write(REG_REGION, 32'h0);
  reg_check(REG_REGION);
  reg_write(REG_CTRL, {24'h0, 4'b0101, 4'hF});
  env.model.write_ctrl({24'h0, 4'b0101, 4'hF});
  reg_check(REG_CTRL);
  cycles(400);
  quiesce(4'hF);
  reg_check(REG_STATUS);
  for (int p = 0; p < PAIRS; p++)
    reg_check(8'(REG_VERIFIED + 4 * p));
  resume_pairs(4'hF);

  // error log: a log write from a trailing thread, then a mismatch
  env.trail_log_tid[0] = 1;
  env.trail_log_seq[0] = 12'hABC;
  env.trail_log_req[0] = 1;
  cycles(100);
  reg_check(REG_ERR_INFO);
  reg_check(REG_ERR_COUNT);

  // send a second trailing log write on each port, of another pair
  // Each log port is its own RAS source, so the second event must come from
  // the next queue slot and not repeat the first one.
  env.trail_log_tid[0] = 3;
  env.trail_log_seq[0] = 12'h123;
  env.trail_log_req[0] = 1;
  cycles(40);
  env.trail_log_tid[1] = 0;
  env.trail_log_seq[1] = 12'h456;
  env.trail_log_req[1] = 1;
  cycles(40);
  env.trail_log_tid[1] = 2;
  env.trail_log_seq[1] = 12'h789;
  env.trail_log_req[1] = 1;
  cycles(100);
  reg_check(REG_ERR_INFO);
  reg_check(REG_ERR_COUNT);
  recover(0, 1, FAULT_DATA);
  reg_check(REG_ERR_INFO);
  reg_check(REG_ERR_COUNT);
  clear_errors();
  reg_check(REG_ERR_INFO);
  reg_check(REG_ERR_COUNT);
  recover(2, 1, FAULT_DATA);
  reg_check(REG_ERR_INFO);

  // ERR_CLEAR with every bit set keeps ERR_COUNT
  if (env.model.count_word(env.model.counts[0]) == 0)
    env.error("ERR_COUNT zero before the ERR_CLEAR write");
  reg_write(REG_ERR_CLEAR, 32'hFFFF_FFFF);
  env.model.clear_error();
  reg_check(REG_ERR_INFO);
  reg_check(REG_ERR_COUNT);

  // a write of zero to ERR_COUNT clears it and keeps ERR_INFO
  env.trail_log_tid[0] = 1;
  env.trail_log_seq[0] = 12'h321;
  env.trail_log_req[0] = 1;
  cycles(40);
  reg_check(REG_ERR_INFO);
  reg_write(REG_ERR_COUNT, 32'h0);
  reg_check(REG_ERR_COUNT);
  reg_check(REG_ERR_INFO);

  // trailing log writes on each port, each seq bit once set and once clear
  trailing_log_info(1, 0, 12'h5A5);
  trailing_log_info(1, 2, 12'hA5A);
  trailing_log_info(0, 1, 12'hA5A);
  trailing_log_info(0, 3, 12'h5A5);

  // move pair 0 to lead on core B
  write_ctrl(4'b1110, 4'b1010);
  write_ctrl(4'b1110, 4'b1011);
  reg_check(REG_CTRL);
  write_ctrl(4'b1111, 4'b1011);
  wait_verified(0, 200);
  recover(0, 0, FAULT_DATA);

  // a transfer addressed during an hclk reset, with the second slave busy
  id = ahb.push(0, 1, 8'h40, 32'hCAFE);
  fork
    hclk_reset(6);
    begin
      hcycles(2);
      void'(ahb.push(1, 1, REG_ERR_CLEAR, 32'h1));
      void'(ahb.push(0, 0, 8'h40, 0));
    end
  join
  hcycles(3);
  env.hclk_reset = 0;
  while (!ahb.idle())
    hcycles(1);
  env.model.clear_error();
  reg_check(REG_ERR_INFO);
  reg_check(REG_CTRL);
  quiesce(4'hF);
endtask

// MBIST of all the macros present at LANES (28 at four lanes), entered
// through a clk reset in mid-traffic, then every pair started again
task automatic run_mbist();
  longint length;
  string paths[$];
  int numbers[$];
  present_macros(paths, numbers);
  env.info($sformatf("%0d macros at %0d lanes", paths.size(), LANES));
  start_all(4'b0101, 5, 2);
  cycles(300);
  mbist('0, length);
  env.figure("mbist_cycles", $sformatf("%0d", length));
  reg_check(REG_ERR_COUNT);
  mbist_exit();
  reg_check(REG_CTRL);
  start_all(4'b0101, 5, 2);
  for (int p = 0; p < PAIRS; p++)
    wait_verified(p, 150);

  // fill pair 0's region on core B, then recover it while pair 2 runs in the same direction
  // Register writes only, so that the trailing credits stop at the
  // checkpoint queue and the region fills with uncredited records.
  set_profile(0, 16, 0);
  fill_region(0);
  set_profile(0, 5, 2);
  recover(0, 1, FAULT_DATA);
  wait_verified(2, env.obs_verified[2] + 200);
  recover(3, 1, FAULT_DATA);
  quiesce(4'hF);
endtask

// MBIST with a stuck bit planted in the macro models that +sram_stuck names
// A fragment that names several macros (u_sram names all of them) fails
// each of them, and the fail bits of the numbers without a macro stay zero.
task automatic run_mbist_fault();
  string path;
  bit [43:0] map;
  int macro;
  int failing;
  longint length;
  if (!$value$plusargs("sram_stuck=%s", path)) begin
    env.error("mbist_fault needs +sram_stuck=<instance path>");
    return;
  end
  map = macros_of(path);
  failing = $countones(map);
  if (failing == 0) begin
    env.error($sformatf("no macro at %0d lanes matches %s", LANES, path));
    return;
  end
  macro = -1;
  for (int i = 0; i < 44; i++)
    if (map[i] && macro < 0)
      macro = i;
  env.info($sformatf("stuck bit planted in %s: %0d macros, first %0d, MBIST_FAIL1 %h MBIST_FAIL0 %h", path,
                     failing, macro, map[43:32], map[31:0]));
  mbist(map, length);
  env.figure("mbist_cycles", $sformatf("%0d", length));
  if (ras_fatal !== 1'b1)
    env.error("ras_fatal low after an MBIST failure");
  reg_check(REG_ERR_INFO);
  reg_check(REG_ERR_COUNT);
  mbist_exit();
  cycles(50);

  // a stuck checkpoint bit breaks parity in a restore: class 4, pair stopped
  if (failing == 1 && macro >= 32 && macro < 40) begin
    longint done;
    bit [3:0] lead_b;
    env.ckpt_stuck = 1;
    env.ckpt_stuck_dir = (macro - 32) / 4;
    env.ckpt_stuck_bank = (macro - 32) % 4;
    env.ckpt_stuck_bit = 0;
    void'($value$plusargs("sram_stuck_bit=%d", env.ckpt_stuck_bit));
    lead_b = {3'b000, env.ckpt_stuck_dir == 1};
    set_profile(0, 5, 2);
    write_ctrl(4'h0, lead_b);
    write_ctrl(4'h1, lead_b);
    wait_verified(0, 150);
    done = env.recoveries_done;
    env.add_fault(0, 1, trail_of(0).next_count[0] + 20, FAULT_DATA);
    mark_cycle = env.cycle;
    while (env.model.pairs[0].state != STATE_STOPPED && env.recoveries_done == done && !env.finished)
      tick(mark_cycle, 8000, "restore with a stuck checkpoint bit");
    if (env.model.pairs[0].state != STATE_STOPPED)
      env.error("restore completed without a checkpoint parity error");
    cycles(100);
    reg_check(REG_STATUS);
    reg_check(REG_ERR_COUNT);
  end
endtask

// Recoveries that meet: at once, queued, abandoned
task automatic run_recovery();
  longint done;
  start_all(4'b1010, 5, 4);

  // two mismatch verdicts in the same cycle, one per direction
  for (int p = 0; p < 2; p++)
    env.stop_count[p] = lead_of(p).next_count[p] + 40;
  mark_cycle = env.cycle;
  while ((trail_of(0).next_count[0] < env.stop_count[0] || trail_of(1).next_count[1] < env.stop_count[1]) &&
         !env.finished)
    tick(mark_cycle, 20000, "scenario");
  cycles(20);
  env.stop_count[0] += 16;
  env.stop_count[1] += 16;
  env.add_fault(0, 1, env.stop_count[0] - 8, FAULT_DATA);
  env.add_fault(1, 1, env.stop_count[1] - 8, FAULT_DATA);
  cycles(60);
  wait_recoveries();
  resume_pairs(4'b0011);

  // two pairs store to one word, and one of them is rolled back
  env.model.pairs[0].profile.shared_per16 = 6;
  env.model.pairs[2].profile.shared_per16 = 6;
  cycles(300);
  recover(0, 1, FAULT_DATA, 30);
  cycles(200);
  env.model.pairs[0].profile.shared_per16 = 0;
  env.model.pairs[2].profile.shared_per16 = 0;
  quiesce(4'hF);
  resume_pairs(4'hF);
  if (core_a.shared_drains.size() == 0)
    env.error("no store reached the shared word");
  env.info($sformatf("%0d drains into the shared word", core_a.shared_drains.size()));

  // disable of a pair during its recovery, then a fresh start
  set_drain(2, 80, 120);
  cycles(200);
  env.add_fault(2, 1, trail_of(2).next_count[2] + 10, FAULT_DATA);
  mark_cycle = env.cycle;
  while (env.model.recoveries.size() == 0 && !env.finished)
    tick(mark_cycle, 20000, "scenario");
  write_ctrl(4'b1011, 4'b1010);
  set_drain(2, 2, 24);
  write_ctrl(4'b1111, 4'b1010);
  wait_verified(2, 150);

  // MBIST mode entered during a recovery, through its clk reset, then every pair again
  env.add_fault(3, 1, trail_of(3).next_count[3] + 10, FAULT_DATA);
  mark_cycle = env.cycle;
  while (env.model.recoveries.size() == 0 && !env.finished)
    tick(mark_cycle, 20000, "scenario");
  clk_reset(6, 1);
  clk_reset_end();
  cycles(40);
  reg_check(REG_STATUS);
  mbist_exit();
  start_all(4'b1010, 5, 4);
  for (int p = 0; p < PAIRS; p++)
    wait_verified(p, 100);
  done = env.recoveries_done;
  recover(1, 0, FAULT_DATA);
  quiesce(4'hF);
endtask

// Scenarios of the protocol models, each at full size

// Enable the pairs in mask from a fresh start and wait past their start phase
task automatic start_pairs(bit [3:0] enable, bit [3:0] lead_b);
  write_ctrl(4'h0, lead_b);
  write_ctrl(enable, lead_b);
  cycles(2);
  for (int p = 0; p < PAIRS; p++)
    if (enable[p])
      wait_verified(p, 80);
endtask

// Bring the pairs in mask to rest, then disable every pair and clear the knobs
task automatic end_scenario(bit [3:0] mask, bit [3:0] lead_b);
  quiesce(mask);
  write_ctrl(4'h0, lead_b);
  for (int p = 0; p < PAIRS; p++) begin
    env.model.pairs[p].profile.unforce();
    set_profile(p, 5, 2);
    set_drain(p, 2, 24);
    env.model.pairs[p].profile.shared_per16 = 0;
    env.run_lead[p] = 1;
    env.run_trail[p] = 1;
    env.trail_stop[p] = 64'h7FFF_FFFF_FFFF;
    env.stop_count[p] = 64'h7FFF_FFFF_FFFF;
    env.drain_hold[p] = 0;
  end
  env.track_reservations = 0;
  cycles(20);
endtask

// Wait for the next mismatch verdict of pair p
task automatic wait_mismatch(int p, longint after);
  longint start;
  start = env.cycle;
  while (env.mismatch_cycle[p] <= after && !env.finished)
    tick(start, 8000, $sformatf("mismatch verdict of pair %0d", p));
endtask

// Straggler groups, shortest clear, dropped group, stale slack write
task automatic case_straggler(int p);
  longint count;
  longint n;
  longint mark;
  longint r;
  bit [3:0] lead_b;
  lead_b = ~(4'b0001 << p);
  env.info($sformatf("case straggler_group_after_mismatch, clear_minimum_length, dropped_group_writeback, stale_slack_write_after_clear, pair %0d", p));
  write_ctrl(4'h0, lead_b);
  write_region(p, env.model.region_word(7'(32 * p), 2'd0, 9'(128 * p), 2'd1));
  set_profile(p, 5, 0);
  start_pairs(4'b0001 << p, lead_b);
  wait_verified(p, 400);

  // both threads at full rate, the trailing group of cycle n differs
  count = core_b.next_count[p] + 48;
  mark = env.cycle;
  env.add_fault(p, 1, count, FAULT_DATA);
  wait_mismatch(p, mark);
  n = env.mismatch_sent[p];
  r = core_a.resume[p];
  env.run_lead[p] = 0;
  for (longint c = n + 1; c <= n + 6; c++)
    if (!core_b.sent_in(p, c))
      env.error($sformatf("scenario: core B sent no pair %0d group in cycle %0d after the faulty one in %0d", p, c, n));
  if (!core_a.sent_in(p, n + 5))
    env.error($sformatf("scenario: core A sent no leading group of pair %0d in cycle %0d", p, n + 5));

  // after the restart the leading thread gets exactly its region
  recover_wait(env.recoveries_done);
  mark_cycle = env.cycle;
  while ((a_ret_clear[p] !== 1'b0 || b_ret_clear[p] !== 1'b0) && !env.finished)
    tick(mark_cycle, 2000, "clear release after the recovery");
  cycles(40);
  if (core_a.ret_credits[p] != env.model.slack_entries(p) || core_b.ret_credits[p] != 0)
    env.error($sformatf("after the restart: leading credits %0d (region %0d), trailing credits %0d",
                        core_a.ret_credits[p], env.model.slack_entries(p), core_b.ret_credits[p]));
  env.run_lead[p] = 1;

  // the pair runs on from r
  wait_verified(p, r + 800, 3000);
  quiesce(4'b0001 << p);
  reg_check(8'(REG_VERIFIED + 4 * p));
  resume_pairs(4'b0001 << p);
  end_scenario(4'b0001 << p, lead_b);
  write_region(p, env.model.region_word(7'(32 * p), 2'd1, 9'(128 * p), 2'd1));
endtask

// Groups of one pair in consecutive cycles, with and without a mismatch
// Full groups of LANES records; the first group starts at link slot 0 in
// the first round and at slot LANES - 1 in the second, so that the groups
// of the second round wrap from slot 7 to slot 0.
task automatic case_bypass();
  env.info("case consecutive_groups_bypass");
  // pair 1 writes no registers after its start, so that its parked trailing
  // thread holds no checkpoint entries that pair 0's credits would need
  set_profile(0, 5, 0);
  set_profile(1, 0, 0);
  start_pairs(4'b0011, 4'b0000);
  for (int round = 0; round < 2; round++) begin
    longint t0;
    longint t1;
    longint n;
    t0 = ((core_b.next_count[0] + 64) / 8) * 8 + (round == 0 ? 0 : LANES - 1);
    t1 = ((core_b.next_count[1] + 16) / 8) * 8;
    env.trail_stop[0] = t0;
    env.trail_stop[1] = t1;
    mark_cycle = env.cycle;
    while ((core_b.next_count[0] != t0 || core_b.next_count[1] != t1 || core_b.ret_credits[0] < 3 * LANES ||
            core_b.ret_credits[1] < LANES) && !env.finished)
      tick(mark_cycle, 3000, $sformatf("trailing threads aligned (pair 0 at %0d of %0d with %0d credits, pair 1 at %0d of %0d with %0d credits)",
                                       core_b.next_count[0], t0, core_b.ret_credits[0], core_b.next_count[1], t1,
                                       core_b.ret_credits[1]));
    if (round == 1)
      env.add_fault(0, 1, t0 + 3, FAULT_DATA);
    env.trail_stop[0] = 64'h7FFF_FFFF_FFFF;
    env.trail_stop[1] = 64'h7FFF_FFFF_FFFF;
    env.script[1] = '{0, 0, 1, 0};
    env.script_size[1] = '{LANES, LANES, LANES, LANES};
    n = env.cycle + 1;
    cycles(12);
    if (round == 0 && env.obs_verified[0] < t0 + 3 * LANES - 1)
      env.error($sformatf("pair 0 verified to %0d after its groups to %0d", env.obs_verified[0], t0 + 3 * LANES - 1));
    if (env.obs_verified[1] < t1 + LANES - 1)
      env.error($sformatf("pair 1 verified to %0d after its group to %0d", env.obs_verified[1], t1 + LANES - 1));
    env.info($sformatf("groups of pairs 0, 0, 1, 0 from cycle %0d, pair 0 from record %0d", n, t0));
    if (round == 1)
      wait_recoveries();
  end
  end_scenario(4'b0011, 4'b0000);
endtask

// Group sizes that put a full group of LANES records at every link slot,
// starting from a thread at link slot 0: shorter groups move the start on
function automatic void offset_sizes(output int sizes[$], output longint records);
  int slot;
  sizes.delete();
  records = 0;
  slot = 0;
  for (int o = 0; o < 8; o++) begin
    int d;
    d = (o - slot + 8) % 8;
    while (d > 0) begin
      int k;
      k = d < LANES ? d : LANES;
      sizes.push_back(k);
      slot = (slot + k) % 8;
      records += k;
      d -= k;
    end
    sizes.push_back(LANES);
    slot = (slot + LANES) % 8;
    records += LANES;
  end
endfunction

// Full groups at every link slot, leading and trailing, in both directions
// Pair 0 leads on core A and pair 1 on core B. Each thread is held at a
// record on link slot 0 until it holds the credits for the whole series,
// then sends it in consecutive cycles. A mismatch then falls in the last
// record of a full trailing group at each slot in turn.
task automatic case_lane_offsets();
  int sizes[$];
  longint records;
  longint t[2];
  longint full_before[2][2][8];
  env.info("case group_lane_offsets");
  offset_sizes(sizes, records);
  set_profile(0, 5, 3);
  set_profile(1, 5, 3);
  start_pairs(4'b0011, 4'b0010);
  for (int c = 0; c < 2; c++)
    for (int r = 0; r < 2; r++)
      for (int o = 0; o < 8; o++)
        full_before[c][r][o] = env.cores[c].full_groups[r][o];

  // trailing threads: pair 0 on core B, pair 1 on core A
  for (int p = 0; p < 2; p++) begin
    t[p] = ((trail_of(p).next_count[p] + 40) / 8) * 8;
    env.trail_stop[p] = t[p];
  end
  mark_cycle = env.cycle;
  while ((trail_of(0).next_count[0] != t[0] || trail_of(1).next_count[1] != t[1] ||
          trail_of(0).ret_credits[0] < records || trail_of(1).ret_credits[1] < records) && !env.finished)
    tick(mark_cycle, 3000, $sformatf("trailing threads at slot 0 with %0d credits (pair 0 at %0d with %0d, pair 1 at %0d with %0d)",
                                     records, trail_of(0).next_count[0], trail_of(0).ret_credits[0],
                                     trail_of(1).next_count[1], trail_of(1).ret_credits[1]));
  for (int p = 0; p < 2; p++)
    env.trail_stop[p] = 64'h7FFF_FFFF_FFFF;
  env.script[1] = '{};
  env.script[0] = '{};
  foreach (sizes[i]) begin
    env.script[1].push_back(0);
    env.script[0].push_back(1);
  end
  env.script_size[1] = sizes;
  env.script_size[0] = sizes;
  cycles(sizes.size() + 10);
  for (int p = 0; p < 2; p++)
    if (env.obs_verified[p] < t[p] + records - 1)
      env.error($sformatf("pair %0d verified to %0d after its series of groups to %0d", p, env.obs_verified[p],
                          t[p] + records - 1));

  // leading threads: pair 0 on core A, pair 1 on core B, with their whole region back
  for (int p = 0; p < 2; p++) begin
    t[p] = ((lead_of(p).next_count[p] + 40) / 8) * 8;
    env.stop_count[p] = t[p];
  end
  mark_cycle = env.cycle;
  while ((env.obs_verified[0] != t[0] - 1 || env.obs_verified[1] != t[1] - 1 ||
          lead_of(0).ret_credits[0] < records || lead_of(1).ret_credits[1] < records) && !env.finished)
    tick(mark_cycle, 3000, "leading threads at slot 0 and verified");
  for (int p = 0; p < 2; p++)
    env.stop_count[p] = 64'h7FFF_FFFF_FFFF;
  env.script[0] = '{};
  env.script[1] = '{};
  foreach (sizes[i]) begin
    env.script[0].push_back(0);
    env.script[1].push_back(1);
  end
  env.script_size[0] = sizes;
  env.script_size[1] = sizes;
  cycles(sizes.size() + 40);
  for (int p = 0; p < 2; p++)
    wait_verified(p, t[p] + records - 1, 2000);
  for (int c = 0; c < 2; c++)
    for (int r = 0; r < 2; r++)
      for (int o = 0; o < 8; o++)
        if (env.cores[c].full_groups[r][o] == full_before[c][r][o])
          env.error($sformatf("core %s sent no full %s group at link slot %0d", c == 0 ? "A" : "B",
                              r == 0 ? "leading" : "trailing", o));

  // a mismatch in the last record of a full trailing group at each slot
  for (int o = 0; o < 8; o++) begin
    int p;
    longint done;
    p = o % 2;
    t[p] = ((trail_of(p).next_count[p] + 24) / 8) * 8 + o;
    env.trail_stop[p] = t[p];
    mark_cycle = env.cycle;
    while ((trail_of(p).next_count[p] != t[p] || trail_of(p).ret_credits[p] < LANES) && !env.finished)
      tick(mark_cycle, 3000, $sformatf("trailing thread of pair %0d at slot %0d", p, o));
    env.add_fault(p, 1, t[p] + LANES - 1, FAULT_DATA);
    env.trail_stop[p] = 64'h7FFF_FFFF_FFFF;
    env.script[1 - p] = '{p};
    env.script_size[1 - p] = '{LANES};
    done = env.recoveries_done;
    recover_wait(done);
    if (trail_of(p).resume[p] != t[p])
      env.error($sformatf("pair %0d: restart at %0d after a mismatch in the group from %0d", p,
                          trail_of(p).resume[p], t[p]));
  end
  end_scenario(4'b0011, 4'b0010);
endtask

// Disables of running pairs lined up with their groups, each pair on the
// core where the other ingest takes its leading records
// Let c be the first cycle in which the pair's retire clears are high. Both
// threads run into the disable first: verdicts due before c must come and
// none after. Then the trailing thread is held and every leading group
// carries a parity error in its first record: groups on the pins up to
// cycle c-3 must be reported (class 2), those from c-2 on must not.
task automatic case_disable_lined_up();
  for (int p = 0; p < PAIRS; p++) begin
    bit [3:0] mask;
    bit [3:0] lead_b;
    longint x;
    longint c;
    int dropped;
    int kept;
    rcu_tb_core lead;
    env.info($sformatf("case disable_lined_up, pair %0d", p));
    mask = 4'b0001 << p;
    lead_b = p % 2 == 0 ? mask : 4'b0000;
    write_ctrl(4'h0, lead_b);
    write_region(p, env.model.region_word(7'd0, 2'd3, 9'd0, 2'd3));
    set_profile(p, 5, 0);
    start_pairs(mask, lead_b);
    lead = lead_of(p);
    wait_verified(p, 200);

    // both threads run into the disable
    env.live_disable[p] = 1;
    dropped = env.disable_verdicts_dropped[p];
    write_ctrl(4'h0, lead_b);
    c = env.disable_clear_at[p];
    env.info($sformatf("pair %0d: clears from cycle %0d, %0d verdicts in flight dropped", p, c,
                       env.disable_verdicts_dropped[p] - dropped));
    if (env.disable_verdicts_dropped[p] == dropped || !trail_of(p).sent_in(p, c - 1))
      env.error($sformatf("scenario: pair %0d had no trailing group in flight at its disable", p));

    // leading groups with parity errors into the disable, trailing thread held
    start_pairs(mask, lead_b);
    x = lead.next_count[p] + 8;
    env.trail_stop[p] = x;
    env.poison_from[p] = x;
    mark_cycle = env.cycle;
    while (lead.next_count[p] < x + 4 * LANES && !env.finished)
      tick(mark_cycle, 2000, "poisoned leading groups");
    kept = env.disable_events_kept[p];
    dropped = env.disable_events_dropped[p];
    write_ctrl(4'h0, lead_b);
    c = env.disable_clear_at[p];
    env.info($sformatf("pair %0d: clears from cycle %0d, %0d parity events due, %0d groups dropped without one", p, c,
                       env.disable_events_kept[p] - kept, env.disable_events_dropped[p] - dropped));
    for (longint k = c - 3; k <= c - 2; k++)
      if (!lead.sent_in(p, k))
        env.error($sformatf("scenario: pair %0d sent no leading group in cycle %0d, clears from %0d", p, k, c));
    cycles(100);
    env.live_disable[p] = 0;
    env.poison_from[p] = 64'h7FFF_FFFF_FFFF;
    env.trail_stop[p] = 64'h7FFF_FFFF_FFFF;
    write_region(p, env.model.region_word(7'(32 * p), 2'd1, 9'(128 * p), 2'd1));
    set_profile(p, 5, 2);
  end
endtask

// Trailing credits of a stalled pair p once the other pairs of its direction are at rest
// Alone in its direction the pair may reserve in a lane while it holds no
// entry there or the lane's common part is not full, so it holds at most its
// own entry and the common ones, 10 of a lane. Its credits must run on in
// sequence order up to the first register write of a lane where it holds 10,
// or up to the leading thread's last record.
task automatic check_stalled_credits(int p, bit [3:0] others);
  rcu_tb_core lead;
  rcu_tb_core trail;
  rcu_pair_model pm;
  longint next;
  int mine[8];
  rec_t r;
  quiesce(others, 0);
  cycles(60);
  lead = lead_of(p);
  trail = trail_of(p);
  pm = env.model.pairs[p];
  for (int l = 0; l < 8; l++)
    mine[l] = 0;
  next = trail.next_count[p] + trail.ret_credits[p];
  for (longint c = env.obs_verified[p] + 1; c < next; c++) begin
    r = pm.lead_rec.exists(c) ? pm.lead_rec[c] : pm.record(c);
    if (rec_kind(r) == KIND_REG)
      mine[c % LANES]++;
  end
  if (next < lead.next_count[p]) begin
    r = pm.lead_rec.exists(next) ? pm.lead_rec[next] : pm.record(next);
    if (rec_kind(r) != KIND_REG || mine[next % LANES] != RESERVE_PAIR_MAX)
      env.error($sformatf("pair %0d stalled alone in its direction: trailing credits stop before record %0d (kind %0d, lane %0d with %0d register writes held), leading thread at %0d",
                          p, next, rec_kind(r), next % LANES, mine[next % LANES], lead.next_count[p]));
  end
  env.info($sformatf("pair %0d stalled alone in its direction: %0d trailing credits, next record %0d, leading thread at %0d",
                     p, trail.ret_credits[p], next, lead.next_count[p]));
  resume_pairs(others);
endtask

// A stalled trailing thread keeps its reservations, the other pair goes on
task automatic case_stalled_reservations();
  longint last;
  env.info("case stalled_trailing_thread_reservations");
  set_profile(0, 16, 0);
  set_profile(1, 16, 0);
  start_pairs(4'b0011, 4'b0000);
  env.track_reservations = 1;
  cycles(200);
  env.run_trail[0] = 0;
  for (int window = 0; window < 20; window++) begin
    last = env.obs_verified[1];
    cycles(100);
    if (env.obs_verified[1] <= last)
      env.error($sformatf("pair 1 made no progress in 100 cycles with pair 0's trailing thread stalled (at %0d)",
                          last));
  end
  env.info($sformatf("pair 0 stalled: trailing thread holds %0d credits, at most %0d register writes of a lane",
                     core_b.ret_credits[0], env.most_reserved));
  check_stalled_credits(0, 4'b0010);

  // disable the stalled pair, then start it again
  write_ctrl(4'b0010, 4'b0000);
  env.run_trail[0] = 1;
  last = env.obs_verified[1];
  cycles(100);
  if (env.obs_verified[1] <= last)
    env.error("pair 1 stopped when pair 0 was disabled");
  write_ctrl(4'b0011, 4'b0000);
  wait_verified(0, 300);
  end_scenario(4'b0011, 4'b0000);
endtask

// Stalled trailing threads in direction BA, register writes bunched in some lanes
// The second pair writes registers from check lanes 0 to LANES - 3 only, so
// its credits stop at one of those lanes while the entries of the last two
// lanes behind it could go. The first pair mixes register writes into every
// lane.
task automatic case_stalled_lanes(int first);
  longint last;
  bit [3:0] pairs;
  pairs = 4'b0011 << first;
  env.info($sformatf("case stalled_trailing_thread_reservations, direction BA, pairs %0d and %0d", first, first + 1));
  set_profile(first, 12, 0, 1);
  set_profile(first + 1, 16, 0);
  env.model.pairs[first + 1].profile.reg_lanes = 8'((1 << (LANES - 2)) - 1);
  start_pairs(pairs, pairs);
  env.track_reservations = 1;
  cycles(200);

  // stall each trailing thread in turn while the other pair runs
  for (int p = first; p < first + 2; p++) begin
    int other;
    other = 2 * first + 1 - p;
    env.run_trail[p] = 0;
    last = env.obs_verified[other];
    cycles(400);
    if (env.obs_verified[other] <= last)
      env.error($sformatf("pair %0d made no progress with pair %0d's trailing thread stalled", other, p));
    env.info($sformatf("pair %0d stalled: trailing thread holds %0d credits, at most %0d register writes of a lane",
                       p, core_a.ret_credits[p], env.most_reserved));
    check_stalled_credits(p, 4'b0001 << other);
    env.run_trail[p] = 1;
    wait_verified(p, lead_of(p).next_count[p] + 200, 4000);
  end
  env.track_reservations = 0;
  quiesce(pairs);
  resume_pairs(pairs);

  // restore both pairs' registers after the stalls
  recover(first, 1, FAULT_DATA);
  recover(first + 1, 1, FAULT_DATA);
  env.model.pairs[first + 1].profile.reg_lanes = 8'h00;
  end_scenario(pairs, pairs);
endtask

// Two pairs that contend for the common part of every lane, one register bank
task automatic case_reservation_race();
  env.info("case reservation_same_cycle");
  for (int p = 0; p < 2; p++) begin
    set_profile(p, 16, 0);
    env.model.pairs[p].profile.dest_and = 60;
  end
  set_profile(2, 5, 0);
  set_profile(3, 5, 0);
  env.run_lead[2] = 0;
  env.run_trail[2] = 0;
  env.run_lead[3] = 0;
  env.run_trail[3] = 0;
  start_pairs(4'b0011, 4'b0000);
  write_ctrl(4'b1111, 4'b0000);
  env.track_reservations = 1;
  cycles(1000);
  env.run_lead[2] = 1;
  env.run_trail[2] = 1;
  wait_verified(2, 100, 3000);
  env.info($sformatf("at most %0d register writes of one pair credited and unverified in a lane", env.most_reserved));
  env.track_reservations = 0;

  // the checkpoint after the contention
  recover(0, 1, FAULT_DATA);
  recover(1, 1, FAULT_DATA);
  recover(2, 0, FAULT_DATA);
  env.run_lead[3] = 1;
  env.run_trail[3] = 1;
  end_scenario(4'b0111, 4'b0000);
endtask

// Writes of one register from two lanes while the lanes are unevenly loaded
task automatic case_bank_order();
  rcu_profile prof;
  env.info("case checkpoint_bank_order");
  for (int p = 1; p < PAIRS; p++) begin
    set_profile(p, 16, 0);
    env.model.pairs[p].profile.reg_lanes = 8'(((1 << LANES) - 1) & ~((1 << (LANES / 2)) - 1));
    env.model.pairs[p].profile.dest_and = 60;
    env.model.pairs[p].profile.dest_or = 1;
  end
  set_profile(0, 4, 0);
  prof = env.model.pairs[0].profile;
  write_ctrl(4'h0, 4'b0000);
  prof.force_reg(1006, 5);
  prof.force_none(1007);
  prof.force_none(1008);
  prof.force_reg(1009, 5);
  env.trail_stop[0] = 1010;
  start_pairs(4'b1111, 4'b0000);
  wait_verified(0, 1009, 8000);
  env.add_fault(0, 1, 1010, FAULT_DATA);
  env.trail_stop[0] = 64'h7FFF_FFFF_FFFF;
  wait_recoveries();
  end_scenario(4'b1111, 4'b0000);
endtask

// Verified store drained after the mismatch, while the flush is up
task automatic case_late_verified_store();
  longint b;
  longint mark;
  longint credits;
  longint writes;
  env.info("case recovery_verified_store_drains_late");
  set_profile(0, 5, 2);
  set_drain(0, 40, 60);
  start_pairs(4'b0001, 4'b0000);
  wait_verified(0, 200);
  b = core_a.next_count[0] + 40;
  env.model.pairs[0].profile.force_store(b + 90, {4'h0, 8'h00, 8'h0, 20'h0_0007}, 8'hFF);
  env.trail_stop[0] = b + 100;
  mark_cycle = env.cycle;
  while (core_a.next_count[0] < b + 80 && !env.finished)
    tick(mark_cycle, 2000, "leading thread near the store");
  env.drain_hold[0] = 1;
  wait_verified(0, b + 99, 3000);
  if (core_a.sbuf[0].size() == 0 || core_a.sbuf[0][core_a.sbuf[0].size() - 1].count < b + 90)
    env.error($sformatf("scenario: store %0d not waiting in core A's store queue", b + 90));

  // trailing record b+100 differs, then core A drains what is left
  mark = env.cycle;
  writes = env.late_log_writes;
  env.add_fault(0, 1, b + 100, FAULT_DATA);
  env.trail_stop[0] = 64'h7FFF_FFFF_FFFF;
  wait_mismatch(0, mark);
  cycles(3);
  env.drain_hold[0] = 0;
  credits = 0;
  mark_cycle = env.cycle;
  while (env.drained_at[0] < 0 && !env.finished) begin
    tick(mark_cycle, 3000, "drained after the late stores");
    if (a_log_crd[0] === 1'b1)
      credits++;
  end
  env.info($sformatf("pair 0: %0d log writes after the mismatch verdict, %0d log credits before drained",
                     env.late_log_writes - writes, credits));
  if (env.late_log_writes == writes)
    env.error("scenario: no log write after the mismatch verdict");
  if (credits == 0)
    env.error("no log credit returned between the flush and drained");
  recover_wait(env.recoveries_done);
  end_scenario(4'b0001, 4'b0000);
endtask

// A word that two pairs store to, one of them rolled back; then two recoveries around it
task automatic case_common_word();
  bit [39:0] word;
  longint c0;
  longint c1;
  longint mark;
  longint done;
  int first;
  env.info("case common_word_rollback, recovery_order_common_word");
  set_profile(0, 5, 2);
  set_profile(1, 5, 2);
  set_drain(0, 2, 6);
  set_drain(1, 2, 6);
  word = env.model.pairs[0].profile.shared_addr;
  start_pairs(4'b0011, 4'b0000);
  for (int round = 0; round < 3; round++) begin
    // pair 1's store drains unverified, pair 0's store waits behind it
    c1 = core_a.next_count[1] + 30;
    env.model.pairs[1].profile.force_store(c1, word, round == 1 ? 8'h0F : 8'hFF);
    env.run_trail[1] = 0;
    mark_cycle = env.cycle;
    while (!(core_a.owner_pair.exists(word) && core_a.owner_pair[word] == 1 && core_a.owner_count[word] == c1) &&
           !env.finished)
      tick(mark_cycle, 3000, $sformatf("pair 1's store %0d drained into the common word (leading at %0d, %0d stores waiting, %0d log credits)",
                                       c1, core_a.next_count[1], core_a.sbuf[1].size(), core_a.log_credits[1]));
    c0 = core_a.next_count[0] + 20;
    env.model.pairs[0].profile.force_store(c0, word, round == 1 ? 8'hF0 : 8'hFF);
    wait_verified(0, c0 + 16, 3000);
    if (core_a.sbuf[0].size() == 0 || core_a.sbuf[0][0].count != c0)
      env.error($sformatf("scenario: pair 0's store %0d is not held behind pair 1's", c0));
    done = env.recoveries_done;
    if (round < 2) begin
      // pair 1 rolls back, then pair 0's store drains
      env.add_fault(1, 1, c1, FAULT_DATA);
      env.run_trail[1] = 1;
      recover_wait(done);
    end
    else begin
      // pair 0 waits for drained behind the held word when pair 1 fails too
      mark = env.cycle;
      env.add_fault(0, 1, core_b.next_count[0] + 16, FAULT_DATA);
      wait_mismatch(0, mark);
      cycles(60);
      if (env.drained_at[0] >= 0)
        env.error("scenario: pair 0 answered drained with its verified store held");
      env.add_fault(1, 1, c1, FAULT_DATA);
      env.run_trail[1] = 1;
      mark_cycle = env.cycle;
      while (env.recoveries_done < done + 2 && !env.finished)
        tick(mark_cycle, 8000, "both recoveries around the common word");
      first = sb.order_log.size() >= 2 ? sb.order_log[sb.order_log.size() - 2] : -1;
      if (first != 1)
        env.error($sformatf("recovery of pair %0d ran first, pair 1 answered drained first", first));
      wait_recoveries();
    end
    cycles(200);
    quiesce(4'b0011);
    resume_pairs(4'b0011);
    env.run_trail[1] = 1;
  end
  end_scenario(4'b0011, 4'b0000);
endtask

task automatic run_protocol();
  case_straggler(0);
  case_straggler(2);
  case_bypass();
  case_late_verified_store();
  case_common_word();
  case_lane_offsets();
  case_disable_lined_up();
  case_stalled_reservations();
  case_stalled_lanes(0);
  case_stalled_lanes(2);
  case_reservation_race();
  case_bank_order();
endtask

// Plain mismatch in the start phase: the trailing thread of pair p holds at
// record 20 while the leading thread runs on to 28, then sends records 20 to
// 23 in one group with record 20 differing in one data bit. The pair stops
// and the mismatch is one class 5 event.
task automatic start_mismatch_case(int p, bit lead_on_b);
  bit [3:0] mask;
  bit [3:0] lead_b;
  rcu_tb_core lead;
  rcu_tb_core trail;
  bit [31:0] info;
  mask = 4'b0001 << p;
  lead_b = lead_on_b ? mask : 4'b0000;
  env.info($sformatf("start-phase mismatch of pair %0d, leading on core %s", p, lead_on_b ? "B" : "A"));
  write_ctrl(4'h0, lead_b);
  env.stop_count[p] = 29;
  env.trail_stop[p] = 20;
  write_ctrl(mask, lead_b);
  lead = lead_of(p);
  trail = trail_of(p);

  // wait for both threads at their holds, records to 19 verified
  mark_cycle = env.cycle;
  while ((lead.next_count[p] != 29 || trail.next_count[p] != 20 || env.obs_verified[p] != 19 ||
          trail.ret_credits[p] < 4) && !env.finished)
    tick(mark_cycle, 3000, $sformatf("pair %0d leading at 29 and trailing at 20", p));

  // send records 20 to 23 in one group, record 20 with one data bit flipped
  env.add_fault(p, 1, 20, FAULT_DATA);
  env.trail_stop[p] = 24;
  env.script[trail.core] = '{p};
  env.script_size[trail.core] = '{4};
  mark_cycle = env.cycle;
  while (env.model.pairs[p].state != STATE_STOPPED && !env.finished)
    tick(mark_cycle, 200, $sformatf("mismatch verdict of pair %0d", p));
  env.info($sformatf("pair %0d: group 20 to 23 sent in cycle %0d, mismatch verdict in cycle %0d", p,
                     env.mismatch_sent[p], env.mismatch_cycle[p]));
  cycles(100);

  // expect one class 5 event: ERR_INFO class 5 with seq 20, ERR_COUNT 0x0001_0000
  info = {14'h0, 12'd20, 2'(p), 3'(RAS_START_PHASE), 1'b1};
  reg_read(REG_ERR_INFO, info);
  reg_read(REG_ERR_COUNT, 32'h0001_0000);
  reg_check(REG_STATUS);
  if (ras_fatal !== 1'b1)
    env.error("ras_fatal low after a mismatch in the start phase");
  write_ctrl(4'h0, lead_b);
  env.stop_count[p] = 64'h7FFF_FFFF_FFFF;
  env.trail_stop[p] = 64'h7FFF_FFFF_FFFF;
endtask

// Start-phase mismatch in both directions, each after a clk reset
task automatic run_start_mismatch();
  start_mismatch_case(1, 0);
  clk_reset(8);
  clk_reset_end();
  cycles(8);
  start_mismatch_case(2, 1);
endtask

// Disable of a pair together with running pair q, judged by q
// The interface fixes the cycle of a disable at the ports only through the
// retire clears of a running pair, which are first high on both cores in
// cycle c. The write disables pair q as well, and one write acts on every
// enable bit at once.
task automatic disable_with_marker(int q, bit [3:0] lead_b, output longint c);
  if (env.model.pairs[q].state != STATE_RUNNING || a_ret_clear[q] !== 1'b0 || b_ret_clear[q] !== 1'b0)
    env.error($sformatf("scenario: pair %0d is not running with its clears low before the disable", q));
  write_ctrl(4'h0, lead_b);
  c = env.disable_clear_at[q];
endtask

// One trial of a disable against the sampling of drained
// Pair p mismatches and its leading core holds drained back. The CTRL write
// that disables p and q begins at an hclk edge, and drained is on the pins
// from cycle k, delay + 1 cycles later. The trial's place is c - k.
task automatic abandon_drained_trial(int p, int q, bit [3:0] lead_b, int delay, output int place);
  rcu_tb_core lead;
  longint mark;
  longint c;
  longint k;
  write_ctrl(4'h0, lead_b);
  start_pairs((4'b0001 << p) | (4'b0001 << q), lead_b);
  lead = lead_of(p);

  // hold drained back and mismatch pair p, then let its stores drain
  env.drained_from[p] = 64'h7FFF_FFFF_FFFF;
  env.drained_met[p] = -1;
  mark = env.cycle;
  env.add_fault(p, 1, trail_of(p).next_count[p] + 10, FAULT_DATA);
  wait_mismatch(p, mark);
  mark_cycle = env.cycle;
  while (!(lead.flush_seen[p] && lead.sbuf[p].size() == 0 && lead.last_log[p] < env.cycle) && !env.finished)
    tick(mark_cycle, 2000, $sformatf("stores of pair %0d drained under its flush", p));
  cycles(10);

  // begin the disable, and raise drained a few cycles later
  @(posedge hclk);
  mark = env.cycle;
  k = mark + delay + 1;
  env.drained_from[p] = mark + delay;
  env.info($sformatf("pair %0d: CTRL write begins in cycle %0d, drained from cycle k = %0d", p, mark, k));
  disable_with_marker(q, lead_b, c);
  place = int'(c - k);
  if (env.drained_met[p] >= 0 && env.drained_met[p] != k)
    env.error($sformatf("scenario: drained of pair %0d met the flush in cycle %0d, not %0d", p, env.drained_met[p], k));
  if (env.drained_met[p] >= 0)
    env.info($sformatf("pair %0d: retire clears of pair %0d from cycle k%s%0d, drained met the flush", p, q,
                       place < 0 ? "-" : "+", place < 0 ? -place : place));
  else
    env.info($sformatf("pair %0d: retire clears of pair %0d from cycle k%s%0d, the flush fell before drained", p, q,
                       place < 0 ? "-" : "+", place < 0 ? -place : place));

  // check that the recovery is abandoned and pair p disabled
  cycles(40);
  reg_check(REG_STATUS);
  env.drained_from[p] = 0;
endtask

// Disable of a pair around the edge at which the unit samples its drained
// The bench cannot set the cycle in which the write acts, so drained is
// moved against it until the trials have put the marker's clears in each
// of cycles k+1 to k+4. A write that acts in cycle k+1, in which the flush
// has just fallen, lies in that range. Each pair then recovers once to show
// the sequencer idle again.
task automatic run_abandon_drained();
  bit [3:0] lead_b;
  lead_b = 4'b1010;
  $asserton;
  for (int p = 0; p < PAIRS; p++) begin
    int q;
    int delay;
    int place;
    bit hit[4];
    q = p ^ 1;
    delay = 12;
    hit = '{0, 0, 0, 0};
    for (int trial = 0; trial < 16 && !(hit[0] && hit[1] && hit[2] && hit[3]); trial++) begin
      int target;
      abandon_drained_trial(p, q, lead_b, delay, place);
      if (place >= 1 && place <= 4)
        hit[place - 1] = 1;
      target = 1;
      while (target < 4 && hit[target - 1])
        target++;
      delay += place - target;
    end
    env.info($sformatf("pair %0d: trials with the clears from k+1 to k+4: %0d%0d%0d%0d", p, hit[0], hit[1], hit[2],
                       hit[3]));
    if (!(hit[0] && hit[1] && hit[2] && hit[3]))
      env.error($sformatf("scenario: the disables of pair %0d did not cover cycles k+1 to k+4", p));

    // recover once more, so the sequencer must be idle
    write_ctrl(4'h0, lead_b);
    start_pairs(4'b0001 << p, lead_b);
    recover(p, 1, FAULT_DATA);
    write_ctrl(4'h0, lead_b);
  end
endtask

// One trial of a disable during a replay on the leading core of pair p
// The trailing thread holds back while the leading thread drains stores,
// so that the recovery replays some fifty log entries with ready high.
task automatic abandon_replay_trial(int p, int q, bit [3:0] lead_b, int delay, output bit hit);
  rcu_tb_core lead;
  longint mark;
  longint replays;
  longint c;
  write_ctrl(4'h0, lead_b);
  set_profile(p, 4, 8);
  set_drain(p, 1, 3);
  start_pairs((4'b0001 << p) | (4'b0001 << q), lead_b);
  lead = lead_of(p);
  env.run_trail[p] = 0;
  cycles(150);

  // mismatch, then disable a few cycles into the replay
  mark = env.cycle;
  replays = env.replays_seen;
  env.add_fault(p, 1, trail_of(p).next_count[p] + 2, FAULT_DATA);
  env.run_trail[p] = 1;
  wait_mismatch(p, mark);
  env.info($sformatf("pair %0d: %0d drained stores since the verified point", p, env.model.pairs[p].drains.size()));
  mark_cycle = env.cycle;
  while (env.replays_seen == replays && !env.finished)
    tick(mark_cycle, 3000, $sformatf("replay of pair %0d", p));
  cycles(delay);
  mark = env.cycle;
  disable_with_marker(q, lead_b, c);
  hit = lead.taken_in(c - 2) && lead.taken_in(c - 1);
  env.info($sformatf("pair %0d: CTRL write began in cycle %0d, retire clears of pair %0d from cycle c = %0d, replay writes taken in c-2 %0d, c-1 %0d",
                     p, mark, q, c, lead.taken_in(c - 2), lead.taken_in(c - 1)));

  // let the monitor check that the replay pins keep the last transfer
  cycles(60);
  reg_check(REG_STATUS);
  set_profile(p, 5, 2);
  set_drain(p, 2, 12);
endtask

// Disable of the replaying pair in a cycle in which a replay write is taken,
// on the replay port of core A (pair 0) and of core B (pair 1)
// A trial counts when replay writes are taken in both cycles before the
// marker's clears rise, so that the write acts on a taken replay write
// whichever of the two it falls in.
task automatic run_abandon_replay();
  bit [3:0] lead_b;
  lead_b = 4'b1010;
  for (int p = 0; p < 2; p++) begin
    bit hit;
    hit = 0;
    for (int trial = 0; trial < 6 && !hit; trial++)
      abandon_replay_trial(p, p + 2, lead_b, trial, hit);
    if (!hit)
      env.error($sformatf("scenario: no disable of pair %0d took effect in a cycle with a replay write taken", p));

    // replay a whole recovery on the same port
    write_ctrl(4'h0, lead_b);
    start_pairs(4'b0001 << p, lead_b);
    recover(p, 1, FAULT_DATA);
    write_ctrl(4'h0, lead_b);
  end
endtask

// ERR_INFO holds a class 2 event of the first group that a burst sent on either link
task automatic check_burst_info(longint first[2]);
  bit [31:0] value;
  bit [31:0] expected[2];
  for (int p = 0; p < 2; p++)
    expected[p] = {14'h0, 12'(first[p]), 2'(p), 3'(RAS_PARITY), 1'b1};
  reg_get(REG_ERR_INFO, value);
  if (value !== expected[0] && value !== expected[1])
    env.error($sformatf("ERR_INFO %h after the burst, expected %h or %h", value, expected[0], expected[1]));
endtask

// Parity errors in the first record of a leading group on both links, one
// group of three records a cycle on each for length cycles
// Pair 0 leads on core A and pair 1 on core B. Both come to rest with every
// record verified and their whole region in credits, and the trailing
// threads then hold back, so that no twin is compared and no other source
// raises an event. The events of the first kept cycles must be shown, later
// ones may be dropped but are counted.
//
// No stage behind the pins stalls, so the ingest raises one event a cycle, a
// fixed time after each group. A link's first group, on the pins in cycle g,
// is sampled at edge g+1, so its event waits from g+2 and is shown in g+3 at
// the earliest; an earlier event of the pair fails the run. Shown in cycle f,
// it was raised in f-2 at the latest, and the burst's last event in
// f+length-3. An event shown in f+length-1 or later was still waiting in the
// cycle after that, when the source holds at most RAS_SOURCE_DEPTH, so no
// more can be shown from then on. Queues of 8 show 7 or 8.
task automatic parity_burst(int length, int kept, output longint first[2]);
  longint shown[2];
  longint dropped[2];
  longint groups[2];
  longint group_first[2];
  longint group_last[2];
  longint group_cycles[2];
  longint seen[2];
  longint shown_at[2][$];

  // bring both pairs to rest with their whole region
  for (int p = 0; p < 2; p++)
    env.stop_count[p] = lead_of(p).next_count[p] + 8;
  mark_cycle = env.cycle;
  while (!env.finished) begin
    bit ready;
    ready = 1;
    for (int p = 0; p < 2; p++)
      if (lead_of(p).next_count[p] != env.stop_count[p] || trail_of(p).next_count[p] != env.stop_count[p] ||
          env.obs_verified[p] != env.stop_count[p] - 1 || lead_of(p).ret_credits[p] != env.model.slack_entries(p))
        ready = 0;
    if (ready)
      break;
    tick(mark_cycle, 3000, "pairs 0 and 1 at rest with their whole region");
  end
  for (int p = 0; p < 2; p++) begin
    first[p] = env.stop_count[p];
    env.trail_stop[p] = first[p];
    env.stop_count[p] = 64'h7FFF_FFFF_FFFF;
    shown[p] = sb.ras_shown[RAS_PARITY][p];
    dropped[p] = sb.ras_dropped[p];
    seen[p] = shown[p];
    group_first[p] = -1;
    group_last[p] = -1;
    group_cycles[p] = 0;
  end

  // send one group a cycle on each link, a parity error in its first record
  for (int p = 0; p < 2; p++) begin
    env.send_pm[p] = 0;
    env.script[p] = '{};
    env.script_size[p] = '{};
    for (int i = 0; i < length; i++) begin
      env.add_fault(p, 0, first[p] + 3 * i, i < kept ? FAULT_PARITY : FAULT_PARITY_DROPPABLE);
      env.script[p].push_back(p);
      env.script_size[p].push_back(3);
    end
  end
  env.info($sformatf("burst of %0d leading groups on each link, pair 0 from record %0d, pair 1 from %0d",
                     length, first[0], first[1]));

  // note the cycles of the groups on the pins and of the events shown
  repeat (length + 300) begin
    @(posedge clk);
    for (int p = 0; p < 2; p++) begin
      core_out_t pins;
      pins = lead_of(p).cur;
      if (pins.ret_valid != 0 && int'(pins.ret_tid) == p) begin
        if (group_first[p] < 0)
          group_first[p] = env.cycle;
        group_last[p] = env.cycle;
        group_cycles[p]++;
      end
      if (sb.ras_shown[RAS_PARITY][p] != seen[p]) begin
        seen[p] = sb.ras_shown[RAS_PARITY][p];
        shown_at[p].push_back(env.cycle);
      end
    end
  end

  for (int p = 0; p < 2; p++) begin
    string link;
    longint late_from;
    int late;
    link = p == 0 ? "A" : "B";
    groups[p] = (lead_of(p).next_count[p] - first[p]) / 3;
    shown[p] = sb.ras_shown[RAS_PARITY][p] - shown[p];
    dropped[p] = sb.ras_dropped[p] - dropped[p];
    if (groups[p] != length || group_cycles[p] != length || group_last[p] - group_first[p] != length - 1)
      env.error($sformatf("scenario: %0d groups of pair %0d on the pins in cycles %0d to %0d, expected %0d in a row",
                          groups[p], p, group_first[p], group_last[p], length));
    if (shown_at[p].size() == 0) begin
      env.error($sformatf("burst of %0d on the link of core %s: no event shown", length, link));
      continue;
    end

    // check the first event's cycle and the events still waiting after the last
    late_from = shown_at[p][0] + length - 1;
    late = 0;
    foreach (shown_at[p][i])
      if (shown_at[p][i] >= late_from)
        late++;
    env.info($sformatf("link of core %s: groups in cycles %0d to %0d, %0d class 2 events shown from cycle %0d, %0d dropped, %0d shown from cycle %0d",
                       link, group_first[p], group_last[p], shown[p], shown_at[p][0], dropped[p], late, late_from));
    if (shown_at[p][0] < group_first[p] + 3)
      env.error($sformatf("burst of %0d on the link of core %s: class 2 event of pair %0d in cycle %0d, before cycle %0d",
                          length, link, p, shown_at[p][0], group_first[p] + 3));
    if (late > RAS_SOURCE_DEPTH)
      env.error($sformatf("burst of %0d on the link of core %s: %0d events shown from cycle %0d, at most %0d can wait after the last one is raised",
                          length, link, late, late_from, RAS_SOURCE_DEPTH));
    if (shown[p] < kept || shown[p] + dropped[p] != length)
      env.error($sformatf("burst of %0d on the link of core %s: %0d events shown and %0d dropped, at least %0d shown",
                          length, link, shown[p], dropped[p], kept));
  end
  if (length > kept && dropped[0] + dropped[1] == 0)
    env.error($sformatf("scenario: no event dropped in the burst of %0d, so the count of dropped events is unchecked",
                        length));
endtask

// Disable both pairs with their trailing threads still held, then free the threads
task automatic end_burst(bit [3:0] lead_b);
  write_ctrl(4'h0, lead_b);
  for (int p = 0; p < 2; p++) begin
    env.send_pm[p] = 1000;
    env.trail_stop[p] = 64'h7FFF_FFFF_FFFF;
  end
endtask

// Bursts of RAS events from both retire ingests
// A burst of RAS_KEPT_CYCLES cycles loses no event. Forty cycles overflow
// both queues, so that events are dropped and still counted.
task automatic run_ras_burst();
  longint first[2];
  bit [3:0] lead_b;
  $asserton;
  lead_b = 4'b0010;
  set_profile(0, 5, 0);
  set_profile(1, 5, 0);
  write_ctrl(4'h0, lead_b);
  start_pairs(4'b0011, lead_b);

  // check seven cycles: all 14 events shown once and counted
  parity_burst(RAS_KEPT_CYCLES, RAS_KEPT_CYCLES, first);
  reg_check(REG_ERR_COUNT);
  reg_read(REG_ERR_COUNT, 32'(2 * RAS_KEPT_CYCLES));
  check_burst_info(first);
  reg_check(REG_ERR_INFO);
  end_burst(lead_b);

  // check forty cycles: the first seven of each link shown, all 80 counted, nothing fatal
  clear_errors();
  start_pairs(4'b0011, lead_b);
  parity_burst(40, RAS_KEPT_CYCLES, first);
  reg_check(REG_ERR_COUNT);
  reg_read(REG_ERR_COUNT, 32'(2 * RAS_KEPT_CYCLES + 80));
  check_burst_info(first);
  reg_check(REG_ERR_INFO);
  if (ras_fatal !== 1'b0)
    env.error("ras_fatal high after a burst of class 2 events");
  end_burst(lead_b);
endtask
