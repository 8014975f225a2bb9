// Checkpoint write queue of one direction

module rcu_ckpt_queue
  import rcu_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      tst_mode,
  input  logic [3:0]                pair_clear,

  // Verified register writes
  input  logic [LANES-1:0]          enq_lane,
  input  logic [1:0]                enq_pair,
  input  logic [2:0]                enq_first,
  input  logic [LANES*6-1:0]        enq_dest,
  input  logic [LANES*64-1:0]       enq_data,

  // Reservations
  input  logic [PAIRS*LANES-1:0]    reserve,
  output logic [PAIRS*LANES-1:0]    held_zero,
  output logic [LANES*3-1:0]        shared_free,
  output logic [PAIRS-1:0]          busy,

  // Bank writes
  output logic [CKPT_BANKS-1:0]     bank_wen,
  output logic [CKPT_BANKS*6-1:0]   bank_waddr,
  output logic [CKPT_BANKS*64-1:0]  bank_wdata
);

  localparam int DEPTH = QUEUE_DEPTH;
  localparam int STAMP_BITS = 7;

  // Entry order: pair, group stamp, bank, position in the group
  typedef struct packed {
    logic [1:0]            pair;
    logic [STAMP_BITS-1:0] stamp;
    logic [1:0]            bank;
    logic [2:0]            position;
  } order_t;

  // Lane queues
  // The order fields shift towards the head so that the bank choice reads
  // registers directly. Row and data stay in place behind two pointers.
  order_t                order [LANES][DEPTH];
  logic [67:0]           payload [LANES][DEPTH];
  logic [67:0]           head_payload [LANES];
  logic [3:0]            count [LANES];
  logic [3:0]            write_pointer [LANES];
  logic [3:0]            read_pointer [LANES];

  // Group stamps
  logic [STAMP_BITS-1:0] next_stamp;
  logic [STAMP_BITS-1:0] oldest;
  logic [STAMP_BITS-1:0] oldest_plus_one;

  // Reservations
  logic [2:0]            held [PAIRS][LANES];
  logic [2:0]            occupied [PAIRS][LANES];
  logic [2:0]            shared_free_q [LANES];
  logic [PAIRS*LANES-1:0] held_zero_q;
  logic [LANES-1:0]      pop_q;
  logic [1:0]            pop_pair_q [LANES];

  // Bank choice
  logic [LANES-1:0]      head_valid;
  logic [LANES-1:0]      second_valid;
  logic [LANES-1:0]      head_oldest;
  logic [LANES-1:0]      head_next;
  logic [LANES-1:0]      second_next;
  logic [LANES-1:0]      older [LANES];
  logic [LANES-1:0]      select [CKPT_BANKS];
  logic [LANES-1:0]      pop;
  logic                  any_enq;
  logic                  nonempty;
  logic                  empty_after;
  logic                  oldest_done;
  logic                  next_done;

  // Classify the heads
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      head_valid[l] = (count[l] != 4'd0);
      second_valid[l] = (count[l] > 4'd1);
      head_oldest[l] = head_valid[l] & (order[l][0].stamp == oldest);
      head_next[l] = head_valid[l] & (order[l][0].stamp == oldest_plus_one);
      second_next[l] = second_valid[l] & (order[l][1].stamp == oldest_plus_one);
      for (int m = 0; m < LANES; m++) begin
        older[l][m] = (order[m][0].position < order[l][0].position);
      end
    end
  end

  // Pick the oldest head for each bank
  // Heads of the oldest group go first. A head of the next group may go only
  // when neither the oldest group nor a hidden entry of its own group waits
  // for that bank, so writes to one register stay in sequence order.
  always_comb begin
    for (int k = 0; k < CKPT_BANKS; k++) begin
      logic [LANES-1:0] first_group;
      logic [LANES-1:0] second_group;
      logic hidden;
      logic blocked;
      hidden = 1'b0;
      for (int l = 0; l < LANES; l++) begin
        first_group[l] = head_oldest[l] & (order[l][0].bank == 2'(k));
        second_group[l] = head_next[l] & (order[l][0].bank == 2'(k));
        hidden = hidden | (second_next[l] & (order[l][1].bank == 2'(k)));
      end
      blocked = (|first_group) | hidden;
      for (int l = 0; l < LANES; l++) begin
        logic first_pick;
        logic second_pick;
        first_pick = first_group[l] & !(|(first_group & older[l]));
        second_pick = !blocked & second_group[l] & !(|(second_group & older[l]));
        select[k][l] = first_pick | second_pick;
      end
    end
  end

  always_comb begin
    pop = '0;
    for (int k = 0; k < CKPT_BANKS; k++) begin
      pop = pop | select[k];
    end
  end

  // Shift the order fields and count
  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      order_t incoming;
      incoming.pair = enq_pair;
      incoming.stamp = next_stamp;
      incoming.bank = enq_dest[6*l +: 2];
      incoming.position = 3'((l - 32'(enq_first) + LANES) % LANES);
      for (int i = 0; i < DEPTH; i++) begin
        logic lands_after_pop;
        logic lands_in_place;
        lands_after_pop = (count[l] == 4'(i + 1));
        lands_in_place = (count[l] == 4'(i));
        if (enq_lane[l] && (pop[l] ? lands_after_pop : lands_in_place)) begin
          order[l][i] <= incoming;
        end
        else if (pop[l]) begin
          order[l][i] <= order[l][(i + 1) % DEPTH];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int l = 0; l < LANES; l++) begin
        count[l] <= '0;
        write_pointer[l] <= '0;
        read_pointer[l] <= '0;
      end
    end
    else begin
      for (int l = 0; l < LANES; l++) begin
        if (enq_lane[l] && !pop[l]) begin
          count[l] <= count[l] + 4'd1;
        end
        else if (!enq_lane[l] && pop[l]) begin
          count[l] <= count[l] - 4'd1;
        end
        if (enq_lane[l]) begin
          write_pointer[l] <= (write_pointer[l] == 4'(DEPTH - 1)) ? 4'd0 : write_pointer[l] + 4'd1;
        end
        if (pop[l]) begin
          read_pointer[l] <= (read_pointer[l] == 4'(DEPTH - 1)) ? 4'd0 : read_pointer[l] + 4'd1;
        end
      end
    end
  end

  // Store row and data, one clock gate per entry
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    for (genvar e = 0; e < DEPTH; e++) begin : g_entry
      logic        entry_clock;
      logic [67:0] stored;

      rcu_clock_gate u_gate (
        .clk         (clk),
        .enable      (enq_lane[l] & (write_pointer[l] == 4'(e))),
        .test_enable (tst_mode),
        .gclk        (entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        stored <= {enq_dest[6*l+2 +: 4], enq_data[64*l +: 64]};
      end

      assign payload[l][e] = stored;
    end

    assign head_payload[l] = payload[l][read_pointer[l]];
  end

  // Advance the group stamps
  assign any_enq = |enq_lane;

  always_comb begin
    logic all_oldest_go;
    logic all_next_go;
    logic lanes_drain;
    all_oldest_go = 1'b1;
    all_next_go = 1'b1;
    lanes_drain = 1'b1;
    nonempty = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      all_oldest_go = all_oldest_go & (!head_oldest[l] | pop[l]);
      all_next_go = all_next_go & (!head_next[l] | pop[l]) & !second_next[l];
      lanes_drain = lanes_drain & ((count[l] == 4'd0) | ((count[l] == 4'd1) & pop[l]));
      nonempty = nonempty | head_valid[l];
    end
    oldest_done = nonempty & all_oldest_go;
    next_done = all_next_go & (oldest_plus_one != next_stamp);
    empty_after = lanes_drain & !any_enq;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_stamp <= '0;
      oldest <= '0;
      oldest_plus_one <= 7'd1;
    end
    else begin
      logic [STAMP_BITS-1:0] stamp_after;
      stamp_after = any_enq ? next_stamp + 7'd1 : next_stamp;
      next_stamp <= stamp_after;

      // Choose among precomputed stamps, the choice arrives late
      if (empty_after) begin
        oldest <= stamp_after;
        oldest_plus_one <= any_enq ? next_stamp + 7'd2 : next_stamp + 7'd1;
      end
      else if (oldest_done && next_done) begin
        oldest <= oldest + 7'd2;
        oldest_plus_one <= oldest + 7'd3;
      end
      else if (oldest_done) begin
        oldest <= oldest_plus_one;
        oldest_plus_one <= oldest + 7'd2;
      end
    end
  end

  // Write the chosen heads to the banks
  for (genvar k = 0; k < CKPT_BANKS; k++) begin : g_bank
    logic        bank_clock;
    logic        waiting;
    logic [5:0]  address;
    logic [63:0] data;
    logic [5:0]  address_q;
    logic [63:0] data_q;

    always_comb begin
      address = '0;
      data = '0;
      for (int l = 0; l < LANES; l++) begin
        address = address | ({6{select[k][l]}} & {order[l][0].pair, head_payload[l][67:64]});
        data = data | ({64{select[k][l]}} & head_payload[l][63:0]);
      end
    end

    // Open the gate for any head bound to this bank, a superset of the
    // writes that is known early
    always_comb begin
      waiting = 1'b0;
      for (int l = 0; l < LANES; l++) begin
        waiting = waiting | (head_valid[l] & (order[l][0].bank == 2'(k)));
      end
    end

    rcu_clock_gate u_gate (
      .clk         (clk),
      .enable      (waiting),
      .test_enable (tst_mode),
      .gclk        (bank_clock)
    );

    always_ff @(posedge bank_clock) begin
      address_q <= address;
      data_q <= data;
    end

    assign bank_waddr[6*k +: 6] = address_q;
    assign bank_wdata[64*k +: 64] = data_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bank_wen[k] <= 1'b0;
      end
      else begin
        bank_wen[k] <= |select[k];
      end
    end
  end

  // Account reservations a cycle after each pop
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop_q <= '0;
    end
    else begin
      pop_q <= pop;
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      pop_pair_q[l] <= order[l][0].pair;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int l = 0; l < LANES; l++) begin
        shared_free_q[l] <= 3'(QUEUE_SHARED);
        for (int p = 0; p < PAIRS; p++) begin
          held[p][l] <= '0;
          occupied[p][l] <= '0;
          held_zero_q[LANES*p+l] <= 1'b1;
        end
      end
    end
    else begin
      for (int l = 0; l < LANES; l++) begin
        logic [2:0] shared_sum;
        shared_sum = '0;
        for (int p = 0; p < PAIRS; p++) begin
          logic leaves;
          logic enters;
          logic [2:0] occupied_after;
          logic [2:0] held_after;
          leaves = pop_q[l] & (pop_pair_q[l] == 2'(p));
          enters = enq_lane[l] & (enq_pair == 2'(p));
          occupied_after = occupied[p][l] + 3'(enters) - 3'(leaves);
          // A cleared pair gets no verdicts, so its count needs no entering
          // term here and the late enqueue stays off this path.
          if (pair_clear[p]) begin
            held_after = occupied[p][l] - 3'(leaves);
          end
          else begin
            held_after = held[p][l] + 3'(reserve[LANES*p+l]) - 3'(leaves);
          end
          occupied[p][l] <= occupied_after;
          held[p][l] <= held_after;
          held_zero_q[LANES*p+l] <= (held_after == 3'd0);
          shared_sum = shared_sum + ((held_after == 3'd0) ? 3'd0 : held_after - 3'd1);
        end
        shared_free_q[l] <= 3'(QUEUE_SHARED) - shared_sum;
      end
    end
  end

  always_comb begin
    busy = '0;
    for (int l = 0; l < LANES; l++) begin
      shared_free[3*l +: 3] = shared_free_q[l];
      for (int p = 0; p < PAIRS; p++) begin
        held_zero[LANES*p+l] = held_zero_q[LANES*p+l];
        busy[p] = busy[p] | (occupied[p][l] != 3'd0);
      end
    end
  end

  // Check the reservation bounds
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int l = 0; l < LANES; l++) begin
        assert (!(enq_lane[l] && !pop[l] && (count[l] == 4'(DEPTH))))
          else $error("checkpoint queue lane %0d overflows", l);
        assert (shared_free_q[l] <= 3'(QUEUE_SHARED))
          else $error("checkpoint queue lane %0d shares more than its shared entries", l);
      end
    end
  end

endmodule
