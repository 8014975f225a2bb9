// RAS event reporting

module rcu_ras (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ia_ev_valid,
  input  logic [2:0]  ia_ev_class,
  input  logic [1:0]  ia_ev_pair,
  input  logic [11:0] ia_ev_seq,
  input  logic        ib_ev_valid,
  input  logic [2:0]  ib_ev_class,
  input  logic [1:0]  ib_ev_pair,
  input  logic [11:0] ib_ev_seq,
  input  logic        v0_ev_valid,
  input  logic [2:0]  v0_ev_class,
  input  logic [1:0]  v0_ev_pair,
  input  logic [11:0] v0_ev_seq,
  input  logic        v1_ev_valid,
  input  logic [2:0]  v1_ev_class,
  input  logic [1:0]  v1_ev_pair,
  input  logic [11:0] v1_ev_seq,
  input  logic        l0_ev_valid,
  input  logic [2:0]  l0_ev_class,
  input  logic [1:0]  l0_ev_pair,
  input  logic [11:0] l0_ev_seq,
  input  logic        l1_ev_valid,
  input  logic [2:0]  l1_ev_class,
  input  logic [1:0]  l1_ev_pair,
  input  logic [11:0] l1_ev_seq,
  input  logic        rec_ev_valid,
  input  logic [2:0]  rec_ev_class,
  input  logic [1:0]  rec_ev_pair,
  input  logic [11:0] rec_ev_seq,
  input  logic        mb_ev_valid,
  input  logic [2:0]  mb_ev_class,
  input  logic [1:0]  mb_ev_pair,
  input  logic [11:0] mb_ev_seq,
  input  logic        err_clear,
  input  logic        count_clear,
  output logic        ras_valid,
  output logic [2:0]  ras_class,
  output logic [1:0]  ras_pair,
  output logic        ras_fatal,
  output logic [17:0] err_info,
  output logic [31:0] err_count
);

  // Sources and queue depths
  // Each source has its own queue, and one event a cycle leaves by round
  // robin, so a source waits at most SOURCES - 1 cycles for its turn. Two
  // sources that raise an event every cycle fill queues of 4 in the 8th
  // cycle. The recovery sequencer raises up to five events in a row and
  // carries the uncorrectable ones, so its queue holds 8. An event that
  // finds its queue full is dropped from the port but still counted.
  localparam int SOURCES = 8;
  localparam int DEPTH = 4;
  localparam int RECOVERY = 6;
  localparam int RECOVERY_DEPTH = 8;
  localparam int EVENT_BITS = 17;

  logic [SOURCES-1:0]    source_valid;
  logic [EVENT_BITS-1:0] source_event [SOURCES];
  logic [EVENT_BITS-1:0] head_event [SOURCES];
  logic [SOURCES-1:0]    waiting;
  logic [SOURCES-1:0]    full;
  logic [SOURCES-1:0]    grant;
  logic [SOURCES-1:0]    above_last;
  logic [SOURCES-1:0]    last_grant;
  logic                  picked;
  logic [EVENT_BITS-1:0] picked_event;
  logic [11:0]           ras_seq;
  logic                  info_valid;
  logic [SOURCES-1:0]    push;
  logic [SOURCES-1:0]    drop;
  logic [3:0]            dropped [2];
  logic [3:0]            dropped_q [2];

  // Gather the sources, {seq, pair, class}
  assign source_valid = {mb_ev_valid, rec_ev_valid, l1_ev_valid, l0_ev_valid,
                         v1_ev_valid, v0_ev_valid, ib_ev_valid, ia_ev_valid};
  assign source_event[0] = {ia_ev_seq, ia_ev_pair, ia_ev_class};
  assign source_event[1] = {ib_ev_seq, ib_ev_pair, ib_ev_class};
  assign source_event[2] = {v0_ev_seq, v0_ev_pair, v0_ev_class};
  assign source_event[3] = {v1_ev_seq, v1_ev_pair, v1_ev_class};
  assign source_event[4] = {l0_ev_seq, l0_ev_pair, l0_ev_class};
  assign source_event[5] = {l1_ev_seq, l1_ev_pair, l1_ev_class};
  assign source_event[6] = {rec_ev_seq, rec_ev_pair, rec_ev_class};
  assign source_event[7] = {mb_ev_seq, mb_ev_pair, mb_ev_class};

  // Pick one waiting source, round robin from the last grant
  always_comb begin
    above_last = '0;
    for (int s = 1; s < SOURCES; s++) begin
      above_last[s] = above_last[s-1] | last_grant[s-1];
    end
  end

  always_comb begin
    logic found;
    grant = '0;
    found = 1'b0;
    for (int s = 0; s < SOURCES; s++) begin
      if (!found && waiting[s] && above_last[s]) begin
        grant[s] = 1'b1;
        found = 1'b1;
      end
    end
    for (int s = 0; s < SOURCES; s++) begin
      if (!found && waiting[s]) begin
        grant[s] = 1'b1;
        found = 1'b1;
      end
    end
  end

  assign picked = |waiting;

  // Queue a new event while there is room
  always_comb begin
    for (int s = 0; s < SOURCES; s++) begin
      push[s] = source_valid[s] && (!full[s] || grant[s]);
      drop[s] = source_valid[s] && !push[s];
    end
  end

  // Count dropped events by half
  always_comb begin
    for (int half = 0; half < 2; half++) begin
      dropped[half] = 4'd0;
      for (int s = 0; s < SOURCES; s++) begin
        dropped[half] = dropped[half] + 4'(drop[s] && (source_event[s][2] == 1'(half)));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropped_q[0] <= 4'd0;
      dropped_q[1] <= 4'd0;
    end
    else begin
      dropped_q <= dropped;
    end
  end

  always_comb begin
    picked_event = '0;
    for (int s = 0; s < SOURCES; s++) begin
      if (grant[s]) begin
        picked_event = picked_event | head_event[s];
      end
    end
  end

  // Round robin state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_grant <= 8'h80;
    end
    else if (picked) begin
      last_grant <= grant;
    end
  end

  // Source queues
  for (genvar s = 0; s < SOURCES; s++) begin : g_queue
    localparam int SLOTS = (s == RECOVERY) ? RECOVERY_DEPTH : DEPTH;
    localparam int POINTER_BITS = $clog2(SLOTS);

    logic [EVENT_BITS-1:0]   slot [SLOTS];
    logic [POINTER_BITS-1:0] read_pointer;
    logic [POINTER_BITS-1:0] write_pointer;
    logic [3:0]              fill;

    assign waiting[s] = fill != 4'd0;
    assign full[s] = fill == 4'(SLOTS);
    assign head_event[s] = slot[read_pointer];

    // Move the pointers, also into the slot leaving now
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_pointer <= '0;
        write_pointer <= '0;
        fill <= 4'd0;
      end
      else begin
        if (push[s]) begin
          write_pointer <= write_pointer + 1'b1;
        end
        if (grant[s]) begin
          read_pointer <= read_pointer + 1'b1;
        end
        fill <= fill + 4'(push[s]) - 4'(grant[s]);
      end
    end

    // Store the event
    always_ff @(posedge clk) begin
      if (push[s]) begin
        slot[write_pointer] <= source_event[s];
      end
    end
  end

  // Drive the RAS port
  // ras_fatal rises with the first uncorrectable event (class 4 and up).
  // Class, pair and seq hold the last event while ras_valid is low.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ras_valid <= 1'b0;
      ras_fatal <= 1'b0;
    end
    else begin
      ras_valid <= picked;
      if (picked && picked_event[2]) begin
        ras_fatal <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (picked) begin
      ras_class <= picked_event[2:0];
      ras_pair <= picked_event[4:3];
      ras_seq <= picked_event[16:5];
    end
  end

  // Capture the first event since the last clear
  // An event in the cycle of a clear is captured after the clear.
  assign info_valid = err_info[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_info <= '0;
    end
    else if (ras_valid && (err_clear || !info_valid)) begin
      err_info <= {ras_seq, ras_pair, ras_class, 1'b1};
    end
    else if (err_clear) begin
      err_info <= '0;
    end
  end

  // Count events, recovered in the low half, uncorrectable in the high half
  // A half takes the event shown on the port and the events dropped in the
  // cycle before, up to 9 in one cycle, and stops at 0xFFFF.
  for (genvar half = 0; half < 2; half++) begin : g_count
    logic [15:0] count;
    logic [3:0]  events;
    logic [16:0] sum;

    assign events = 4'(ras_valid && (ras_class[2] == 1'(half))) + dropped_q[half];
    assign sum = {1'b0, count} + 17'(events);

    // Clear the count
    // Events in the clear's cycle count after the clear, also in a
    // saturated half.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count <= 16'd0;
      end
      else if (count_clear) begin
        count <= 16'(events);
      end
      else if (sum[16]) begin
        count <= 16'hFFFF;
      end
      else begin
        count <= sum[15:0];
      end
    end

    assign err_count[16*half +: 16] = count;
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
  // The recovery sequencer raises at most five events in a row (four start
  // stops and one checkpoint parity error) into its queue of 8, and MBIST one
  // a run, so their queues never fill and every uncorrectable event is shown.
  for (genvar s = 6; s < SOURCES; s++) begin : g_check
    a_no_overflow : assert property (@(posedge clk)
      disable iff (!$sampled(reset_seen) || $sampled(rst_n) !== 1'b1)
      source_valid[s] |-> push[s]);
  end

  // Check the count clear's cycle: each half holds only the event of that cycle
  for (genvar half = 0; half < 2; half++) begin : g_clear_check
    a_count_clear : assert property (@(posedge clk)
      disable iff (!$sampled(reset_seen) || $sampled(rst_n) !== 1'b1)
      count_clear |=> err_count[16*half +: 16] == 16'($past(g_count[half].events)));
  end

endmodule
