// Slack buffer of one direction

module rcu_slack
  import rcu_pkg::*;
#(
  parameter int LANES = 4,
  parameter bit DIR = 1'b0
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       tst_mode,

  // Configuration and pair control
  input  logic [3:0]                 cfg_lead_b,
  input  logic [27:0]                cfg_slack_base,
  input  logic [7:0]                 cfg_slack_size,
  input  logic [3:0]                 pair_clear,
  input  logic [47:0]                pair_restart_seq,

  // Leading group
  input  logic                       wr_valid,
  input  logic [1:0]                 wr_pair,
  input  logic [LANES-1:0]           wr_lane_valid,
  input  logic [LANES-1:0]           wr_lane_regwrite,
  input  logic [LANES*ROW_BITS-1:0]  wr_lane_row,
  input  logic [LANES*128-1:0]       wr_lane_rec,

  // Trailing group
  input  logic                       rd_valid,
  input  logic [1:0]                 rd_pair,
  input  logic [3:0]                 rd_count,
  input  logic [LANES-1:0]           rd_lane_read,
  input  logic [LANES*ROW_BITS-1:0]  rd_lane_row,
  output logic [LANES*128-1:0]       rd_data,

  // Retire credits, four bits per pair
  output logic [15:0]                lead_crd,
  output logic [15:0]                trail_crd,

  // Checkpoint queue reservations
  input  logic [PAIRS*LANES-1:0]     res_held_zero,
  input  logic [LANES*SHARED_BITS-1:0] res_shared_free,
  output logic [PAIRS*LANES-1:0]     reserve,

  // Memory test
  input  logic                       mbist_select,
  input  logic [31:0]                bist_ctrl,
  output logic [2*LANES-1:0]         bist_fail
);

  localparam int LANE_BITS = (LANES > 1) ? $clog2(LANES) : 1;

  // Write and read registers at the macro pins
  logic [LANES-1:0]          write_enable_q;
  logic [ROW_BITS-1:0]       write_row_q [LANES];
  logic [LANES-1:0]          write_regwrite_q;
  logic [1:0]                write_pair_q;
  logic [LANES-1:0]          read_enable_q;
  logic [ROW_BITS-1:0]       read_row_q [LANES];
  logic                      read_valid_q;
  logic [1:0]                read_pair_q;
  logic [3:0]                read_count_q;

  // Register-write bit of every slack entry
  logic [LANES-1:0]          regwrite_bits [SLACK_ROWS];

  // Pair control
  logic [3:0]                clear_d;
  logic [PAIRS-1:0]          engine_clear;
  logic [ROW_BITS-1:0]       region_base [PAIRS];
  logic [ROW_BITS-1:0]       region_last [PAIRS];
  logic [10:0]               region_entries [PAIRS];

  // Trailing credit engine state
  logic [LANES-1:0]          start_lane [PAIRS];
  logic [LANES-1:0]          head_select [PAIRS];
  logic [LANES-1:0]          head_bit [PAIRS];
  logic [7:0]                lane_written [PAIRS][LANES];
  logic [LANES-1:0]          lane_filled [PAIRS];
  logic [ROW_BITS-1:0]       row_next [PAIRS];
  logic [ROW_BITS-1:0]       row_after [PAIRS];
  logic [1:0]                shared_turn;
  logic [PAIRS*LANES-1:0]    reserve_q;
  logic [2:0]                reserve_shared_q [LANES];
  logic [3:0]                trail_credit_q [PAIRS];

  // Trailing credit engine decisions
  logic [LANES-1:0]          credited [PAIRS];
  logic [LANES:1]            run_length [PAIRS];
  logic [3:0]                credit_count [PAIRS];
  logic [LANES-1:0]          next_bit [PAIRS];
  logic [LANES-1:0]          shared_ok [PAIRS];
  logic [1:0]                pairs_ahead [PAIRS];
  logic [LANES-1:0]          held_free [PAIRS];

  // Leading credits
  logic [10:0]               lead_owed [PAIRS];
  logic [3:0]                lead_credit [PAIRS];
  logic [3:0]                lead_credit_q [PAIRS];

  // Register the leading write, gated per lane
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable_q <= '0;
    end
    else begin
      write_enable_q <= wr_lane_valid & {LANES{wr_valid}};
    end
  end

  always_ff @(posedge clk) begin
    write_pair_q <= wr_pair;
  end

  for (genvar l = 0; l < LANES; l++) begin : g_write
    logic                write_clock;
    logic [ROW_BITS-1:0] row;
    logic [127:0]        data;
    logic                regwrite;

    rcu_clock_gate u_gate (
      .clk         (clk),
      .enable      (wr_valid & wr_lane_valid[l]),
      .test_enable (tst_mode),
      .gclk        (write_clock)
    );

    always_ff @(posedge write_clock) begin
      row <= wr_lane_row[ROW_BITS*l +: ROW_BITS];
      data <= wr_lane_rec[128*l +: 128];
      regwrite <= wr_lane_regwrite[l];
    end

    assign write_row_q[l] = row;
    assign write_regwrite_q[l] = regwrite;
  end

  // Register the trailing read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_enable_q <= '0;
      read_valid_q <= 1'b0;
    end
    else begin
      read_enable_q <= rd_lane_read & {LANES{rd_valid}};
      read_valid_q <= rd_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_pair_q <= rd_pair;
    read_count_q <= rd_count;
    for (int l = 0; l < LANES; l++) begin
      read_row_q[l] <= rd_lane_row[ROW_BITS*l +: ROW_BITS];
    end
  end

  // Slack macros, two per lane
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    rcu_sram_2p_128x64 u_sram_lo (
      .clk          (clk),
      .wen          (write_enable_q[l]),
      .waddr        (write_row_q[l]),
      .wdata        (g_write[l].data[63:0]),
      .ren          (read_enable_q[l]),
      .raddr        (read_row_q[l]),
      .rdata        (rd_data[128*l +: 64]),
      .mbist_select (mbist_select),
      .bist_ctrl    (bist_ctrl),
      .bist_fail    (bist_fail[2*l])
    );

    rcu_sram_2p_128x64 u_sram_hi (
      .clk          (clk),
      .wen          (write_enable_q[l]),
      .waddr        (write_row_q[l]),
      .wdata        (g_write[l].data[127:64]),
      .ren          (read_enable_q[l]),
      .raddr        (read_row_q[l]),
      .rdata        (rd_data[128*l+64 +: 64]),
      .mbist_select (mbist_select),
      .bist_ctrl    (bist_ctrl),
      .bist_fail    (bist_fail[2*l+1])
    );
  end

  // Store the register-write bit with the entry
  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (write_enable_q[l]) begin
        regwrite_bits[write_row_q[l]][l] <= write_regwrite_q[l];
      end
    end
  end

  // Hold a pair's engines one cycle past its clear
  // Credits then appear only after the core has seen the clear fall.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_d <= '1;
    end
    else begin
      clear_d <= pair_clear;
    end
  end

  always_comb begin
    for (int p = 0; p < PAIRS; p++) begin
      engine_clear[p] = pair_clear[p] | clear_d[p] | (cfg_lead_b[p] != DIR);
    end
  end

  // Register the region bounds
  // A region changes only while its pair is disabled, long before the
  // engine leaves its clear.
  always_ff @(posedge clk) begin
    for (int p = 0; p < PAIRS; p++) begin
      logic [ROW_BITS-1:0] mask;
      mask = ROW_BITS'((16 << cfg_slack_size[2*p +: 2]) - 1);
      region_base[p] <= cfg_slack_base[7*p +: 7];
      region_last[p] <= cfg_slack_base[7*p +: 7] + mask;
      region_entries[p] <= 11'((16 << cfg_slack_size[2*p +: 2]) * LANES);
    end
  end

  // Find the pairs whose guaranteed entry of a lane is free
  always_comb begin
    for (int p = 0; p < PAIRS; p++) begin
      for (int l = 0; l < LANES; l++) begin
        held_free[p][l] = res_held_zero[LANES*p+l] & !reserve_q[LANES*p+l];
      end
    end
  end

  // Share the common entries of each lane among the pairs
  // A pair may take one while more are free than the entries taken in the
  // last cycle, which the queue does not count yet, and one for each running
  // pair of the direction ahead of it in a priority order that turns every
  // cycle. Counting running pairs rather than those that want an entry keeps
  // the head bits of other pairs off this path.
  always_comb begin
    for (int p = 0; p < PAIRS; p++) begin
      logic [1:0] place;
      place = 2'(p) - shared_turn;
      pairs_ahead[p] = '0;
      for (int q = 0; q < PAIRS; q++) begin
        logic [1:0] other;
        logic ahead;
        other = 2'(q) - shared_turn;
        ahead = !engine_clear[q] & (other < place);
        pairs_ahead[p] = pairs_ahead[p] + {1'b0, ahead};
      end
    end
    for (int l = 0; l < LANES; l++) begin
      for (int p = 0; p < PAIRS; p++) begin
        shared_ok[p][l] = (32'(reserve_shared_q[l]) + 32'(pairs_ahead[p]) < 32'(res_shared_free[SHARED_BITS*l +: SHARED_BITS]));
      end
    end
  end

  // Decide trailing credits in sequence order
  // An entry is credited when it is written and, for a register write, a
  // checkpoint queue entry of its lane can be reserved. The run stops at the
  // first entry that fails.
  always_comb begin
    for (int p = 0; p < PAIRS; p++) begin
      logic [LANES-1:0] entry_ok;
      logic [LANES:1] run_from [LANES];
      for (int l = 0; l < LANES; l++) begin
        entry_ok[l] = lane_filled[p][l] & (!head_bit[p][l] | held_free[p][l] | shared_ok[p][l]) & !engine_clear[p];
      end
      for (int c = 0; c < LANES; c++) begin
        run_from[c][1] = entry_ok[c];
        for (int j = 2; j <= LANES; j++) begin
          run_from[c][j] = run_from[c][j-1] & entry_ok[(c + j - 1) % LANES];
        end
      end
      run_length[p] = '0;
      credited[p] = '0;
      for (int c = 0; c < LANES; c++) begin
        run_length[p] = run_length[p] | ({LANES{start_lane[p][c]}} & run_from[c]);
        for (int l = 0; l < LANES; l++) begin
          credited[p][l] = credited[p][l] | (start_lane[p][c] & run_from[c][((l - c + LANES) % LANES) + 1]);
        end
      end
      credit_count[p] = '0;
      for (int j = 1; j <= LANES; j++) begin
        logic edge_here;
        edge_here = run_length[p][j] & ((j == LANES) ? 1'b1 : !run_length[p][(j < LANES) ? j + 1 : j]);
        credit_count[p] = credit_count[p] | ({4{edge_here}} & 4'(j));
      end
    end
  end

  // Read the bit behind each lane head
  always_comb begin
    for (int p = 0; p < PAIRS; p++) begin
      for (int l = 0; l < LANES; l++) begin
        logic [ROW_BITS-1:0] row;
        logic [LANES-1:0] bits;
        logic write_next;
        row = head_select[p][l] ? row_after[p] : row_next[p];
        bits = regwrite_bits[row];
        write_next = write_enable_q[l] & (write_pair_q == 2'(p)) & (lane_written[p][l] == 8'd1);
        next_bit[p][l] = write_next ? write_regwrite_q[l] : bits[l];
      end
    end
  end

  // Advance the trailing credit engines
  always_ff @(posedge clk) begin
    for (int p = 0; p < PAIRS; p++) begin
      logic [11:0] restart;
      logic [ROW_BITS-1:0] restart_row;
      logic [ROW_BITS-1:0] mask;
      logic [ROW_BITS-1:0] first_row;
      logic [ROW_BITS-1:0] second_row;
      logic [LANE_BITS-1:0] first_lane;
      logic advance;
      restart = pair_restart_seq[12*p +: 12];
      restart_row = ROW_BITS'(restart / 12'(LANES));
      mask = ROW_BITS'((16 << cfg_slack_size[2*p +: 2]) - 1);
      first_row = region_base[p] + (restart_row & mask);
      second_row = (first_row == region_last[p]) ? region_base[p] : first_row + 7'd1;
      first_lane = LANE_BITS'(restart % 12'(LANES));
      advance = credited[p][LANES-1];
      if (engine_clear[p]) begin
        for (int l = 0; l < LANES; l++) begin
          start_lane[p][l] <= (first_lane == LANE_BITS'(l));
          head_select[p][l] <= (LANE_BITS'(l) < first_lane);
          lane_written[p][l] <= '0;
          lane_filled[p][l] <= 1'b0;
        end
        row_next[p] <= second_row;
        row_after[p] <= (second_row == region_last[p]) ? region_base[p] : second_row + 7'd1;
      end
      else begin
        for (int l = 0; l < LANES; l++) begin
          logic write_here;
          logic previous;
          write_here = write_enable_q[l] & (write_pair_q == 2'(p));
          previous = credited[p][(l + LANES - 1) % LANES];
          if (start_lane[p][l]) begin
            start_lane[p][l] <= !credited[p][l] | run_length[p][LANES];
          end
          else begin
            start_lane[p][l] <= previous & !credited[p][l];
          end
          head_select[p][l] <= head_select[p][l] ^ credited[p][l] ^ advance;

          // Count entries written and not credited, with the sums ready
          // before the late credit decision
          if (credited[p][l] && !write_here) begin
            lane_written[p][l] <= lane_written[p][l] - 8'd1;
          end
          else if (!credited[p][l] && write_here) begin
            lane_written[p][l] <= lane_written[p][l] + 8'd1;
          end
          lane_filled[p][l] <= write_here | (lane_written[p][l] > 8'd1) | ((lane_written[p][l] == 8'd1) & !credited[p][l]);
        end
        if (advance) begin
          row_next[p] <= row_after[p];
          row_after[p] <= (row_after[p] == region_last[p]) ? region_base[p] : row_after[p] + 7'd1;
        end
      end
    end
  end

  // Track the register-write bit of each lane head
  always_ff @(posedge clk) begin
    for (int p = 0; p < PAIRS; p++) begin
      for (int l = 0; l < LANES; l++) begin
        logic write_head;
        write_head = write_enable_q[l] & (write_pair_q == 2'(p)) & (lane_written[p][l] == 8'd0);
        if (credited[p][l]) begin
          head_bit[p][l] <= next_bit[p][l];
        end
        else if (write_head) begin
          head_bit[p][l] <= write_regwrite_q[l];
        end
      end
    end
  end

  // Reserve checkpoint queue entries for credited register writes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserve_q <= '0;
      shared_turn <= '0;
      for (int l = 0; l < LANES; l++) begin
        reserve_shared_q[l] <= '0;
      end
    end
    else begin
      for (int l = 0; l < LANES; l++) begin
        logic [2:0] shared;
        logic taken;
        shared = '0;
        for (int p = 0; p < PAIRS; p++) begin
          reserve_q[LANES*p+l] <= credited[p][l] & head_bit[p][l];
          taken = credited[p][l] & head_bit[p][l] & !held_free[p][l];
          shared = shared + {2'b00, taken};
        end
        reserve_shared_q[l] <= shared;
      end
      shared_turn <= shared_turn + 2'd1;
    end
  end

  assign reserve = reserve_q;

  // Return leading credits for free entries
  always_comb begin
    for (int p = 0; p < PAIRS; p++) begin
      lead_credit[p] = (lead_owed[p][10:3] != '0) ? 4'd8 : {1'b0, lead_owed[p][2:0]};
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PAIRS; p++) begin
      logic [3:0] freed;
      freed = (read_valid_q && (read_pair_q == 2'(p))) ? read_count_q : 4'd0;
      if (engine_clear[p]) begin
        lead_owed[p] <= region_entries[p];
      end
      else begin
        lead_owed[p] <= lead_owed[p] - 11'(lead_credit[p]) + 11'(freed);
      end
    end
  end

  // Register the credits
  // The credit registers reset with the clears, so that no credit leaves in
  // the first cycle of a reset while the clears are already asserted.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int p = 0; p < PAIRS; p++) begin
        lead_credit_q[p] <= '0;
        trail_credit_q[p] <= '0;
      end
    end
    else begin
      for (int p = 0; p < PAIRS; p++) begin
        lead_credit_q[p] <= engine_clear[p] ? '0 : lead_credit[p];
        trail_credit_q[p] <= engine_clear[p] ? '0 : credit_count[p];
      end
    end
  end

  always_comb begin
    for (int p = 0; p < PAIRS; p++) begin
      lead_crd[4*p +: 4] = lead_credit_q[p];
      trail_crd[4*p +: 4] = trail_credit_q[p];
    end
  end

endmodule
