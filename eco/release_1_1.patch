Release 1.1: error count clear

diff -ruN a/model/rcu_model.sv b/model/rcu_model.sv
--- a/model/rcu_model.sv
+++ b/model/rcu_model.sv
@@ -39,9 +39,15 @@
   localparam bit [7:0] REG_MBIST_STATUS = 8'h40;
   localparam bit [7:0] REG_MBIST_FAIL0 = 8'h44;
   localparam bit [7:0] REG_MBIST_FAIL1 = 8'h48;
-  localparam bit [31:0] ID_VALUE = 32'h5243_0001;
+  localparam bit [31:0] ID_VALUE = 32'h5243_0002;
 
   typedef bit [127:0] rec_t;
+
+  // ERR_COUNT halves
+  typedef struct {
+    int recovered;
+    int fatal;
+  } count_t;
   typedef int int_array_t[PAIRS];
 
   // Record fields
@@ -388,10 +394,15 @@
     int err_class;
     int err_pair;
     bit [11:0] err_seq;
-    int recovered_count;
-    int fatal_count;
     bit ras_fatal;
 
+    // ERR_COUNT values that a read may return
+    // An event on ras_ while a write to ERR_COUNT crosses may be counted before
+    // or after the clear, so each such event adds a candidate.
+    count_t counts[$];
+    count_t cleared[$];
+    bit clearing;
+
     // MBIST results
     bit mbist_done;
     bit mbist_fail;
@@ -430,8 +441,9 @@
       err_class = 0;
       err_pair = 0;
       err_seq = '0;
-      recovered_count = 0;
-      fatal_count = 0;
+      counts = '{'{0, 0}};
+      cleared.delete();
+      clearing = 0;
       ras_fatal = 0;
       mbist_done = 0;
       mbist_fail = 0;
@@ -543,7 +555,7 @@
           end
         end
         REG_ERR_INFO: v = {14'h0, err_seq, 2'(err_pair), 3'(err_class), err_valid};
-        REG_ERR_COUNT: v = {16'(fatal_count), 16'(recovered_count)};
+        REG_ERR_COUNT: v = count_word(counts[0]);
         REG_MBIST_STATUS: v = {29'h0, mbist_running, mbist_fail, mbist_done};
         REG_MBIST_FAIL0: v = mbist_fail_map[31:0];
         REG_MBIST_FAIL1: v = {20'h0, mbist_fail_map[43:32]};
@@ -570,7 +582,7 @@
     endfunction
 
     function bit reg_writable(bit [7:0] offset);
-      return offset == REG_CTRL || offset == REG_ERR_CLEAR ||
+      return offset == REG_CTRL || offset == REG_ERR_CLEAR || offset == REG_ERR_COUNT ||
              (offset >= REG_REGION && offset < REG_REGION + 16);
     endfunction
 
@@ -588,15 +600,84 @@
         err_pair = p;
         err_seq = seq;
       end
-      if (cls <= RAS_PROTOCOL) begin
-        if (recovered_count < 65535)
-          recovered_count++;
-      end
-      else begin
-        if (fatal_count < 65535)
-          fatal_count++;
+      count_event(cls > RAS_PROTOCOL);
+      if (cls > RAS_PROTOCOL)
         ras_fatal = 1;
-      end
+    endfunction
+
+    // Count one event in its half, saturating at 0xFFFF
+    function void count_event(bit fatal);
+      if (clearing) begin
+        // a clear in the event's own cycle counts the event after it
+        cleared.push_back('{0, 0});
+        for (int i = 0; i < cleared.size(); i++)
+          cleared[i] = bump(cleared[i], fatal);
+      end
+      else
+        for (int i = 0; i < counts.size(); i++)
+          counts[i] = bump(counts[i], fatal);
+    endfunction
+
+    function count_t bump(count_t c, bit fatal);
+      if (fatal && c.fatal < 65535)
+        c.fatal++;
+      else if (!fatal && c.recovered < 65535)
+        c.recovered++;
+      return c;
+    endfunction
+
+    function bit [31:0] count_word(count_t c);
+      return {16'(c.fatal), 16'(c.recovered)};
+    endfunction
+
+    // Write to ERR_COUNT, from its data phase to its response
+    // An hclk reset in the data phase can repeat the clear before the
+    // response, and the last clear sets the count, so the window covers both.
+    function void count_clear_begin();
+      clearing = 1;
+      cleared.delete();
+    endfunction
+
+    function void count_clear_end();
+      if (!clearing)
+        return;
+      cleared.push_back('{0, 0});
+      counts.delete();
+      foreach (cleared[i])
+        if (!count_known(cleared[i]))
+          counts.push_back(cleared[i]);
+      cleared.delete();
+      clearing = 0;
+    endfunction
+
+    function bit count_known(count_t c);
+      foreach (counts[i])
+        if (counts[i].recovered == c.recovered && counts[i].fatal == c.fatal)
+          return 1;
+      return 0;
+    endfunction
+
+    // Check an ERR_COUNT read and keep the candidates it matches
+    function bit take_count(bit [31:0] value, bit [31:0] mask);
+      count_t kept[$];
+      foreach (counts[i])
+        if (((count_word(counts[i]) ^ value) & mask) == 0)
+          kept.push_back(counts[i]);
+      if (kept.size() == 0)
+        return 0;
+      counts = kept;
+      return 1;
+    endfunction
+
+    function string count_text();
+      string s;
+      s = "";
+      foreach (counts[i])
+        if (i < 8)
+          s = {s, i == 0 ? "" : ", ", $sformatf("%h", count_word(counts[i]))};
+      if (counts.size() > 8)
+        s = {s, $sformatf(" or %0d more", counts.size() - 8)};
+      return s;
     endfunction
 
     function void clear_error();
diff -ruN a/rtl/rcu_ras.sv b/rtl/rcu_ras.sv
--- a/rtl/rcu_ras.sv
+++ b/rtl/rcu_ras.sv
@@ -36,6 +36,7 @@
   input  logic [1:0]  mb_ev_pair,
   input  logic [11:0] mb_ev_seq,
   input  logic        err_clear,
+  input  logic        count_clear,
   output logic        ras_valid,
   output logic [2:0]  ras_class,
   output logic [1:0]  ras_pair,
@@ -214,10 +215,15 @@
     logic [7:0] high;
     logic       low_full;
     logic       high_full;
+    logic       event_seen;
     logic       count_up;
 
-    assign count_up = ras_valid && (ras_class[2] == 1'(half)) && !(low_full && high_full);
+    assign event_seen = ras_valid && (ras_class[2] == 1'(half));
+    assign count_up = event_seen && !(low_full && high_full);
 
+    // Clear the count
+    // An event in the clear's cycle counts after the clear, also in a
+    // saturated half, so it bypasses the saturation term.
     always_ff @(posedge clk) begin
       if (!rst_n) begin
         low <= 8'd0;
@@ -225,6 +231,12 @@
         low_full <= 1'b0;
         high_full <= 1'b0;
       end
+      else if (count_clear) begin
+        low <= 8'(event_seen);
+        high <= 8'd0;
+        low_full <= 1'b0;
+        high_full <= 1'b0;
+      end
       else if (count_up) begin
         low <= low + 8'd1;
         low_full <= low == 8'hFE;
@@ -259,4 +271,11 @@
       source_valid[s] |-> push[s]);
   end
 
+  // Check the count clear's cycle: each half holds only the event of that cycle
+  for (genvar half = 0; half < 2; half++) begin : g_clear_check
+    a_count_clear : assert property (@(posedge clk)
+      disable iff (!$sampled(reset_seen) || $sampled(rst_n) !== 1'b1)
+      count_clear |=> err_count[16*half +: 16] == 16'($past(ras_valid && ras_class[2] == 1'(half))));
+  end
+
 endmodule
diff -ruN a/rtl/rcu_regs.sv b/rtl/rcu_regs.sv
--- a/rtl/rcu_regs.sv
+++ b/rtl/rcu_regs.sv
@@ -17,6 +17,7 @@
   output logic [35:0] cfg_log_base,
   output logic [7:0]  cfg_log_size,
   output logic        err_clear,
+  output logic        count_clear,
   input  logic [7:0]  pair_state,
   input  logic [3:0]  pair_start_phase,
   input  logic [47:0] pair_verified,
@@ -43,7 +44,7 @@
   localparam logic [5:0] MBIST_FAIL0 = 6'h11;
   localparam logic [5:0] MBIST_FAIL1 = 6'h12;
 
-  localparam logic [31:0] ID_VALUE = 32'h5243_0001;
+  localparam logic [31:0] ID_VALUE = 32'h5243_0002;
 
   logic [1:0]  pair;
   logic        is_region;
@@ -108,6 +109,7 @@
       writable = 1'b1;
     end
     else if (reg_addr == ERR_COUNT) begin
+      writable = 1'b1;
       read_value = err_count;
     end
     else if (reg_addr == MBIST_STATUS) begin
@@ -196,4 +198,14 @@
     end
   end
 
+  // Error count clear pulse, on a write of any value
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      count_clear <= 1'b0;
+    end
+    else begin
+      count_clear <= write_ok & (reg_addr == ERR_COUNT);
+    end
+  end
+
 endmodule
diff -ruN a/rtl/vidalia_rcu.sv b/rtl/vidalia_rcu.sv
--- a/rtl/vidalia_rcu.sv
+++ b/rtl/vidalia_rcu.sv
@@ -113,6 +113,7 @@
   logic [35:0]              cfg_log_base;
   logic [7:0]               cfg_log_size;
   logic                     err_clear;
+  logic                     count_clear;
   logic [3:0]               pair_run;
   logic [3:0]               pair_clear;
   logic [47:0]              pair_restart_seq;
@@ -780,6 +781,7 @@
     .cfg_log_base     (cfg_log_base),
     .cfg_log_size     (cfg_log_size),
     .err_clear        (err_clear),
+    .count_clear      (count_clear),
     .pair_state       (pair_state),
     .pair_start_phase (pair_start_phase),
     .pair_verified    (pair_verified),
@@ -828,6 +830,7 @@
     .mb_ev_pair   (mb_ev_pair),
     .mb_ev_seq    (mb_ev_seq),
     .err_clear    (err_clear),
+    .count_clear  (count_clear),
     .ras_valid    (ras_valid),
     .ras_class    (ras_class),
     .ras_pair     (ras_pair),
diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -81,6 +81,21 @@
 write of a lane in which the pair holds 10, or at the leading thread's last
 record.
 
+ERR_COUNT is checked against a set of values. The model follows a write to
+ERR_COUNT from its data phase to its response, and every event on ``ras_``
+in that time may be counted before or after the clear, so each one adds a
+value. A read of ERR_COUNT must match one of them and keeps those it
+matches. The window also covers a clear that an hclk reset in the data phase
+repeats, because the last clear sets the count.
+
+To saturate ERR_COUNT the core models send log writes of a trailing thread
+from both cores in turn. Each core keeps at most 3 of them unreported, which
+stays below the depth of the unit's RAS queue of a log port, and ``ras_``
+then carries one event a cycle, the most it can. These checks were seen to
+fail on release 1.0.1 and on copies of the RTL that clear only the recovered
+half, keep the saturation flags through a clear, or clear only when bit 0 of
+the written value is set.
+
 The bench checks these core rules on its own core models: at most ``LANES``
 records in a group, a record only against a credit, and a leading thread
 never 2,048 records past its oldest undrained store. A store into a word that
@@ -154,8 +169,9 @@
 sign-off bench group at ``LANES`` = 4 (build/signoff/tb_bench) gave
 verify_rate 4.000 (workload), checkpoint_rate 4.000 and
 checkpoint_random_rate 2.407 (checkpoint), verdict_latency 6 and
-mbist_cycles 5,133 (mbist and mbist_fault); its 12 runs took 10.7 s in
-Verilator.
+mbist_cycles 5,133 (mbist and mbist_fault). For release 1.1 the limits run
+grew from about 11,000 to 76,000 cycles (0.5 s to 3.0 s), and the 12 runs
+took 7.1 s in Verilator (build/signoff_eco_tb2/bench).
 
 .. list-table::
    :header-rows: 1
@@ -204,7 +220,10 @@
        sequence numbers 3,000 to 3,900, then at rest with exactly its ring
        in log credits; below 8 lanes, a trailing group of 8 records (class
        3 and a recovery), and one in the start phase (class 3, class 5,
-       pair stopped)
+       pair stopped); last, at rest, the recovered half of ERR_COUNT
+       saturated by trailing log writes (3 events past 0xFFFF), then
+       ERR_COUNT written with 0xFFFF_FFFF while the events go on (both
+       halves cleared, ERR_INFO kept), then 300 more events, past 0x00FF
      - R6, R8, case 2, case 5
    * - resets
      - writes and reads of REGION 2 addressed during ``hrst_n`` and in the
@@ -212,17 +231,19 @@
        ``rst_n`` alone in mid-traffic with credits held, reads waiting in it
        and right after it, the second slave busy; ``hrst_n`` alone in
        mid-traffic, a transfer addressed during it and a read in the first
-       cycle after it; ``hrst_n`` during a data phase; ``rst_n`` during a
-       recovery
+       cycle after it; ``hrst_n`` during a data phase, once of a read and
+       once of an ERR_COUNT write with an event in every cycle (the count
+       since either clear); ``rst_n`` during a recovery
      - R4, R7, case 4
    * - ahb
-     - every word offset read against its reset value or ERROR, ERROR for other
-       sizes, misaligned addresses and writes to read-only registers, IDLE
-       and BUSY, pipelined transfers shared with the second slave, REGION of
-       other sizes and the credits they give, CTRL and REGION writes while
-       pairs run, error log, two trailing log writes of different pairs on
-       each log port, a lead change, a transfer addressed during
-       ``hrst_n``
+     - every word offset read against its reset value or ERROR (ID
+       0x5243_0002), ERROR for other sizes, misaligned addresses and writes to
+       read-only registers, IDLE and BUSY, pipelined transfers shared with the
+       second slave, REGION of other sizes and the credits they give, CTRL and
+       REGION writes while pairs run, error log, two trailing log writes of
+       different pairs on each log port, ERR_CLEAR written with 0xFFFF_FFFF
+       (ERR_COUNT kept), ERR_COUNT written with 0 (OKAY, cleared, ERR_INFO
+       kept), a lead change, a transfer addressed during ``hrst_n``
      - R7, case 4
    * - mbist
      - MBIST entered in mid-traffic, the 28 macros present at four lanes
@@ -438,8 +459,10 @@
 check reached 99.29% of lines and 98.72% of branches. Mutant 3 of the draw,
 core B's ingest dropping pair 2's records by its registered clear alone,
 survived an earlier measurement and is caught by the protocol run since
-disable_lined_up was added. The three survivors below change nothing at the
-ports.
+disable_lined_up was added. On release 1.1 (build/signoff_eco_tb2) the
+mutant check caught 29 of 30 and 18 of 20 with the same survivors, none of
+them in the ERR_COUNT clear, and coverage reached 99.48% of lines and 98.94%
+of branches. The three survivors below change nothing at the ports.
 
 .. list-table::
    :header-rows: 1
diff -ruN a/tb/rcu_tb_ahb_master.svh b/tb/rcu_tb_ahb_master.svh
--- a/tb/rcu_tb_ahb_master.svh
+++ b/tb/rcu_tb_ahb_master.svh
@@ -159,6 +159,8 @@
         rdata_last = rdata;
       end
       if (done) begin
+        if (clears_count(data_x))
+          env.model.count_clear_end();
         data_x.done = 1;
         data_x.error = resp;
         data_x.rdata = rdata;
@@ -176,6 +178,8 @@
       owner = addr_x.to_dut ? 1 : 2;
       if (!addr_x.to_dut)
         other.take(addr_x);
+      if (clears_count(addr_x))
+        env.model.count_clear_begin();
       addr_valid = 0;
       error_first = 0;
     end
@@ -189,6 +193,11 @@
     end
   endfunction
 
+  // Legal write to ERR_COUNT, which the model follows from data phase to response
+  function bit clears_count(ahb_xfer_t x);
+    return x.to_dut && x.write && x.htrans[1] && x.addr == REG_ERR_COUNT && x.size == 3'b010;
+  endfunction
+
   function string kind(bit write);
     string s;
     s = write ? "write" : "read";
diff -ruN a/tb/rcu_tb_core.svh b/tb/rcu_tb_core.svh
--- a/tb/rcu_tb_core.svh
+++ b/tb/rcu_tb_core.svh
@@ -478,6 +478,17 @@
                         env.cycle + 1 + 64);
       return;
     end
+    if (env.flood_left > 0 && env.flood_pair[core] >= 0 && env.cycle % 2 == core &&
+        env.flood_flight[core] < FLOOD_FLIGHT) begin
+      env.flood_left--;
+      env.flood_flight[core]++;
+      nxt.log_valid = 1;
+      nxt.log_tid = 2'(env.flood_pair[core]);
+      nxt.log_seq = 12'(env.flood_left);
+      nxt.log_addr = 40'h00_0FF0_0000 | 40'(env.flood_pair[core]);
+      env.sb.expect_ras(RAS_PROTOCOL, env.flood_pair[core], 12'(env.flood_left), 0, env.cycle + 1 + 64);
+      return;
+    end
     if (rng.below(1000) >= env.log_pm[core])
       return;
     for (int i = 0; i < PAIRS; i++) begin
diff -ruN a/tb/rcu_tb_env.svh b/tb/rcu_tb_env.svh
--- a/tb/rcu_tb_env.svh
+++ b/tb/rcu_tb_env.svh
@@ -78,6 +78,12 @@
   int trail_log_tid[2];
   bit [11:0] trail_log_seq[2];
 
+  // trailing log writes from both cores in turn, one RAS event a cycle
+  longint flood_left;
+  int flood_pair[2];
+  int flood_flight[2];
+  longint flood_seen;
+
   // progress and statistics
   longint verified_records[2];
   longint verified_regs[2];
@@ -117,6 +123,7 @@
       drained_delay[c] = 1;
       log_pm[c] = 1000;
       oversize_pair[c] = -1;
+      flood_pair[c] = -1;
     end
   endfunction
 
diff -ruN a/tb/rcu_tb_pkg.sv b/tb/rcu_tb_pkg.sv
--- a/tb/rcu_tb_pkg.sv
+++ b/tb/rcu_tb_pkg.sv
@@ -10,6 +10,11 @@
   localparam int RESERVE_LANE_MAX = 13;
   localparam int RESERVE_PAIR_MAX = 10;
 
+  // Trailing log writes of one core in flight
+  // Three stay below the depth of the unit's RAS queue of a log port, which
+  // must never overflow, and still give one event a cycle from both cores.
+  localparam int FLOOD_FLIGHT = 3;
+
   // Core ports as the bench sees them
   typedef struct packed {
     logic [15:0] ret_crd;
diff -ruN a/tb/rcu_tb_runs.svh b/tb/rcu_tb_runs.svh
--- a/tb/rcu_tb_runs.svh
+++ b/tb/rcu_tb_runs.svh
@@ -419,6 +419,41 @@
   write_ctrl(4'b1111, 4'b1010);
   wait_verified(3, 600);
   quiesce(4'hF);
+  saturate_count();
+endtask
+
+// Saturate the recovered half of ERR_COUNT, clear it and count again
+// The pairs rest, and trailing log writes give one event a cycle, so the
+// run grows by about 65,600 cycles.
+task automatic saturate_count();
+  longint events;
+  reg_check(REG_ERR_COUNT);
+  if (LANES < 8 && env.model.counts[0].fatal == 0)
+    env.error("ERR_COUNT: no uncorrectable event before the clear");
+  watchdog_limit = watchdog_limit + 80000;
+  events = 65535 - env.model.counts[0].recovered + 3;
+  env.info($sformatf("%0d trailing log writes to saturate ERR_COUNT", events));
+  flood_start(events);
+  flood_wait();
+  reg_check(REG_ERR_COUNT);
+  reg_check(REG_ERR_INFO);
+
+  // clear with the events going on, so that one falls in the clear's cycle
+  flood_start(80);
+  cycles(10);
+  reg_write(REG_ERR_COUNT, 32'hFFFF_FFFF);
+  if (env.flood_left == 0)
+    env.error("trailing log writes ended before the ERR_COUNT write completed");
+  flood_wait();
+  reg_check(REG_ERR_COUNT);
+  env.info($sformatf("ERR_COUNT %h after the clear", env.model.count_word(env.model.counts[0])));
+  reg_check(REG_ERR_INFO);
+
+  // count again from the cleared value, past the low byte
+  // Crossing 0x00FF shows a full flag that the clear left set.
+  flood_start(300);
+  flood_wait();
+  reg_check(REG_ERR_COUNT);
 endtask
 
 // Writes and reads of REGION 2 addressed during a reset and just after it
@@ -469,6 +504,7 @@
   int id;
   int id_other;
   longint mark;
+  string order;
   case_address_in_reset(0);
   case_address_in_reset(1);
   start_all(4'b0110, 5, 2);
@@ -533,6 +569,29 @@
   wait_ahb(id);
   cycles(100);
 
+  // hclk reset in the data phase of an ERR_COUNT write, with an event every cycle
+  // The clear may act before the reset and again after it, so the count
+  // holds the events since either clear.
+  flood_start(160);
+  cycles(10);
+  id = ahb.push(1, 1, REG_ERR_COUNT, 32'h5A5A_A5A5);
+  hcycles(2);
+  hclk_reset(5);
+  if (ahb.is_done(id))
+    env.error("ERR_COUNT write completed before the hclk reset");
+  mark = env.flood_seen;
+  hcycles(3);
+  env.hclk_reset = 0;
+  wait_ahb(id);
+  if (env.flood_left == 0)
+    env.error("trailing log writes ended before the ERR_COUNT write completed");
+  flood_wait();
+  reg_check(REG_ERR_COUNT);
+  mark = env.flood_seen - mark;
+  order = env.model.counts[0].recovered <= mark ? "after" : "before";
+  env.info($sformatf("ERR_COUNT %h with %0d events since hrst_n rose: the last clear acted %s it",
+                     env.model.count_word(env.model.counts[0]), mark, order));
+
   // clk reset during a recovery
   env.add_fault(1, 1, trail_of(1).next_count[1] + 20, FAULT_DATA);
   mark_cycle = env.cycle;
@@ -675,6 +734,24 @@
   recover(2, 1, FAULT_DATA);
   reg_check(REG_ERR_INFO);
 
+  // ERR_CLEAR with every bit set keeps ERR_COUNT
+  if (env.model.count_word(env.model.counts[0]) == 0)
+    env.error("ERR_COUNT zero before the ERR_CLEAR write");
+  reg_write(REG_ERR_CLEAR, 32'hFFFF_FFFF);
+  env.model.clear_error();
+  reg_check(REG_ERR_INFO);
+  reg_check(REG_ERR_COUNT);
+
+  // a write of zero to ERR_COUNT clears it and keeps ERR_INFO
+  env.trail_log_tid[0] = 1;
+  env.trail_log_seq[0] = 12'h321;
+  env.trail_log_req[0] = 1;
+  cycles(40);
+  reg_check(REG_ERR_INFO);
+  reg_write(REG_ERR_COUNT, 32'h0);
+  reg_check(REG_ERR_COUNT);
+  reg_check(REG_ERR_INFO);
+
   // move pair 0 to lead on core B
   write_ctrl(4'b1110, 4'b1010);
   write_ctrl(4'b1110, 4'b1011);
diff -ruN a/tb/rcu_tb_scoreboard.svh b/tb/rcu_tb_scoreboard.svh
--- a/tb/rcu_tb_scoreboard.svh
+++ b/tb/rcu_tb_scoreboard.svh
@@ -410,7 +410,8 @@
         ras.delete(found);
         ras_events++;
         env.model.log_error(e.cls, e.pair, e.seq);
-        env.info($sformatf("RAS event class %0d pair %0d", e.cls, e.pair));
+        if (!flood_event(e))
+          env.info($sformatf("RAS event class %0d pair %0d", e.cls, e.pair));
       end
     end
 
@@ -427,6 +428,20 @@
       env.error("ras_fatal high without an uncorrectable event");
   endfunction
 
+  // Take an event of the back-to-back trailing log writes, with a line every 8,192
+  function bit flood_event(ras_exp_t e);
+    for (int c = 0; c < 2; c++)
+      if (env.flood_flight[c] > 0 && e.cls == RAS_PROTOCOL && e.pair == env.flood_pair[c]) begin
+        env.flood_flight[c]--;
+        env.flood_seen++;
+        env.progress();
+        if (env.flood_seen % 8192 == 0)
+          env.info($sformatf("%0d events of trailing log writes", env.flood_seen));
+        return 1;
+      end
+    return 0;
+  endfunction
+
   function bit fatal_expected();
     foreach (ras[i])
       if (ras[i].cls >= RAS_CKPT_PARITY)
diff -ruN a/tb/vidalia_rcu_tb.sv b/tb/vidalia_rcu_tb.sv
--- a/tb/vidalia_rcu_tb.sv
+++ b/tb/vidalia_rcu_tb.sv
@@ -272,8 +272,15 @@
   endtask
 
   // Read a register and compare it with the model
+  // ERR_COUNT may match one of several values after a clear.
   task automatic reg_check(bit [7:0] addr, bit [31:0] mask = 32'hFFFF_FFFF);
     bit [31:0] value;
+    if (addr == REG_ERR_COUNT) begin
+      reg_get(addr, value);
+      if (!env.model.take_count(value, mask))
+        env.error($sformatf("ERR_COUNT %h, expected %s (mask %h)", value, env.model.count_text(), mask));
+      return;
+    end
     value = env.model.read_reg(addr, expected_states(), expected_start_phase(), 0);
     reg_read(addr, value, mask);
   endtask
@@ -343,6 +350,28 @@
     env.model.clear_error();
   endtask
 
+  // Send trailing log writes from both cores in turn, one RAS event a cycle
+  // Each core writes for the lowest enabled pair that leads on the other core.
+  task automatic flood_start(longint events);
+    for (int c = 0; c < 2; c++) begin
+      env.flood_pair[c] = -1;
+      for (int p = PAIRS - 1; p >= 0; p--)
+        if (env.model.pairs[p].enabled && env.model.pairs[p].lead_core() != c)
+          env.flood_pair[c] = p;
+    end
+    env.flood_left = events;
+  endtask
+
+  // Wait until every trailing log write sent is reported
+  task automatic flood_wait();
+    longint start;
+    int limit;
+    start = env.cycle;
+    limit = 2 * int'(env.flood_left) + 200;
+    while ((env.flood_left > 0 || env.flood_flight[0] > 0 || env.flood_flight[1] > 0) && !env.finished)
+      tick(start, limit, "events of the trailing log writes");
+  endtask
+
   // Run until pair p has verified count, or fail
   task automatic wait_verified(int p, longint count, int timeout = 20000);
     longint start;
