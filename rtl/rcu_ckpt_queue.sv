// Checkpoint write queue of one direction

module rcu_ckpt_queue
  import rcu_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        tst_mode,
  input  logic [3:0]                  pair_clear,

  // Verified register writes
  input  logic [LANES-1:0]            enq_candidate,
  input  logic [LANES-1:0]            enq_lane,
  input  logic [1:0]                  enq_pair,
  input  logic [2:0]                  enq_first,
  input  logic [LANES*6-1:0]          enq_dest,
  input  logic [LANES*64-1:0]         enq_data,

  // Reservations
  input  logic [PAIRS*LANES-1:0]      reserve,
  output logic [PAIRS*LANES-1:0]      held_zero,
  output logic [LANES*SHARED_BITS-1:0] shared_free,
  output logic [PAIRS-1:0]            busy,

  // Bank writes
  output logic [CKPT_BANKS-1:0]       bank_wen,
  output logic [CKPT_BANKS*6-1:0]     bank_waddr,
  output logic [CKPT_BANKS*64-1:0]    bank_wdata
);

  localparam int DEPTH = QUEUE_DEPTH;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int TICKET_BITS = $clog2(LANES * DEPTH) + 1;

  // Entry order: pair, bank and the entry's place in its bank's order
  typedef struct packed {
    logic [1:0]             pair;
    logic [TICKET_BITS-1:0] ticket;
    logic [1:0]             bank;
  } order_t;

  // Lane queues
  // The order fields shift towards the head so that the bank choice reads
  // registers directly. Row and data stay in place behind two pointers.
  order_t                  order [LANES][DEPTH];
  logic [67:0]             payload [LANES][DEPTH];
  logic [67:0]             head_payload [LANES];
  logic [COUNT_BITS-1:0]   count [LANES];
  logic [POINTER_BITS-1:0] write_pointer [LANES];
  logic [DEPTH-1:0]        read_select [LANES];

  // Bank tickets
  logic [TICKET_BITS-1:0]  enq_ticket [CKPT_BANKS];
  logic [TICKET_BITS-1:0]  write_ticket [CKPT_BANKS];
  logic [TICKET_BITS-1:0]  lane_ticket [LANES];
  logic [3:0]              bank_total [CKPT_BANKS];

  // Reservations
  logic [HELD_BITS-1:0]    held [PAIRS][LANES];
  logic [HELD_BITS-1:0]    occupied [PAIRS][LANES];
  logic [SHARED_BITS-1:0]  shared_free_q [LANES];
  logic [PAIRS*LANES-1:0]  held_zero_q;

  // Bank choice
  logic [LANES-1:0]        head_valid;
  logic [LANES-1:0]        select [CKPT_BANKS];
  logic [LANES-1:0]        pop;
  logic                    any_enq;

  // Number the writes of each bank in sequence order
  // Every lane of a group that may enqueue takes a ticket of its bank, so
  // the numbering does not wait for the verdict.
  always_comb begin
    for (int k = 0; k < CKPT_BANKS; k++) begin
      bank_total[k] = '0;
      for (int m = 0; m < LANES; m++) begin
        bank_total[k] = bank_total[k] + 4'(enq_candidate[m] & (enq_dest[6*m +: 2] == 2'(k)));
      end
    end
    for (int l = 0; l < LANES; l++) begin
      logic [3:0] ahead;
      int place;
      ahead = '0;
      place = (l - 32'(enq_first) + LANES) % LANES;
      for (int m = 0; m < LANES; m++) begin
        logic same;
        same = enq_candidate[m] & (((m - 32'(enq_first) + LANES) % LANES) < place) & (enq_dest[6*m +: 2] == enq_dest[6*l +: 2]);
        ahead = ahead + {3'b000, same};
      end
      lane_ticket[l] = enq_ticket[enq_dest[6*l +: 2]] + TICKET_BITS'(ahead);
    end
  end

  // Pick for each bank the head that holds its next ticket
  // A bank thus writes in sequence order, and the oldest entry of the queue
  // is always at the head of its lane, so the choice cannot lock up.
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      head_valid[l] = (count[l] != '0);
    end
    for (int k = 0; k < CKPT_BANKS; k++) begin
      for (int l = 0; l < LANES; l++) begin
        select[k][l] = head_valid[l] & (order[l][0].bank == 2'(k)) & (order[l][0].ticket == write_ticket[k]);
      end
    end
  end

  always_comb begin
    pop = '0;
    for (int k = 0; k < CKPT_BANKS; k++) begin
      pop = pop | select[k];
    end
  end

  assign any_enq = |enq_lane;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < CKPT_BANKS; k++) begin
        enq_ticket[k] <= '0;
        write_ticket[k] <= '0;
      end
    end
    else begin
      for (int k = 0; k < CKPT_BANKS; k++) begin
        if (any_enq) begin
          enq_ticket[k] <= enq_ticket[k] + TICKET_BITS'(bank_total[k]);
        end
        if (|select[k]) begin
          write_ticket[k] <= write_ticket[k] + 1'b1;
        end
      end
    end
  end

  // Shift the order fields and count
  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      order_t incoming;
      incoming.pair = enq_pair;
      incoming.ticket = lane_ticket[l];
      incoming.bank = enq_dest[6*l +: 2];
      for (int i = 0; i < DEPTH; i++) begin
        logic lands_after_pop;
        logic lands_in_place;
        lands_after_pop = (count[l] == COUNT_BITS'(i + 1));
        lands_in_place = (count[l] == COUNT_BITS'(i));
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
        read_select[l] <= DEPTH'(1);
      end
    end
    else begin
      for (int l = 0; l < LANES; l++) begin
        if (enq_lane[l] && !pop[l]) begin
          count[l] <= count[l] + 1'b1;
        end
        else if (!enq_lane[l] && pop[l]) begin
          count[l] <= count[l] - 1'b1;
        end
        if (enq_lane[l]) begin
          write_pointer[l] <= (write_pointer[l] == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer[l] + 1'b1;
        end
        if (pop[l]) begin
          read_select[l] <= {read_select[l][DEPTH-2:0], read_select[l][DEPTH-1]};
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
        .enable      (enq_lane[l] & (write_pointer[l] == POINTER_BITS'(e))),
        .test_enable (tst_mode),
        .gclk        (entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        stored <= {enq_dest[6*l+2 +: 4], enq_data[64*l +: 64]};
      end

      assign payload[l][e] = stored;
    end

    // Select the head with a one-hot pointer
    // A binary pointer could index past the last entry, since the depth is
    // no power of two.
    always_comb begin
      head_payload[l] = '0;
      for (int e = 0; e < DEPTH; e++) begin
        head_payload[l] = head_payload[l] | ({68{read_select[l][e]}} & payload[l][e]);
      end
    end
  end

  // Write the chosen heads to the banks
  for (genvar k = 0; k < CKPT_BANKS; k++) begin : g_bank
    logic        bank_clock;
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

    rcu_clock_gate u_gate (
      .clk         (clk),
      .enable      (|select[k]),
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

  // Account reservations, freeing an entry at the edge that writes it
  // Both outcomes of the bank choice are prepared from registers, and the
  // late pop only selects between them.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int l = 0; l < LANES; l++) begin
        shared_free_q[l] <= SHARED_BITS'(QUEUE_SHARED);
        for (int p = 0; p < PAIRS; p++) begin
          held[p][l] <= '0;
          occupied[p][l] <= '0;
          held_zero_q[LANES*p+l] <= 1'b1;
        end
      end
    end
    else begin
      for (int l = 0; l < LANES; l++) begin
        logic [HELD_BITS+1:0] shared_sum;
        logic                 shared_back;
        logic [SHARED_BITS-1:0] free_kept;
        shared_sum = '0;
        shared_back = 1'b0;
        for (int p = 0; p < PAIRS; p++) begin
          logic                 head_here;
          logic                 leaves;
          logic                 enters;
          logic [HELD_BITS-1:0] kept;

          // Count what the pair keeps if its head stays
          // A cleared pair gets no verdicts, so its count needs no entering
          // term here and the late enqueue stays off this path.
          head_here = head_valid[l] & (order[l][0].pair == 2'(p));
          if (pair_clear[p]) begin
            kept = occupied[p][l];
          end
          else begin
            kept = held[p][l] + HELD_BITS'(reserve[LANES*p+l]);
          end
          shared_sum = shared_sum + ((kept == '0) ? '0 : (HELD_BITS+2)'(kept) - 1'b1);
          shared_back = shared_back | (head_here & (kept > HELD_BITS'(1)));

          // Take the head off if it is written
          leaves = pop[l] & head_here;
          enters = enq_lane[l] & (enq_pair == 2'(p));
          held[p][l] <= leaves ? kept - 1'b1 : kept;
          held_zero_q[LANES*p+l] <= leaves ? (kept == HELD_BITS'(1)) : (kept == '0);
          if (enters && !leaves) begin
            occupied[p][l] <= occupied[p][l] + 1'b1;
          end
          else if (!enters && leaves) begin
            occupied[p][l] <= occupied[p][l] - 1'b1;
          end
        end
        free_kept = SHARED_BITS'(QUEUE_SHARED - 32'(shared_sum));
        shared_free_q[l] <= (pop[l] && shared_back) ? free_kept + 1'b1 : free_kept;
      end
    end
  end

  always_comb begin
    busy = '0;
    for (int l = 0; l < LANES; l++) begin
      shared_free[SHARED_BITS*l +: SHARED_BITS] = shared_free_q[l];
      for (int p = 0; p < PAIRS; p++) begin
        held_zero[LANES*p+l] = held_zero_q[LANES*p+l];
        busy[p] = busy[p] | (occupied[p][l] != '0);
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

  // Check the reservation bounds
  for (genvar l = 0; l < LANES; l++) begin : g_check
    a_lane_room : assert property (@(posedge clk)
      disable iff (!$sampled(reset_seen) || $sampled(rst_n) !== 1'b1)
      !(enq_lane[l] && !pop[l] && (count[l] == COUNT_BITS'(DEPTH))));
    a_shared_bound : assert property (@(posedge clk)
      disable iff (!$sampled(reset_seen) || $sampled(rst_n) !== 1'b1)
      shared_free_q[l] <= SHARED_BITS'(QUEUE_SHARED));
    a_one_head : assert property (@(posedge clk)
      disable iff (!$sampled(reset_seen) || $sampled(rst_n) !== 1'b1)
      $onehot(read_select[l]));
  end

endmodule
