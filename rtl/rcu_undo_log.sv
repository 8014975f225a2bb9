// Undo log of one direction

module rcu_undo_log #(
  parameter int DIR = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        log_valid,
  input  logic [1:0]  log_tid,
  input  logic [11:0] log_seq,
  input  logic [39:0] log_addr,
  input  logic [63:0] log_data,
  input  logic [3:0]  cfg_lead_b,
  input  logic [35:0] cfg_log_base,
  input  logic [7:0]  cfg_log_size,
  input  logic [47:0] pair_verified,
  input  logic [3:0]  log_ring_reset,
  input  logic [3:0]  log_clear,
  input  logic        replay_start,
  input  logic        replay_dir,
  input  logic [1:0]  replay_pair,
  input  logic [11:0] replay_from,
  input  logic        rpl_ready,
  input  logic        mbist_select,
  input  logic [31:0] bist_ctrl,
  output logic [3:0]  log_crd,
  output logic        rpl_valid,
  output logic [39:0] rpl_addr,
  output logic [63:0] rpl_data,
  output logic        replay_done,
  output logic [1:0]  bist_fail,
  output logic        log_ev_valid,
  output logic [2:0]  log_ev_class,
  output logic [1:0]  log_ev_pair,
  output logic [11:0] log_ev_seq
);

  // Free tracking and replay buffer sizes
  // Each ring is freed in bulk by buckets: a bucket holds the newest seq and
  // the number of entries of a run of log writes, and leaves the ring as a
  // whole once verified reaches that seq. When all buckets are taken, new
  // writes join the newest bucket. Entries of the oldest bucket that verified
  // has already passed are freed one at a time from the seq of the ring's
  // head, which is read from the macro in a cycle when its port is free.
  localparam int BUCKETS = 4;
  localparam int SLOTS = 4;
  localparam logic [2:0] CLASS_PROTOCOL = 3'd3;

  // Log entry in the macros: {zero, seq, addr, prior word}
  localparam int ENTRY_BITS = 116;

  // Input port
  logic        in_valid;
  logic        in_cleared;
  logic [1:0]  in_tid;
  logic [11:0] in_seq;
  logic [39:0] in_addr;
  logic [63:0] in_data;
  logic [11:0] verified [4];

  // Write decision
  logic        in_leads;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [11:0] in_distance;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        in_after;
  logic        keep;
  logic        drop;
  logic [1:0]  keep_tid;
  logic [11:0] keep_seq;
  logic [39:0] keep_addr;
  logic [63:0] keep_data;

  // Rings
  logic [8:0]  base [4];
  logic [9:0]  size [4];
  logic [8:0]  mask [4];
  logic [8:0]  tail [4];
  logic [9:0]  count [4];
  logic [2:0]  used [4];
  logic [11:0] bucket_seq [4][BUCKETS];
  logic [9:0]  bucket_count [4][BUCKETS];
  logic [9:0]  freed [4];
  logic [9:0]  owed [4];
  logic [3:0]  credit;
  logic [3:0]  credit_out;
  logic [3:0]  push;
  logic [3:0]  pop;

  // Head of each ring
  logic [8:0]  head [4];
  logic [8:0]  head_index [4];
  logic [3:0]  head_settled;
  logic [11:0] head_seq [4];
  logic [3:0]  head_known;
  logic [3:0]  head_free;
  logic [3:0]  head_moved;
  logic [3:0]  fetching;
  logic [3:0]  fetch_stale;
  logic [3:0]  fetch_want;
  logic [3:0]  fetch_eligible;
  logic [1:0]  fetch_turn;
  logic        fetch_request;
  logic [1:0]  fetch_pair;
  logic        fetch_issued;
  logic [1:0]  fetch_issued_pair;
  logic        fetch_issued_macro;
  logic        fetch_sampled;
  logic [1:0]  fetch_sampled_pair;
  logic        fetch_sampled_macro;
  logic [11:0] fetch_seq;

  // Macro port
  logic        write_request;
  logic [8:0]  write_index;
  logic        read_request;
  logic [8:0]  read_index;
  logic [1:0]  macro_ce;
  logic [1:0]  macro_we;
  logic [7:0]  macro_addr [2];
  logic [ENTRY_BITS-1:0] macro_wdata;
  logic [127:0] macro_rdata [2];
  logic [ENTRY_BITS-1:0] read_entry;

  // Replay
  logic        active;
  logic        stopped;
  logic        abort;
  logic        finished;
  logic [1:0]  replay_ring;
  logic [11:0] replay_seq;
  logic [8:0]  offset;
  logic [9:0]  remaining;
  logic [2:0]  reserved;
  logic        issued;
  logic        issued_macro;
  logic        sampled;
  logic        sampled_macro;
  logic        landed;
  logic [1:0]  landed_slot;
  logic [11:0] landed_seq;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [11:0] landed_distance;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0]  slot_write;
  logic [1:0]  slot_read;
  logic [SLOTS-1:0] slot_checked;
  logic [SLOTS-1:0] slot_keep;
  logic [103:0] slot_entry [SLOTS];
  logic        head_checked;
  logic        discard;
  logic        send;

  // Decode the ring configuration
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      logic [1:0] code;
      code = cfg_log_size[2*p +: 2];
      base[p] = cfg_log_base[9*p +: 9];
      size[p] = 10'd64 << code;
      mask[p] = {code == 2'd3, code[1], code != 2'd0, 6'h3F};
    end
  end

  // Register the log port
  // MBIST mode ignores log writes. The clear is taken from the cycle of the
  // write, as the core saw it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end
    else begin
      in_valid <= log_valid & ~mbist_select;
    end
  end

  always_ff @(posedge clk) begin
    in_cleared <= log_clear[log_tid];
    in_tid <= log_tid;
    in_seq <= log_seq;
    in_addr <= log_addr;
    in_data <= log_data;
    for (int p = 0; p < 4; p++) begin
      verified[p] <= pair_verified[12*p +: 12];
    end
  end

  // Keep a write of the leading thread whose seq is after verified
  assign in_leads = cfg_lead_b[in_tid] == 1'(DIR);
  assign in_distance = in_seq - verified[in_tid];
  assign in_after = !in_distance[11] && (in_seq != verified[in_tid]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      keep <= 1'b0;
      drop <= 1'b0;
      log_ev_valid <= 1'b0;
      log_ev_class <= 3'd0;
      log_ev_pair <= 2'd0;
      log_ev_seq <= 12'd0;
    end
    else begin
      keep <= in_valid && in_leads && !in_cleared && in_after;
      drop <= in_valid && in_leads && !in_cleared && !in_after;
      log_ev_valid <= in_valid && !in_leads;
      log_ev_class <= CLASS_PROTOCOL;
      log_ev_pair <= in_tid;
      log_ev_seq <= in_seq;
    end
  end

  always_ff @(posedge clk) begin
    keep_tid <= in_tid;
    keep_seq <= in_seq;
    keep_addr <= in_addr;
    keep_data <= in_data;
  end

  // Place the kept write at the tail of its ring
  assign write_request = keep && !log_ring_reset[keep_tid];
  assign write_index = base[keep_tid] + tail[keep_tid];

  // Free the oldest bucket once verified reaches its seq
  // Otherwise free the head entry alone once verified reaches its seq. The
  // head entry is never the newest of the oldest bucket then, so the bucket
  // keeps at least one entry.
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      /* verilator lint_off UNUSEDSIGNAL */
      logic [11:0] distance;
      logic [11:0] head_distance;
      /* verilator lint_on UNUSEDSIGNAL */
      distance = verified[p] - bucket_seq[p][0];
      head_distance = verified[p] - head_seq[p];
      pop[p] = (used[p] != 3'd0) && !distance[11];
      head_free[p] = (used[p] != 3'd0) && head_known[p] && !head_distance[11] && !pop[p];
      head_moved[p] = pop[p] || head_free[p] || log_ring_reset[p];
      push[p] = write_request && (keep_tid == 2'(p));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int p = 0; p < 4; p++) begin
        tail[p] <= 9'd0;
        head[p] <= 9'd0;
        count[p] <= 10'd0;
        used[p] <= 3'd0;
        freed[p] <= 10'd0;
      end
    end
    else begin
      for (int p = 0; p < 4; p++) begin
        logic [2:0] left;
        left = used[p] - 3'(pop[p]);
        if (log_ring_reset[p]) begin
          tail[p] <= 9'd0;
          head[p] <= 9'd0;
          count[p] <= 10'd0;
          used[p] <= 3'd0;
          freed[p] <= 10'd0;
        end
        else begin
          if (push[p]) begin
            tail[p] <= (tail[p] + 9'd1) & mask[p];
          end
          head[p] <= (head[p] + freed[p][8:0]) & mask[p];
          count[p] <= count[p] + 10'(push[p]) - freed[p];
          used[p] <= left + 3'(push[p] && (left != 3'(BUCKETS)));
          if (pop[p]) begin
            freed[p] <= bucket_count[p][0];
          end
          else begin
            freed[p] <= 10'(head_free[p]);
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      logic [2:0] left;
      left = used[p] - 3'(pop[p]);
      for (int k = 0; k < BUCKETS; k++) begin
        if (push[p] && (left == 3'(k))) begin
          bucket_seq[p][k] <= keep_seq;
          bucket_count[p][k] <= 10'd1;
        end
        else if (push[p] && (left == 3'(BUCKETS)) && (k == BUCKETS - 1)) begin
          bucket_seq[p][k] <= keep_seq;
          bucket_count[p][k] <= bucket_count[p][k] + 10'd1;
        end
        else if (pop[p] && (k < BUCKETS - 1)) begin
          bucket_seq[p][k] <= bucket_seq[p][(k+1)%BUCKETS];
          bucket_count[p][k] <= bucket_count[p][(k+1)%BUCKETS];
        end
        else if (head_free[p] && (k == 0)) begin
          bucket_count[p][k] <= bucket_count[p][k] - 10'd1;
        end
      end
    end
  end

  // Fetch the seq of each ring's head
  // One fetch is in flight per ring at most, and the rings take turns. A
  // fetch uses a macro that neither the log write nor an active replay can
  // use in that cycle. A fetch whose head moves before its seq lands, also in
  // the cycle of its request, is discarded and issued again. The head pointer
  // follows the registered freed count, and the head's macro index is
  // registered to keep the adder off the macro address path, so a ring waits
  // two cycles after its head moves.
  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      head_index[p] <= base[p] + head[p];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_settled <= 4'h0;
    end
    else begin
      for (int p = 0; p < 4; p++) begin
        head_settled[p] <= !head_moved[p] && (freed[p] == 10'd0);
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      logic write_there;
      logic replay_there;
      write_there = write_request && (write_index[0] == head_index[p][0]);
      replay_there = active && (read_index[0] == head_index[p][0]);
      fetch_want[p] = (used[p] != 3'd0) && head_settled[p] && !head_known[p] && !fetching[p] && !mbist_select;
      fetch_eligible[p] = fetch_want[p] && !write_there && !replay_there;
    end
  end

  always_comb begin
    fetch_request = 1'b0;
    fetch_pair = 2'd0;
    for (int i = 3; i >= 0; i--) begin
      logic [1:0] candidate;
      candidate = fetch_turn + 2'(i);
      if (fetch_eligible[candidate]) begin
        fetch_request = 1'b1;
        fetch_pair = candidate;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_turn <= 2'd0;
      fetch_issued <= 1'b0;
      fetch_sampled <= 1'b0;
      fetching <= 4'h0;
      fetch_stale <= 4'h0;
      head_known <= 4'h0;
    end
    else begin
      if (fetch_request) begin
        fetch_turn <= fetch_pair + 2'd1;
      end
      fetch_issued <= fetch_request;
      fetch_sampled <= fetch_issued;
      for (int p = 0; p < 4; p++) begin
        logic landing;
        landing = fetch_sampled && (fetch_sampled_pair == 2'(p));
        if (fetch_request && (fetch_pair == 2'(p))) begin
          fetching[p] <= 1'b1;
          fetch_stale[p] <= head_moved[p];
        end
        else if (landing) begin
          fetching[p] <= 1'b0;
          fetch_stale[p] <= 1'b0;
        end
        else if (head_moved[p] || mbist_select) begin
          fetch_stale[p] <= 1'b1;
        end
        if (head_moved[p] || mbist_select) begin
          head_known[p] <= 1'b0;
        end
        else if (landing && !fetch_stale[p]) begin
          head_known[p] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    fetch_issued_pair <= fetch_pair;
    fetch_issued_macro <= head_index[fetch_pair][0];
    fetch_sampled_pair <= fetch_issued_pair;
    fetch_sampled_macro <= fetch_issued_macro;
  end

  assign fetch_seq = fetch_sampled_macro ? macro_rdata[1][115:104] : macro_rdata[0][115:104];

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (fetch_sampled && (fetch_sampled_pair == 2'(p))) begin
        head_seq[p] <= fetch_seq;
      end
    end
  end

  // Return log credits, one a cycle, outside the clear
  // While the clear is asserted the whole ring is owed, because the ring is
  // always emptied before the clear falls. The output AND keeps a credit out
  // of the cycle in which the clear rises.
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      credit[p] = owed[p] != 10'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int p = 0; p < 4; p++) begin
        owed[p] <= 10'd0;
      end
    end
    else begin
      for (int p = 0; p < 4; p++) begin
        if (log_clear[p]) begin
          owed[p] <= size[p];
        end
        else begin
          owed[p] <= owed[p] + freed[p] + 10'(drop && (keep_tid == 2'(p))) - 10'(credit[p]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_out <= 4'h0;
    end
    else begin
      credit_out <= credit & ~log_clear;
    end
  end

  assign log_crd = credit_out & ~log_clear;

  // Share the macro port, writes first
  // Entry i lies in macro i[0]. A write takes one macro, so a replay read
  // goes ahead in the same cycle only on the other one. A head fetch never
  // meets a replay read, because it avoids the replay's macro.
  assign read_index = base[replay_ring] + offset;
  assign read_request = active && !stopped && !abort && (remaining != 10'd0) &&
                        (reserved != 3'(SLOTS)) &&
                        !(write_request && (write_index[0] == read_index[0]));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      macro_ce <= 2'b00;
      macro_we <= 2'b00;
    end
    else begin
      for (int m = 0; m < 2; m++) begin
        logic write_here;
        logic read_here;
        logic fetch_here;
        write_here = write_request && (write_index[0] == 1'(m));
        read_here = read_request && (read_index[0] == 1'(m));
        fetch_here = fetch_request && (head_index[fetch_pair][0] == 1'(m));
        macro_ce[m] <= write_here || read_here || fetch_here;
        macro_we[m] <= write_here;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 2; m++) begin
      if (write_request && (write_index[0] == 1'(m))) begin
        macro_addr[m] <= write_index[8:1];
      end
      else if (fetch_request && (head_index[fetch_pair][0] == 1'(m))) begin
        macro_addr[m] <= head_index[fetch_pair][8:1];
      end
      else begin
        macro_addr[m] <= read_index[8:1];
      end
    end
    macro_wdata <= {keep_seq, keep_addr, keep_data};
  end

  for (genvar m = 0; m < 2; m++) begin : g_macro
    rcu_sram_1p_256x128 u_sram (
      .clk          (clk),
      .ce           (macro_ce[m]),
      .we           (macro_we[m]),
      .addr         (macro_addr[m]),
      .wdata        ({12'd0, macro_wdata}),
      .rdata        (macro_rdata[m]),
      .mbist_select (mbist_select),
      .bist_ctrl    (bist_ctrl),
      .bist_fail    (bist_fail[m])
    );
  end

  // Start and end a replay
  // Reads go from the newest entry back; the first entry older than r ends
  // the reads, since entries lie in seq order. A ring reset (the pair was
  // disabled) abandons the replay.
  assign abort = active && log_ring_reset[replay_ring];
  assign finished = active && (stopped || (remaining == 10'd0)) && (reserved == 3'd0) && !rpl_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      stopped <= 1'b0;
      replay_done <= 1'b0;
      replay_ring <= 2'd0;
      replay_seq <= 12'd0;
      offset <= 9'd0;
      remaining <= 10'd0;
    end
    else begin
      replay_done <= abort || finished;
      if (abort || finished) begin
        active <= 1'b0;
        stopped <= 1'b0;
      end
      else if (replay_start && (replay_dir == 1'(DIR)) && !active) begin
        active <= 1'b1;
        stopped <= 1'b0;
        replay_ring <= replay_pair;
        replay_seq <= replay_from;
        offset <= (tail[replay_pair] - 9'd1) & mask[replay_pair];
        remaining <= count[replay_pair];
      end
      else begin
        if (read_request) begin
          offset <= (offset - 9'd1) & mask[replay_ring];
          remaining <= remaining - 10'd1;
        end
        if (landed && landed_distance[11]) begin
          stopped <= 1'b1;
        end
      end
    end
  end

  // Follow reads through the macro
  assign read_entry = sampled_macro ? macro_rdata[1][ENTRY_BITS-1:0] : macro_rdata[0][ENTRY_BITS-1:0];
  assign landed_distance = landed_seq - replay_seq;

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      issued <= 1'b0;
      sampled <= 1'b0;
      landed <= 1'b0;
      landed_slot <= 2'd0;
      slot_write <= 2'd0;
      slot_read <= 2'd0;
      slot_checked <= '0;
      slot_keep <= '0;
      reserved <= 3'd0;
    end
    else begin
      issued <= read_request;
      sampled <= issued;
      landed <= sampled;
      if (sampled) begin
        landed_slot <= slot_write;
        slot_write <= slot_write + 2'd1;
      end
      if (landed) begin
        slot_checked[landed_slot] <= 1'b1;
        slot_keep[landed_slot] <= !landed_distance[11];
      end
      if (discard || send) begin
        slot_checked[slot_read] <= 1'b0;
        slot_read <= slot_read + 2'd1;
      end
      reserved <= reserved + 3'(read_request) - 3'(discard || send);
    end
  end

  always_ff @(posedge clk) begin
    issued_macro <= read_index[0];
    sampled_macro <= issued_macro;
    if (sampled) begin
      slot_entry[slot_write] <= read_entry[103:0];
      landed_seq <= read_entry[115:104];
    end
  end

  // Send checked entries, newest first, on the replay port
  // Address and data hold while valid is high and ready low.
  assign head_checked = slot_checked[slot_read];
  assign discard = head_checked && !slot_keep[slot_read];
  assign send = head_checked && slot_keep[slot_read] && (!rpl_valid || rpl_ready);

  // Offer no new write once the replay is abandoned
  // A write already offered stays on the pins until it is taken, so address
  // and data keep their last transfer whenever valid is low.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rpl_valid <= 1'b0;
    end
    else if (send && !abort) begin
      rpl_valid <= 1'b1;
    end
    else if (rpl_ready) begin
      rpl_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (send && !abort) begin
      rpl_addr <= slot_entry[slot_read][103:64];
      rpl_data <= slot_entry[slot_read][63:0];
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
  for (genvar p = 0; p < 4; p++) begin : g_check
    a_ring_room : assert property (@(posedge clk)
      disable iff (!$sampled(reset_seen) || $sampled(rst_n) !== 1'b1)
      push[p] |-> (count[p] < size[p]));
    a_empty_at_release : assert property (@(posedge clk)
      disable iff (!$sampled(reset_seen) || $sampled(rst_n) !== 1'b1)
      $fell(log_clear[p]) |-> (count[p] == 10'd0));
  end

endmodule
