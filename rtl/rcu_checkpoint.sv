// Register checkpoint

module rcu_checkpoint
  import rcu_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    tst_mode,
  input  logic [3:0]              pair_clear,

  // Verified register writes, per direction
  input  logic [2*LANES-1:0]      enq_candidate,
  input  logic [2*LANES-1:0]      enq_lane,
  input  logic [3:0]              enq_pair,
  input  logic [5:0]              enq_first,
  input  logic [2*LANES*6-1:0]    enq_dest,
  input  logic [2*LANES*64-1:0]   enq_data,

  // Reservations, per direction
  input  logic [2*PAIRS*LANES-1:0] reserve,
  output logic [2*PAIRS*LANES-1:0] held_zero,
  output logic [2*LANES*SHARED_BITS-1:0] shared_free,
  output logic [7:0]               ckpt_busy,

  // Restore
  input  logic                    restore_start,
  input  logic                    restore_dir,
  input  logic [1:0]              restore_pair,
  output logic                    restore_done,
  output logic                    restore_parity_err,
  output logic                    a_rst_valid,
  output logic [1:0]              a_rst_tid,
  output logic [3:0]              a_rst_index,
  output logic [255:0]            a_rst_data,
  output logic                    a_rst_last,
  output logic                    b_rst_valid,
  output logic [1:0]              b_rst_tid,
  output logic [3:0]              b_rst_index,
  output logic [255:0]            b_rst_data,
  output logic                    b_rst_last,

  // Memory test
  input  logic                    mbist_select,
  input  logic [31:0]             bist_ctrl,
  output logic [7:0]              bist_fail
);

  localparam int BANKS = 2 * CKPT_BANKS;

  // Bank write ports from both queues
  logic [BANKS-1:0]    bank_wen;
  logic [BANKS*6-1:0]  bank_waddr;
  logic [BANKS*64-1:0] bank_wdata;
  logic [BANKS*64-1:0] bank_rdata;

  // Parity of every checkpoint word
  logic [63:0]         parity [BANKS];

  // Restore sequencer
  logic                active;
  logic [3:0]          beat;
  logic                direction_q;
  logic [1:0]          pair_q;
  logic [1:0]          read_enable_q;
  logic [5:0]          read_address_q;
  logic                read_direction_q;
  logic                data_valid_q;
  logic [3:0]          data_index_q;
  logic [1:0]          data_pair_q;
  logic                data_direction_q;
  logic [CKPT_BANKS-1:0] data_parity_q;
  logic [255:0]        restore_word;
  logic                parity_error;
  logic                restore_clock;

  // Write queues
  for (genvar d = 0; d < 2; d++) begin : g_queue
    rcu_ckpt_queue #(
      .LANES (LANES)
    ) u_queue (
      .clk           (clk),
      .rst_n         (rst_n),
      .tst_mode      (tst_mode),
      .pair_clear    (pair_clear),
      .enq_candidate (enq_candidate[LANES*d +: LANES]),
      .enq_lane      (enq_lane[LANES*d +: LANES]),
      .enq_pair      (enq_pair[2*d +: 2]),
      .enq_first     (enq_first[3*d +: 3]),
      .enq_dest      (enq_dest[LANES*6*d +: LANES*6]),
      .enq_data      (enq_data[LANES*64*d +: LANES*64]),
      .reserve       (reserve[PAIRS*LANES*d +: PAIRS*LANES]),
      .held_zero     (held_zero[PAIRS*LANES*d +: PAIRS*LANES]),
      .shared_free   (shared_free[LANES*SHARED_BITS*d +: LANES*SHARED_BITS]),
      .busy          (ckpt_busy[4*d +: 4]),
      .bank_wen      (bank_wen[CKPT_BANKS*d +: CKPT_BANKS]),
      .bank_waddr    (bank_waddr[CKPT_BANKS*6*d +: CKPT_BANKS*6]),
      .bank_wdata    (bank_wdata[CKPT_BANKS*64*d +: CKPT_BANKS*64])
    );
  end

  // Banks, four per direction
  for (genvar k = 0; k < BANKS; k++) begin : g_bank
    rcu_sram_2p_64x64 u_sram (
      .clk          (clk),
      .wen          (bank_wen[k]),
      .waddr        (bank_waddr[6*k +: 6]),
      .wdata        (bank_wdata[64*k +: 64]),
      .ren          (read_enable_q[k / CKPT_BANKS]),
      .raddr        (read_address_q),
      .rdata        (bank_rdata[64*k +: 64]),
      .mbist_select (mbist_select),
      .bist_ctrl    (bist_ctrl),
      .bist_fail    (bist_fail[k])
    );
  end

  // Write parity with the word
  always_ff @(posedge clk) begin
    for (int k = 0; k < BANKS; k++) begin
      if (bank_wen[k]) begin
        parity[k][bank_waddr[6*k +: 6]] <= ^bank_wdata[64*k +: 64];
      end
    end
  end

  // Step through the 16 beats of a restore
  // The read enable is decoded per direction ahead of its register, so that
  // the collar gate is the only gate in front of each bank's pin.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      read_enable_q <= 2'b00;
      data_valid_q <= 1'b0;
    end
    else begin
      if (restore_start) begin
        active <= 1'b1;
      end
      else if (beat == 4'd15) begin
        active <= 1'b0;
      end
      read_enable_q[0] <= active & !direction_q;
      read_enable_q[1] <= active & direction_q;
      data_valid_q <= |read_enable_q;
    end
  end

  always_ff @(posedge clk) begin
    if (restore_start) begin
      beat <= '0;
      direction_q <= restore_dir;
      pair_q <= restore_pair;
    end
    else if (active) begin
      beat <= beat + 4'd1;
    end
    read_address_q <= {pair_q, beat};
    read_direction_q <= direction_q;
    data_index_q <= read_address_q[3:0];
    data_pair_q <= read_address_q[5:4];
    data_direction_q <= read_direction_q;
    for (int j = 0; j < CKPT_BANKS; j++) begin
      data_parity_q[j] <= parity[CKPT_BANKS*read_direction_q + j][read_address_q];
    end
  end

  // Check parity of the beat read
  always_comb begin
    parity_error = 1'b0;
    for (int j = 0; j < CKPT_BANKS; j++) begin
      logic [63:0] word;
      word = data_direction_q ? bank_rdata[64*(CKPT_BANKS+j) +: 64] : bank_rdata[64*j +: 64];
      restore_word[64*j +: 64] = word;
      parity_error = parity_error | ((^word) ^ data_parity_q[j]);
    end
  end

  // Restore outputs, one copy for each core
  rcu_clock_gate u_restore_gate (
    .clk         (clk),
    .enable      (data_valid_q),
    .test_enable (tst_mode),
    .gclk        (restore_clock)
  );

  // Load the beat fields only with a beat, so that they hold between beats
  always_ff @(posedge restore_clock) begin
    a_rst_data <= restore_word;
    b_rst_data <= restore_word;
    a_rst_tid <= data_pair_q;
    a_rst_index <= data_index_q;
    b_rst_tid <= data_pair_q;
    b_rst_index <= data_index_q;
  end

  // Last-beat flags are control outputs, so they reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_rst_valid <= 1'b0;
      b_rst_valid <= 1'b0;
      a_rst_last <= 1'b0;
      b_rst_last <= 1'b0;
      restore_done <= 1'b0;
      restore_parity_err <= 1'b0;
    end
    else begin
      a_rst_valid <= data_valid_q;
      b_rst_valid <= data_valid_q;
      if (data_valid_q) begin
        a_rst_last <= (data_index_q == 4'd15);
        b_rst_last <= (data_index_q == 4'd15);
      end
      restore_done <= data_valid_q & (data_index_q == 4'd15);
      restore_parity_err <= data_valid_q & parity_error;
    end
  end

endmodule
