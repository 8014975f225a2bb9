// Vidalia-RCU reference model

`timescale 1ns / 1ps

package rcu_model_pkg;

  localparam int PAIRS = 4;
  localparam int REGS = 64;
  localparam int START_RECORDS = 64;

  // record kinds
  localparam int KIND_NONE = 0;
  localparam int KIND_REG = 1;
  localparam int KIND_STORE = 2;

  // pair states as STATUS reports them
  localparam int STATE_DISABLED = 0;
  localparam int STATE_RUNNING = 1;
  localparam int STATE_RECOVERY = 2;
  localparam int STATE_STOPPED = 3;

  // RAS classes
  localparam int RAS_MISMATCH = 1;
  localparam int RAS_PARITY = 2;
  localparam int RAS_PROTOCOL = 3;
  localparam int RAS_CKPT_PARITY = 4;
  localparam int RAS_START_PHASE = 5;
  localparam int RAS_MBIST = 6;

  // register offsets
  localparam bit [7:0] REG_ID = 8'h00;
  localparam bit [7:0] REG_CTRL = 8'h04;
  localparam bit [7:0] REG_STATUS = 8'h08;
  localparam bit [7:0] REG_REGION = 8'h10;
  localparam bit [7:0] REG_VERIFIED = 8'h20;
  localparam bit [7:0] REG_ERR_INFO = 8'h30;
  localparam bit [7:0] REG_ERR_CLEAR = 8'h34;
  localparam bit [7:0] REG_ERR_COUNT = 8'h38;
  localparam bit [7:0] REG_MBIST_STATUS = 8'h40;
  localparam bit [7:0] REG_MBIST_FAIL0 = 8'h44;
  localparam bit [7:0] REG_MBIST_FAIL1 = 8'h48;
  localparam bit [31:0] ID_VALUE = 32'h5243_0002;

  typedef bit [127:0] rec_t;

  // ERR_COUNT halves
  typedef struct {
    int recovered;
    int fatal;
  } count_t;
  typedef int int_array_t[PAIRS];

  // Record fields

  function automatic rec_t rec_pack(int kind, bit [11:0] seq, bit [63:0] data,
                                    bit [39:0] addr, bit [7:0] mask);
    rec_t r;
    r = '0;
    r[63:0] = data;
    r[103:64] = addr;
    r[111:104] = mask;
    r[113:112] = kind[1:0];
    r[127:116] = seq;
    return r;
  endfunction

  function automatic int rec_kind(rec_t r);
    return int'(r[113:112]);
  endfunction

  function automatic bit [63:0] rec_data(rec_t r);
    return r[63:0];
  endfunction

  function automatic bit [39:0] rec_addr(rec_t r);
    return r[103:64];
  endfunction

  function automatic int rec_dest(rec_t r);
    return int'(r[69:64]);
  endfunction

  function automatic bit [7:0] rec_mask(rec_t r);
    return r[111:104];
  endfunction

  // Even parity, one bit per 32-bit word
  function automatic bit [3:0] rec_parity(rec_t r);
    bit [3:0] p;
    for (int j = 0; j < 4; j++)
      p[j] = ^r[32*j +: 32];
    return p;
  endfunction

  // Word under a byte mask
  function automatic bit [63:0] merge_word(bit [63:0] old_word, bit [63:0] data, bit [7:0] mask);
    bit [63:0] w;
    w = old_word;
    for (int b = 0; b < 8; b++)
      if (mask[b])
        w[8*b +: 8] = data[8*b +: 8];
    return w;
  endfunction

  // Stateless hash for the programs
  function automatic bit [63:0] mix64(bit [63:0] x);
    bit [63:0] z;
    z = x + 64'h9E37_79B9_7F4A_7C15;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  // Small generator for the bench's own choices
  class rcu_rng;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = mix64(seed) | 64'h1;
    endfunction

    function bit [63:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return mix64(state);
    endfunction

    function int below(int n);
      if (n <= 1)
        return 0;
      return int'(next() % 64'(n));
    endfunction

    function int range(int lo, int hi);
      return lo + below(hi - lo + 1);
    endfunction

  endclass

  // Traffic mix of a pair after its start records
  class rcu_profile;
    int reg_per16 = 5;
    int store_per16 = 2;
    bit dest_random = 0;
    int addr_words = 32;
    bit full_mask = 0;
    bit [39:0] shared_addr = 40'hF0_0000_0040;
    int shared_per16 = 0;

    // destinations forced into some banks, register writes only in some check lanes
    // (bit l of reg_lanes for check lane l, that is sequence mod LANES)
    int dest_and = 63;
    int dest_or = 0;
    bit [7:0] reg_lanes = 8'h00;
    int lanes = 8;

    // records of chosen numbers, by kind, destination or word
    int forced_kind[longint];
    int forced_dest[longint];
    bit [39:0] forced_addr[longint];
    bit [7:0] forced_mask[longint];

    function void force_reg(longint count, int dest);
      forced_kind[count] = KIND_REG;
      forced_dest[count] = dest;
    endfunction

    function void force_store(longint count, bit [39:0] addr, bit [7:0] mask);
      forced_kind[count] = KIND_STORE;
      forced_addr[count] = addr;
      forced_mask[count] = mask;
    endfunction

    function void force_none(longint count);
      forced_kind[count] = KIND_NONE;
    endfunction

    function void unforce();
      forced_kind.delete();
      forced_dest.delete();
      forced_addr.delete();
      forced_mask.delete();
      dest_and = 63;
      dest_or = 0;
      reg_lanes = 8'h00;
    endfunction
  endclass

  // Memory words of one core's L2
  class rcu_memory;
    bit [63:0] words[bit [39:0]];

    function bit [63:0] read(bit [39:0] addr);
      return words.exists(addr) ? words[addr] : 64'h0;
    endfunction
  endclass

  // Drained store, as the leading core's L2 logged it
  typedef struct {
    longint count;
    bit [11:0] seq;
    bit [39:0] addr;
    bit [63:0] prior;
    bit [63:0] value;
    longint cycle;
  } drain_t;

  // Replay word expected on the leading core
  typedef struct {
    bit [39:0] addr;
    bit [63:0] data;
    longint count;
  } replay_t;

  // Verdict that a trailing group must produce
  typedef struct {
    bit expect_verdict;
    bit mismatch;
    bit [11:0] seq;
    longint last_count;
    longint r_count;
    int pair;
    int dir;
    int ras_class;
    bit unrecoverable;
    int records;
    int regs;
  } verdict_t;

  // Recovery, from its mismatch verdict to its last restore beat
  typedef struct {
    int pair;
    int dir;
    int life;
    longint r_count;
    bit [11:0] r_seq;
    longint verdict_cycle;
    bit unrecoverable;
    bit started;
    bit replay_done;
    int beats;
    replay_t replay[$];
    bit [63:0] regs[REGS];
  } recovery_t;

  // One pair: program, verify point and architectural state
  class rcu_pair_model;
    int pair;
    int life;
    bit enabled;
    bit lead_b;
    int state;
    longint verified;
    longint halted_at;
    rcu_profile profile;
    bit [63:0] seed;
    rec_t cache[longint];
    rec_t lead_rec[longint];
    int lead_poison[longint];
    bit [63:0] regs[REGS];
    drain_t drains[$];
    longint stepping_dest;

    function new(int p, bit [63:0] s);
      pair = p;
      seed = s;
      profile = new;
      life = 0;
      enabled = 0;
      lead_b = 0;
      state = STATE_DISABLED;
      verified = -1;
      halted_at = -1;
      for (int i = 0; i < REGS; i++)
        regs[i] = '0;
    endfunction

    // Leading core of the pair: 0 = A, 1 = B
    function int lead_core();
      return lead_b ? 1 : 0;
    endfunction

    function int dir();
      return lead_b ? 1 : 0;
    endfunction

    // Start a new life at sequence 0
    function void start();
      life++;
      cache.delete();
      lead_rec.delete();
      lead_poison.delete();
      drains.delete();
      verified = -1;
      halted_at = -1;
      state = STATE_RUNNING;
    endfunction

    // Record number count of the current life
    function rec_t record(longint count);
      bit [63:0] h;
      bit [63:0] h2;
      int pick;
      int kind;
      bit [63:0] data;
      bit [39:0] addr;
      bit [7:0] mask;
      int dest;
      if (cache.exists(count))
        return cache[count];
      h = mix64(seed ^ (64'(pair) << 56) ^ (64'(life) << 40) ^ 64'(count));
      h2 = mix64(h ^ 64'h5A5A_0F0F_3C3C_9696);
      data = h2;
      addr = '0;
      mask = '0;
      if (count < START_RECORDS) begin
        kind = KIND_REG;
        addr[5:0] = 6'(count);
      end
      else begin
        pick = int'(h[3:0]);
        if (pick < profile.reg_per16)
          kind = KIND_REG;
        else if (pick < profile.reg_per16 + profile.store_per16)
          kind = KIND_STORE;
        else
          kind = KIND_NONE;
        if (profile.reg_lanes != 0)
          kind = profile.reg_lanes[count % profile.lanes] ? KIND_REG : KIND_NONE;
        if (profile.forced_kind.exists(count))
          kind = profile.forced_kind[count];
        if (kind == KIND_REG) begin
          if (profile.forced_dest.exists(count))
            dest = profile.forced_dest[count];
          else if (profile.dest_random)
            dest = (int'(h[21:16]) & profile.dest_and) | profile.dest_or;
          else begin
            dest = (int'(stepping_dest % REGS) & profile.dest_and) | profile.dest_or;
            stepping_dest++;
          end
          addr[5:0] = 6'(dest);
        end
        else if (kind == KIND_STORE) begin
          if (profile.forced_addr.exists(count))
            addr = profile.forced_addr[count];
          else if (profile.shared_per16 > int'(h[27:24]))
            addr = profile.shared_addr;
          else
            addr = {4'h0, 8'(pair), 8'h0, 20'(h[47:32] % 16'(profile.addr_words))};
          if (profile.forced_mask.exists(count))
            mask = profile.forced_mask[count];
          else
            mask = profile.full_mask ? 8'hFF : (h[55:48] == 0 ? 8'h01 : h[55:48]);
        end
        else begin
          addr = '0;
          data = '0;
        end
      end
      cache[count] = rec_pack(kind, 12'(count), data, addr, mask);
      return cache[count];
    endfunction

    // Drop program records that can no longer be sent
    function void prune(longint below);
      longint keys[$];
      foreach (cache[k])
        if (k < below)
          keys.push_back(k);
      foreach (keys[i]) begin
        cache.delete(keys[i]);
        if (lead_rec.exists(keys[i]))
          lead_rec.delete(keys[i]);
        if (lead_poison.exists(keys[i]))
          lead_poison.delete(keys[i]);
      end
    endfunction
  endclass

  // The unit at transaction level
  class rcu_model;
    rcu_pair_model pairs[PAIRS];
    bit [63:0] seed;
    int lanes;

    // configuration in force
    bit [3:0] cfg_enable;
    bit [3:0] cfg_lead_b;
    bit [31:0] cfg_region[PAIRS];

    // error log
    bit err_valid;
    int err_class;
    int err_pair;
    bit [11:0] err_seq;
    bit ras_fatal;

    // ERR_COUNT values that a read may return
    // An event on ras_ while a write to ERR_COUNT crosses may be counted before
    // or after the clear, so each such event adds a candidate.
    count_t counts[$];
    count_t cleared[$];
    bit clearing;

    // MBIST results
    bit mbist_done;
    bit mbist_fail;
    bit [43:0] mbist_fail_map;

    // memory at the verified point, per leading core
    rcu_memory arch_mem[2];

    recovery_t recoveries[$];
    bit mbist_mode;

    function new(bit [63:0] s, int lane_count);
      seed = s;
      lanes = lane_count;
      for (int p = 0; p < PAIRS; p++) begin
        pairs[p] = new(p, s);
        pairs[p].profile.lanes = lane_count;
      end
      for (int c = 0; c < 2; c++)
        arch_mem[c] = new;
      reset();
    endfunction

    // Register defaults after a clk reset
    function void reset();
      cfg_enable = '0;
      cfg_lead_b = '0;
      for (int p = 0; p < PAIRS; p++) begin
        cfg_region[p] = region_word(7'(32 * p), 2'd1, 9'(128 * p), 2'd1);
        pairs[p].enabled = 0;
        pairs[p].lead_b = 0;
        pairs[p].state = STATE_DISABLED;
        pairs[p].verified = -1;
      end
      err_valid = 0;
      err_class = 0;
      err_pair = 0;
      err_seq = '0;
      counts = '{'{0, 0}};
      cleared.delete();
      clearing = 0;
      ras_fatal = 0;
      mbist_done = 0;
      mbist_fail = 0;
      mbist_fail_map = '0;
      recoveries.delete();
    endfunction

    function bit [31:0] region_word(bit [6:0] slack_base, bit [1:0] slack_code,
                                    bit [8:0] log_base, bit [1:0] log_code);
      bit [31:0] w;
      w = '0;
      w[6:0] = slack_base;
      w[9:8] = slack_code;
      w[24:16] = log_base;
      w[29:28] = log_code;
      return w;
    endfunction

    function int slack_rows(int p);
      return 16 << cfg_region[p][9:8];
    endfunction

    function int slack_entries(int p);
      return slack_rows(p) * lanes;
    endfunction

    function int log_entries(int p);
      return 64 << cfg_region[p][29:28];
    endfunction

    // Configuration writes

    function void write_ctrl(bit [31:0] value);
      bit [3:0] new_enable;
      new_enable = value[3:0];
      for (int p = 0; p < PAIRS; p++) begin
        if (!cfg_enable[p] && !new_enable[p])
          cfg_lead_b[p] = value[4+p];
        pairs[p].lead_b = cfg_lead_b[p];
      end
      for (int p = 0; p < PAIRS; p++) begin
        if (new_enable[p] && !cfg_enable[p]) begin
          pairs[p].enabled = 1;
          pairs[p].lead_b = value[4+p];
          cfg_lead_b[p] = value[4+p];
          if (!mbist_mode)
            start_pair(p);
        end
        else if (!new_enable[p] && cfg_enable[p]) begin
          pairs[p].enabled = 0;
          pairs[p].state = STATE_DISABLED;
          drop_recoveries(p);
        end
      end
      cfg_enable = new_enable;
    endfunction

    function void write_region(int p, bit [31:0] value);
      if (!cfg_enable[p]) begin
        cfg_region[p] = '0;
        cfg_region[p][6:0] = value[6:0];
        cfg_region[p][9:8] = value[9:8];
        cfg_region[p][24:16] = value[24:16];
        cfg_region[p][29:28] = value[29:28];
      end
    endfunction

    function void start_pair(int p);
      pairs[p].start();
      pairs[p].stepping_dest = 0;
    endfunction

    function void drop_recoveries(int p);
      for (int i = recoveries.size() - 1; i >= 0; i--)
        if (recoveries[i].pair == p)
          recoveries.delete(i);
    endfunction

    // MBIST mode, entered and left in a clk reset that has disabled every pair
    function void set_mbist_mode(bit on);
      mbist_mode = on;
    endfunction

    // Expected register read
    function bit [31:0] read_reg(bit [7:0] offset, int_array_t pair_state, bit [3:0] start_phase,
                                 bit mbist_running);
      bit [31:0] v;
      v = '0;
      case (offset)
        REG_ID: v = ID_VALUE;
        REG_CTRL: v = {24'h0, cfg_lead_b, cfg_enable};
        REG_STATUS: begin
          for (int p = 0; p < PAIRS; p++) begin
            v[2*p +: 2] = 2'(pair_state[p]);
            v[8+p] = start_phase[p];
          end
        end
        REG_ERR_INFO: v = {14'h0, err_seq, 2'(err_pair), 3'(err_class), err_valid};
        REG_ERR_COUNT: v = count_word(counts[0]);
        REG_MBIST_STATUS: v = {29'h0, mbist_running, mbist_fail, mbist_done};
        REG_MBIST_FAIL0: v = mbist_fail_map[31:0];
        REG_MBIST_FAIL1: v = {20'h0, mbist_fail_map[43:32]};
        default: begin
          if (offset >= REG_REGION && offset < REG_REGION + 16)
            v = cfg_region[(offset - REG_REGION) >> 2];
          else if (offset >= REG_VERIFIED && offset < REG_VERIFIED + 16)
            v = {20'h0, verified_seq((offset - REG_VERIFIED) >> 2)};
        end
      endcase
      return v;
    endfunction

    // Offsets that answer OKAY, and whether they take writes
    function bit reg_mapped(bit [7:0] offset);
      if (offset[1:0] != 2'b00)
        return 0;
      case (offset)
        REG_ID, REG_CTRL, REG_STATUS, REG_ERR_INFO, REG_ERR_CLEAR, REG_ERR_COUNT,
        REG_MBIST_STATUS, REG_MBIST_FAIL0, REG_MBIST_FAIL1: return 1;
        default: return (offset >= REG_REGION && offset < REG_REGION + 16) ||
                        (offset >= REG_VERIFIED && offset < REG_VERIFIED + 16);
      endcase
    endfunction

    function bit reg_writable(bit [7:0] offset);
      return offset == REG_CTRL || offset == REG_ERR_CLEAR || offset == REG_ERR_COUNT ||
             (offset >= REG_REGION && offset < REG_REGION + 16);
    endfunction


    function bit [11:0] verified_seq(int p);
      return 12'(pairs[p].verified);
    endfunction

    // Error log and counters; for classes 2 and 3 on the retire link, seq is the sequence
    // expected for the first record of the group ("Vidalia-RCU interface", section Errors)
    function void log_error(int cls, int p, bit [11:0] seq);
      if (!err_valid) begin
        err_valid = 1;
        err_class = cls;
        err_pair = p;
        err_seq = seq;
      end
      count_event(cls > RAS_PROTOCOL);
      if (cls > RAS_PROTOCOL)
        ras_fatal = 1;
    endfunction

    // Event dropped at its full source queue: counted, not captured
    function void count_dropped(int cls);
      count_event(cls > RAS_PROTOCOL);
    endfunction

    // Count one event in its half, saturating at 0xFFFF
    function void count_event(bit fatal);
      if (clearing) begin
        // a clear in the event's own cycle counts the event after it
        cleared.push_back('{0, 0});
        for (int i = 0; i < cleared.size(); i++)
          cleared[i] = bump(cleared[i], fatal);
      end
      else
        for (int i = 0; i < counts.size(); i++)
          counts[i] = bump(counts[i], fatal);
    endfunction

    function count_t bump(count_t c, bit fatal);
      if (fatal && c.fatal < 65535)
        c.fatal++;
      else if (!fatal && c.recovered < 65535)
        c.recovered++;
      return c;
    endfunction

    function bit [31:0] count_word(count_t c);
      return {16'(c.fatal), 16'(c.recovered)};
    endfunction

    // Write to ERR_COUNT, from its data phase to its response
    // An hclk reset in the data phase can repeat the clear before the
    // response, and the last clear sets the count, so the window covers both.
    function void count_clear_begin();
      clearing = 1;
      cleared.delete();
    endfunction

    function void count_clear_end();
      if (!clearing)
        return;
      cleared.push_back('{0, 0});
      counts.delete();
      foreach (cleared[i])
        if (!count_known(cleared[i]))
          counts.push_back(cleared[i]);
      cleared.delete();
      clearing = 0;
    endfunction

    function bit count_known(count_t c);
      foreach (counts[i])
        if (counts[i].recovered == c.recovered && counts[i].fatal == c.fatal)
          return 1;
      return 0;
    endfunction

    // Check an ERR_COUNT read and keep the candidates it matches
    function bit take_count(bit [31:0] value, bit [31:0] mask);
      count_t kept[$];
      foreach (counts[i])
        if (((count_word(counts[i]) ^ value) & mask) == 0)
          kept.push_back(counts[i]);
      if (kept.size() == 0)
        return 0;
      counts = kept;
      return 1;
    endfunction

    function string count_text();
      string s;
      s = "";
      foreach (counts[i])
        if (i < 8)
          s = {s, i == 0 ? "" : ", ", $sformatf("%h", count_word(counts[i]))};
      if (counts.size() > 8)
        s = {s, $sformatf(" or %0d more", counts.size() - 8)};
      return s;
    endfunction

    function void clear_error();
      err_valid = 0;
      err_class = 0;
      err_pair = 0;
      err_seq = '0;
    endfunction

    // Leading group written into the slack
    function void lead_group(int p, longint first, rec_t recs[$], int poison[$]);
      foreach (recs[i]) begin
        pairs[p].lead_rec[first + i] = recs[i];
        pairs[p].lead_poison[first + i] = poison[i];
      end
    endfunction

    // Verdict of a trailing group; updates the verify point
    function verdict_t trail_group(int p, longint first, rec_t recs[$], int poison[$],
                                   bit protocol);
      verdict_t v;
      rcu_pair_model pm;
      bit bad;
      int cls;
      pm = pairs[p];
      v.pair = p;
      v.dir = pm.dir();
      v.last_count = first + recs.size() - 1;
      v.expect_verdict = 0;
      v.mismatch = 0;
      v.unrecoverable = 0;
      v.ras_class = 0;
      v.r_count = -1;
      v.records = recs.size();
      v.regs = 0;
      v.seq = '0;
      if (pm.halted_at >= 0 || pm.state != STATE_RUNNING || !pm.enabled || mbist_mode)
        return v;
      v.expect_verdict = 1;
      bad = 0;
      cls = RAS_MISMATCH;
      foreach (recs[i]) begin
        longint c;
        c = first + i;
        if (!pm.lead_rec.exists(c)) begin
          bad = 1;
          cls = RAS_PROTOCOL;
        end
        else if (pm.lead_poison[c] != 0) begin
          bad = 1;
          if (cls == RAS_MISMATCH)
            cls = pm.lead_poison[c];
        end
        else if (poison[i] != 0) begin
          bad = 1;
          if (cls == RAS_MISMATCH)
            cls = poison[i];
        end
        else if (pm.lead_rec[c] != recs[i])
          bad = 1;
      end
      if (protocol) begin
        bad = 1;
        cls = RAS_PROTOCOL;
      end
      if (!bad) begin
        foreach (recs[i]) begin
          rec_t r;
          r = pm.lead_rec[first + i];
          if (rec_kind(r) == KIND_REG) begin
            pm.regs[rec_dest(r)] = rec_data(r);
            v.regs++;
          end
          else if (rec_kind(r) == KIND_STORE)
            arch_store(pm.lead_core(), rec_addr(r), rec_data(r), rec_mask(r));
        end
        pm.verified = v.last_count;
        v.seq = 12'(v.last_count);
        return v;
      end
      v.mismatch = 1;
      v.r_count = pm.verified + 1;
      v.seq = 12'(v.r_count);
      v.ras_class = cls;
      pm.halted_at = v.r_count;
      v.unrecoverable = pm.verified < START_RECORDS - 1;
      return v;
    endfunction

    function void arch_store(int core, bit [39:0] addr, bit [63:0] data, bit [7:0] mask);
      bit [63:0] old_word;
      old_word = arch_mem[core].read(addr);
      arch_mem[core].words[addr] = merge_word(old_word, data, mask);
    endfunction

    // Mismatch verdict seen at the pins: queue the recovery
    function void begin_recovery(verdict_t v, longint cycle);
      recovery_t rc;
      rcu_pair_model pm;
      pm = pairs[v.pair];
      rc.pair = v.pair;
      rc.dir = v.dir;
      rc.life = pm.life;
      rc.r_count = v.r_count;
      rc.r_seq = v.seq;
      rc.verdict_cycle = cycle;
      rc.unrecoverable = v.unrecoverable;
      rc.started = 0;
      rc.replay_done = 0;
      rc.beats = 0;
      for (int i = 0; i < REGS; i++)
        rc.regs[i] = pm.regs[i];
      if (v.unrecoverable) begin
        pm.state = STATE_STOPPED;
        return;
      end
      pm.state = STATE_RECOVERY;
      recoveries.push_back(rc);
    endfunction

    // Drained leading store reported by the L2
    function void on_drain(int p, longint count, bit [39:0] addr, bit [63:0] prior,
                           bit [63:0] value, longint cycle);
      drain_t d;
      d.count = count;
      d.seq = 12'(count);
      d.addr = addr;
      d.prior = prior;
      d.value = value;
      d.cycle = cycle;
      pairs[p].drains.push_back(d);
    endfunction

    // Replay list of a recovery, newest first, once the core has drained
    function void plan_replay(int index);
      rcu_pair_model pm;
      pm = pairs[recoveries[index].pair];
      recoveries[index].replay.delete();
      for (int i = pm.drains.size() - 1; i >= 0; i--) begin
        if (pm.drains[i].count >= recoveries[index].r_count) begin
          replay_t w;
          w.addr = pm.drains[i].addr;
          w.data = pm.drains[i].prior;
          w.count = pm.drains[i].count;
          recoveries[index].replay.push_back(w);
        end
      end
    endfunction

    // Restore beat i of a recovery
    function bit [255:0] restore_beat(int index, int beat);
      bit [255:0] d;
      for (int j = 0; j < 4; j++)
        d[64*j +: 64] = recoveries[index].regs[4*beat + j];
      return d;
    endfunction

    // Recovery finished: the pair runs again from r
    function void end_recovery(int index);
      rcu_pair_model pm;
      pm = pairs[recoveries[index].pair];
      pm.state = STATE_RUNNING;
      pm.halted_at = -1;
      pm.verified = recoveries[index].r_count - 1;
      pm.drains.delete();
      pm.lead_rec.delete();
      pm.lead_poison.delete();
      recoveries.delete(index);
    endfunction

    // Checkpoint parity error in the restore: the pair stops
    function void stop_recovery(int index);
      rcu_pair_model pm;
      pm = pairs[recoveries[index].pair];
      pm.state = STATE_STOPPED;
      recoveries.delete(index);
    endfunction

    // Oldest drain of the pair still in its ring
    function void free_verified_drains(int p);
      rcu_pair_model pm;
      pm = pairs[p];
      while (pm.drains.size() > 0 && pm.drains[0].count <= pm.verified)
        void'(pm.drains.pop_front());
    endfunction

    function int find_recovery(int p);
      foreach (recoveries[i])
        if (recoveries[i].pair == p)
          return i;
      return -1;
    endfunction
  endclass

endpackage
