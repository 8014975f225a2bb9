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
  output logic        ras_valid,
  output logic [2:0]  ras_class,
  output logic [1:0]  ras_pair,
  output logic        ras_fatal,
  output logic [17:0] err_info,
  output logic [31:0] err_count
);

  // Sources and queue depth
  // Each source has its own queue, and one event a cycle leaves by round
  // robin, so a source waits at most SOURCES - 1 cycles for its turn. An
  // event that finds its queue full is dropped, and the overflow assertion
  // below flags it in simulation.
  localparam int SOURCES = 8;
  localparam int DEPTH = 4;
  localparam int EVENT_BITS = 17;

  logic [SOURCES-1:0]    source_valid;
  logic [EVENT_BITS-1:0] source_event [SOURCES];
  logic [EVENT_BITS-1:0] queue [SOURCES][DEPTH];
  logic [1:0]            read_pointer [SOURCES];
  logic [1:0]            write_pointer [SOURCES];
  logic [2:0]            fill [SOURCES];
  logic [SOURCES-1:0]    waiting;
  logic [SOURCES-1:0]    grant;
  logic [SOURCES-1:0]    above_last;
  logic [SOURCES-1:0]    last_grant;
  logic                  picked;
  logic [EVENT_BITS-1:0] picked_event;
  logic [11:0]           ras_seq;
  logic                  info_valid;
  logic [SOURCES-1:0]    push;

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
    for (int s = 0; s < SOURCES; s++) begin
      waiting[s] = fill[s] != 3'd0;
    end
  end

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

  // Queue a new event while there is room, also into the slot leaving now
  always_comb begin
    for (int s = 0; s < SOURCES; s++) begin
      push[s] = source_valid[s] && ((fill[s] != 3'(DEPTH)) || grant[s]);
    end
  end

  always_comb begin
    picked_event = '0;
    for (int s = 0; s < SOURCES; s++) begin
      if (grant[s]) begin
        picked_event = picked_event | queue[s][read_pointer[s]];
      end
    end
  end

  // Queue control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_grant <= 8'h80;
      for (int s = 0; s < SOURCES; s++) begin
        read_pointer[s] <= 2'd0;
        write_pointer[s] <= 2'd0;
        fill[s] <= 3'd0;
      end
    end
    else begin
      if (picked) begin
        last_grant <= grant;
      end
      for (int s = 0; s < SOURCES; s++) begin
        if (push[s]) begin
          write_pointer[s] <= write_pointer[s] + 2'd1;
        end
        if (grant[s]) begin
          read_pointer[s] <= read_pointer[s] + 2'd1;
        end
        fill[s] <= fill[s] + 3'(push[s]) - 3'(grant[s]);
      end
    end
  end

  // Queue storage
  always_ff @(posedge clk) begin
    for (int s = 0; s < SOURCES; s++) begin
      if (push[s]) begin
        queue[s][write_pointer[s]] <= source_event[s];
      end
    end
  end

  // Drive the RAS port
  // ras_fatal rises with the first uncorrectable event (class 4 and up).
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ras_valid <= 1'b0;
      ras_class <= 3'd0;
      ras_pair <= 2'd0;
      ras_seq <= 12'd0;
      ras_fatal <= 1'b0;
    end
    else begin
      ras_valid <= picked;
      ras_class <= picked ? picked_event[2:0] : 3'd0;
      ras_pair <= picked ? picked_event[4:3] : 2'd0;
      ras_seq <= picked_event[16:5];
      if (picked && picked_event[2]) begin
        ras_fatal <= 1'b1;
      end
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
  // Each 16-bit count is kept as two bytes with registered all-ones flags,
  // so no carry chain is longer than 8 bits.
  for (genvar half = 0; half < 2; half++) begin : g_count
    logic [7:0] low;
    logic [7:0] high;
    logic       low_full;
    logic       high_full;
    logic       count_up;

    assign count_up = ras_valid && (ras_class[2] == 1'(half)) && !(low_full && high_full);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        low <= 8'd0;
        high <= 8'd0;
        low_full <= 1'b0;
        high_full <= 1'b0;
      end
      else if (count_up) begin
        low <= low + 8'd1;
        low_full <= low == 8'hFE;
        if (low_full) begin
          high <= high + 8'd1;
          high_full <= high == 8'hFE;
        end
      end
    end

    assign err_count[16*half +: 16] = {high, low};
  end

  // Invariants
  for (genvar s = 0; s < SOURCES; s++) begin : g_check
    a_no_overflow : assert property (@(posedge clk) disable iff (!rst_n)
      source_valid[s] |-> push[s]);
  end

endmodule
