// Pair states and recovery sequencer

module rcu_recovery (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  cfg_enable,
  input  logic [3:0]  cfg_lead_b,
  input  logic        mbist_mode,
  input  logic [1:0]  vrd_mm_valid,
  input  logic [3:0]  vrd_mm_pair,
  input  logic [23:0] vrd_mm_seq,
  input  logic [47:0] pair_verified,
  input  logic [3:0]  a_log_drained,
  input  logic [3:0]  b_log_drained,
  input  logic [7:0]  ckpt_busy,
  input  logic        replay_done,
  input  logic        restore_done,
  input  logic        restore_parity_err,
  output logic [3:0]  pair_run,
  output logic [3:0]  pair_clear,
  output logic [47:0] pair_restart_seq,
  output logic [3:0]  a_log_clear,
  output logic [3:0]  b_log_clear,
  output logic [3:0]  a_log_flush,
  output logic [3:0]  b_log_flush,
  output logic [3:0]  log_ring_reset,
  output logic        replay_start,
  output logic        replay_dir,
  output logic [1:0]  replay_pair,
  output logic [11:0] replay_from,
  output logic        restore_start,
  output logic        restore_dir,
  output logic [1:0]  restore_pair,
  output logic [7:0]  pair_state,
  output logic [3:0]  pair_start_phase,
  output logic        rec_ev_valid,
  output logic [2:0]  rec_ev_class,
  output logic [1:0]  rec_ev_pair,
  output logic [11:0] rec_ev_seq
);

  // Pair states, as STATUS shows them
  localparam logic [1:0] DISABLED = 2'd0;
  localparam logic [1:0] RUNNING = 2'd1;
  localparam logic [1:0] RECOVERY = 2'd2;
  localparam logic [1:0] STOPPED = 2'd3;

  // Sequencer steps
  typedef enum logic [2:0] {
    IDLE,
    QUEUE,
    REPLAY,
    RESTORE,
    RELEASE
  } step_t;

  localparam logic [2:0] CLASS_CHECKPOINT = 3'd4;
  localparam logic [2:0] CLASS_START = 3'd5;

  logic [1:0]  state [4];
  logic [1:0]  state_next [4];
  logic [3:0]  enabled;
  logic [3:0]  mismatch;
  logic [11:0] mismatch_seq [4];
  logic [3:0]  unrecoverable;
  logic [3:0]  enter;
  logic [3:0]  starting;
  logic [3:0]  flush;
  logic [3:0]  flush_next;
  logic [3:0]  drained;
  logic [3:0]  drained_seen;
  logic [3:0]  drained_next;
  logic [3:0]  arrive;
  logic [1:0]  clear_age [4];
  logic [3:0]  clear_settled;
  logic [3:0]  older [4];
  logic [3:0]  pending;
  logic [3:0]  oldest;
  logic [1:0]  oldest_pair;
  logic [3:0]  stop_pending;
  logic [5:0]  stop_seq [4];
  logic [1:0]  stop_pair;

  step_t       step;
  logic [1:0]  active_pair;
  logic        active_dir;
  logic        abandoned;
  logic        leaving;
  logic        parity_seen;
  logic        parity_event;
  logic        finish;
  logic        stop;
  logic        ring_reset_pulse;

  // Decode mismatch verdicts per pair
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      logic slot0;
      logic slot1;
      slot0 = vrd_mm_valid[0] && (vrd_mm_pair[1:0] == 2'(p));
      slot1 = vrd_mm_valid[1] && (vrd_mm_pair[3:2] == 2'(p));
      mismatch[p] = slot0 || slot1;
      mismatch_seq[p] = slot0 ? vrd_mm_seq[11:0] : vrd_mm_seq[23:12];
    end
  end

  // Classify each pair
  // A mismatch in the start phase has r at most 63; the r test covers the
  // cycle in which the start flag has not yet caught up with verified.
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      logic [11:0] verified;
      verified = pair_verified[12*p +: 12];
      enabled[p] = cfg_enable[p] && !mbist_mode;
      drained[p] = cfg_lead_b[p] ? b_log_drained[p] : a_log_drained[p];
      unrecoverable[p] = pair_start_phase[p] && (mismatch_seq[p][11:6] == 6'd0);
      starting[p] = (verified == 12'hFFF) || ((verified[11:6] == 6'd0) && (verified[5:0] != 6'd63));
    end
  end

  // Compute the next pair states
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      logic finish_this;
      logic stop_this;
      finish_this = finish && (active_pair == 2'(p));
      stop_this = stop && (active_pair == 2'(p));
      state_next[p] = state[p];
      enter[p] = 1'b0;
      if (!enabled[p]) begin
        state_next[p] = DISABLED;
      end
      else begin
        case (state[p])
          DISABLED: begin
            if (clear_settled[p]) begin
              state_next[p] = RUNNING;
            end
          end
          RUNNING: begin
            if (mismatch[p] && unrecoverable[p]) begin
              state_next[p] = STOPPED;
            end
            else if (mismatch[p]) begin
              state_next[p] = RECOVERY;
              enter[p] = 1'b1;
            end
          end
          RECOVERY: begin
            if (finish_this) begin
              state_next[p] = RUNNING;
            end
            else if (stop_this) begin
              state_next[p] = STOPPED;
            end
          end
          default: begin
            state_next[p] = STOPPED;
          end
        endcase
      end
    end
  end

  // Flush the leading core's log until it answers drained
  // Every pair in recovery flushes at once from the cycle after its verdict,
  // without waiting for the sequencer.
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      flush_next[p] = flush[p];
      drained_next[p] = drained_seen[p];
      arrive[p] = 1'b0;
      if (state_next[p] != RECOVERY) begin
        flush_next[p] = 1'b0;
        drained_next[p] = 1'b0;
      end
      else if (enter[p]) begin
        flush_next[p] = 1'b1;
      end
      else if (flush[p] && drained[p]) begin
        flush_next[p] = 1'b0;
        drained_next[p] = 1'b1;
        arrive[p] = 1'b1;
      end
    end
  end

  // Count the cycles since each clear rose
  // A pair leaves its clear no earlier than the fourth cycle, so that a group
  // sent just before the core saw a mismatch verdict still meets the clear
  // or the halted flag on its way. Only a disable and enable right after a
  // mismatch can come that close, since a recovery restores for 16 beats.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int p = 0; p < 4; p++) begin
        clear_age[p] <= 2'd3;
      end
    end
    else begin
      for (int p = 0; p < 4; p++) begin
        if (!pair_clear[p]) begin
          clear_age[p] <= 2'd0;
        end
        else if (!clear_settled[p]) begin
          clear_age[p] <= clear_age[p] + 2'd1;
        end
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      clear_settled[p] = clear_age[p] == 2'd3;
    end
  end

  // Pair state registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int p = 0; p < 4; p++) begin
        state[p] <= DISABLED;
        pair_restart_seq[12*p +: 12] <= 12'd0;
      end
      pair_start_phase <= 4'h0;
      flush <= 4'h0;
      drained_seen <= 4'h0;
    end
    else begin
      for (int p = 0; p < 4; p++) begin
        state[p] <= state_next[p];
        if (state_next[p] == DISABLED) begin
          pair_restart_seq[12*p +: 12] <= 12'd0;
        end
        else if (state[p] == RUNNING && mismatch[p]) begin
          pair_restart_seq[12*p +: 12] <= mismatch_seq[p];
        end
        if (state_next[p] == DISABLED) begin
          pair_start_phase[p] <= 1'b0;
        end
        else if (state[p] == DISABLED) begin
          pair_start_phase[p] <= 1'b1;
        end
        else if (!starting[p]) begin
          pair_start_phase[p] <= 1'b0;
        end
      end
      flush <= flush_next;
      drained_seen <= drained_next;
    end
  end

  // Register the state outputs and the clears
  // The trailing core's log clear stays asserted; the leading core's is
  // asserted in recovery only from drained on, because verified stores that
  // still drain need log credits.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_run <= 4'h0;
      pair_clear <= 4'hF;
      pair_state <= 8'h00;
      a_log_clear <= 4'hF;
      b_log_clear <= 4'hF;
      a_log_flush <= 4'h0;
      b_log_flush <= 4'h0;
      log_ring_reset <= 4'hF;
    end
    else begin
      for (int p = 0; p < 4; p++) begin
        logic live;
        logic lead_clear;
        live = (state_next[p] == RUNNING) || (state_next[p] == RECOVERY);
        lead_clear = !live || drained_next[p];
        pair_run[p] <= state_next[p] == RUNNING;
        pair_clear[p] <= state_next[p] != RUNNING;
        pair_state[2*p +: 2] <= state_next[p];
        a_log_clear[p] <= cfg_lead_b[p] || lead_clear;
        b_log_clear[p] <= !cfg_lead_b[p] || lead_clear;
        a_log_flush[p] <= flush_next[p] && !cfg_lead_b[p];
        b_log_flush[p] <= flush_next[p] && cfg_lead_b[p];
        log_ring_reset[p] <= !live || (ring_reset_pulse && (active_pair == 2'(p)));
      end
    end
  end

  // Order pending recoveries by the arrival of drained
  // older[p][q] is set when p's drained came before q's. Two in one cycle
  // take the lower pair first. The order of the verdicts is not used: a pair
  // still draining may wait for a word that a later pair holds.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int p = 0; p < 4; p++) begin
        older[p] <= 4'h0;
      end
    end
    else begin
      for (int p = 0; p < 4; p++) begin
        for (int q = 0; q < 4; q++) begin
          if (p != q) begin
            if (arrive[p] && arrive[q]) begin
              older[p][q] <= p < q;
            end
            else if (arrive[p]) begin
              older[p][q] <= 1'b0;
            end
            else if (arrive[q]) begin
              older[p][q] <= 1'b1;
            end
          end
        end
      end
    end
  end

  // A pair that leaves recovery at this edge is not pending any more,
  // although its state and drained flag still show it.
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      pending[p] = (state[p] == RECOVERY) && drained_seen[p] && (state_next[p] == RECOVERY);
    end
    for (int p = 0; p < 4; p++) begin
      oldest[p] = pending[p];
      for (int q = 0; q < 4; q++) begin
        if (p != q && pending[q] && !older[p][q]) begin
          oldest[p] = 1'b0;
        end
      end
    end
    oldest_pair = 2'd0;
    for (int p = 3; p >= 0; p--) begin
      if (oldest[p]) begin
        oldest_pair = 2'(p);
      end
    end
  end

  // Recovery sequencer, one drained pair at a time
  // A disabled pair abandons its recovery, but a replay or restore already
  // started is waited for, so the next recovery finds both engines idle.
  // MBIST mode does not wait for the restore, since the checkpoint may not
  // finish it then, and no pair can reach a recovery within its 16 beats.
  // The abandoned flag lags the pair's state by one edge, so a step that
  // would start at the edge where the pair leaves recovery also checks
  // leaving.
  assign finish = step == RELEASE;
  assign leaving = state_next[active_pair] != RECOVERY;
  assign stop = (step == RESTORE) && restore_done && !abandoned && (parity_seen || restore_parity_err);
  assign parity_event = (step == RESTORE) && restore_parity_err && !parity_seen && !abandoned;
  assign ring_reset_pulse = (step == RESTORE) && restore_done && !abandoned && !parity_seen && !restore_parity_err;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= IDLE;
      active_pair <= 2'd0;
      active_dir <= 1'b0;
      abandoned <= 1'b0;
      parity_seen <= 1'b0;
      replay_start <= 1'b0;
      restore_start <= 1'b0;
    end
    else begin
      replay_start <= 1'b0;
      restore_start <= 1'b0;
      if (step != IDLE && state_next[active_pair] != RECOVERY && !finish && !stop) begin
        abandoned <= 1'b1;
      end
      case (step)
        IDLE: begin
          abandoned <= 1'b0;
          parity_seen <= 1'b0;
          if (|pending) begin
            active_pair <= oldest_pair;
            active_dir <= cfg_lead_b[oldest_pair];
            step <= QUEUE;
          end
        end
        QUEUE: begin
          if (abandoned || leaving) begin
            step <= IDLE;
          end
          else if (!ckpt_busy[{active_dir, active_pair}]) begin
            replay_start <= 1'b1;
            step <= REPLAY;
          end
        end
        REPLAY: begin
          if (replay_done && (abandoned || leaving)) begin
            step <= IDLE;
          end
          else if (replay_done) begin
            restore_start <= 1'b1;
            step <= RESTORE;
          end
        end
        RESTORE: begin
          if (restore_parity_err) begin
            parity_seen <= 1'b1;
          end
          if ((restore_done && (abandoned || stop)) || (abandoned && mbist_mode)) begin
            step <= IDLE;
          end
          else if (restore_done) begin
            step <= RELEASE;
          end
        end
        default: begin
          step <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    replay_dir <= active_dir;
    replay_pair <= active_pair;
    replay_from <= pair_restart_seq[12*active_pair +: 12];
    restore_dir <= active_dir;
    restore_pair <= active_pair;
  end

  // Report unrecoverable pairs
  // Start-phase stops wait in stop_pending, one bit per pair, so that up to
  // two in one cycle and a checkpoint parity error are all reported. A
  // start-phase mismatch is reported here even when a disable takes the pair
  // at the same edge, because its verdict was given and the verdict unit
  // leaves the event to this report.
  always_comb begin
    stop_pair = 2'd0;
    for (int p = 3; p >= 0; p--) begin
      if (stop_pending[p]) begin
        stop_pair = 2'(p);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stop_pending <= 4'h0;
      rec_ev_valid <= 1'b0;
      rec_ev_class <= 3'd0;
      rec_ev_pair <= 2'd0;
      rec_ev_seq <= 12'd0;
    end
    else begin
      for (int p = 0; p < 4; p++) begin
        if (state[p] == RUNNING && mismatch[p] && unrecoverable[p]) begin
          stop_pending[p] <= 1'b1;
        end
      end
      rec_ev_valid <= parity_event || (|stop_pending);
      if (parity_event) begin
        rec_ev_class <= CLASS_CHECKPOINT;
        rec_ev_pair <= active_pair;
        rec_ev_seq <= pair_restart_seq[12*active_pair +: 12];
      end
      else if (|stop_pending) begin
        rec_ev_class <= CLASS_START;
        rec_ev_pair <= stop_pair;
        rec_ev_seq <= {6'd0, stop_seq[stop_pair]};
        stop_pending[stop_pair] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (mismatch[p]) begin
        stop_seq[p] <= mismatch_seq[p][5:0];
      end
    end
  end

  // Hold the checks off until the first reset
  // The reset synchronizer can power up released, so the state is known only
  // once the reset has been seen low. The disable takes sampled values like
  // the checks, since it would otherwise see the updates of the same edge.
  logic reset_seen;

  initial reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Invariants
  a_one_step : assert property (@(posedge clk)
    disable iff (!$sampled(reset_seen) || $sampled(rst_n) !== 1'b1)
    (step == IDLE) || (step == QUEUE) || (step == REPLAY) || (step == RESTORE) || (step == RELEASE));
  a_replay_once : assert property (@(posedge clk)
    disable iff (!$sampled(reset_seen) || $sampled(rst_n) !== 1'b1)
    replay_start |=> !replay_start);

  for (genvar p = 0; p < 4; p++) begin : g_check
    a_flush_at_verdict : assert property (@(posedge clk)
      disable iff (!$sampled(reset_seen) || $sampled(rst_n) !== 1'b1)
      enter[p] |=> (a_log_flush[p] || b_log_flush[p]));
    a_clear_four_cycles : assert property (@(posedge clk)
      disable iff (!$sampled(reset_seen) || $sampled(rst_n) !== 1'b1)
      $fell(pair_clear[p]) |-> $past(pair_clear[p], 2) && $past(pair_clear[p], 3) && $past(pair_clear[p], 4));
    a_drained_first : assert property (@(posedge clk)
      disable iff (!$sampled(reset_seen) || $sampled(rst_n) !== 1'b1)
      (step == QUEUE) && $past(step == IDLE) |-> drained_seen[active_pair]);
  end

endmodule
