// Vidalia-RCU top level

module vidalia_rcu
  import rcu_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic           clk,
  input  logic           hclk,
  input  logic           rst_n,
  input  logic           hrst_n,

  // Core A
  input  logic [7:0]     a_ret_valid,
  input  logic [1:0]     a_ret_tid,
  input  logic [1023:0]  a_ret_rec,
  input  logic [31:0]    a_ret_par,
  output logic [15:0]    a_ret_crd,
  output logic [3:0]     a_ret_clear,
  output logic [1:0]     a_vrd_valid,
  output logic [3:0]     a_vrd_tid,
  output logic [23:0]    a_vrd_seq,
  output logic [1:0]     a_vrd_mismatch,
  output logic           a_rst_valid,
  output logic [1:0]     a_rst_tid,
  output logic [3:0]     a_rst_index,
  output logic [255:0]   a_rst_data,
  output logic           a_rst_last,
  input  logic           a_log_valid,
  input  logic [1:0]     a_log_tid,
  input  logic [11:0]    a_log_seq,
  input  logic [39:0]    a_log_addr,
  input  logic [63:0]    a_log_data,
  input  logic [3:0]     a_log_drained,
  output logic [3:0]     a_log_crd,
  output logic [3:0]     a_log_clear,
  output logic [3:0]     a_log_flush,
  output logic           a_rpl_valid,
  output logic [39:0]    a_rpl_addr,
  output logic [63:0]    a_rpl_data,
  input  logic           a_rpl_ready,

  // Core B
  input  logic [7:0]     b_ret_valid,
  input  logic [1:0]     b_ret_tid,
  input  logic [1023:0]  b_ret_rec,
  input  logic [31:0]    b_ret_par,
  output logic [15:0]    b_ret_crd,
  output logic [3:0]     b_ret_clear,
  output logic [1:0]     b_vrd_valid,
  output logic [3:0]     b_vrd_tid,
  output logic [23:0]    b_vrd_seq,
  output logic [1:0]     b_vrd_mismatch,
  output logic           b_rst_valid,
  output logic [1:0]     b_rst_tid,
  output logic [3:0]     b_rst_index,
  output logic [255:0]   b_rst_data,
  output logic           b_rst_last,
  input  logic           b_log_valid,
  input  logic [1:0]     b_log_tid,
  input  logic [11:0]    b_log_seq,
  input  logic [39:0]    b_log_addr,
  input  logic [63:0]    b_log_data,
  input  logic [3:0]     b_log_drained,
  output logic [3:0]     b_log_crd,
  output logic [3:0]     b_log_clear,
  output logic [3:0]     b_log_flush,
  output logic           b_rpl_valid,
  output logic [39:0]    b_rpl_addr,
  output logic [63:0]    b_rpl_data,
  input  logic           b_rpl_ready,

  // AHB-Lite slave
  input  logic           ahb_hsel,
  input  logic [7:0]     ahb_haddr,
  input  logic [1:0]     ahb_htrans,
  input  logic           ahb_hwrite,
  input  logic [2:0]     ahb_hsize,
  input  logic [31:0]    ahb_hwdata,
  input  logic           ahb_hready,
  output logic           ahb_hreadyout,
  output logic           ahb_hresp,
  output logic [31:0]    ahb_hrdata,

  // RAS
  output logic           ras_valid,
  output logic [2:0]     ras_class,
  output logic [1:0]     ras_pair,
  output logic           ras_fatal,

  // Test
  input  logic           tst_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic           tst_scan_en,
  input  logic [23:0]    tst_si,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [23:0]    tst_so,
  input  logic           tst_mbist_en,
  input  logic           tst_mbist_start,
  output logic           tst_mbist_done,
  output logic           tst_mbist_fail
);

  // Resets
  logic                     clk_rst_n;
  logic                     hclk_rst_n;

  // Configuration and pair control
  logic [3:0]               cfg_enable;
  logic [3:0]               cfg_lead_b;
  logic [27:0]              cfg_slack_base;
  logic [7:0]               cfg_slack_size;
  logic [35:0]              cfg_log_base;
  logic [7:0]               cfg_log_size;
  logic                     err_clear;
  logic                     count_clear;
  logic [3:0]               pair_run;
  logic [3:0]               pair_clear;
  logic [47:0]              pair_restart_seq;
  logic [47:0]              pair_verified;
  logic [7:0]               pair_state;
  logic [3:0]               pair_start_phase;
  logic [3:0]               log_ring_reset;
  logic [17:0]              err_info;
  logic [31:0]              err_count;

  // Register interface
  logic                     reg_req;
  logic                     reg_write;
  logic [7:2]               reg_addr;
  logic [31:0]              reg_wdata;
  logic                     reg_ack;
  logic [31:0]              reg_rdata;
  logic                     reg_err;

  // Ingest groups, index 0 = core A, 1 = core B
  logic                     grp_lead [2];
  logic                     grp_trail [2];
  logic [1:0]               grp_pair [2];
  logic [3:0]               grp_read_count [2];
  logic [11:0]              grp_last_seq [2];
  logic                     grp_protocol [2];
  logic [2:0]               grp_first_lane [2];
  logic [LANES-1:0]         lane_valid [2];
  logic [LANES-1:0]         lane_read [2];
  logic [LANES-1:0]         lane_poison [2];
  logic [LANES-1:0]         lane_regwrite [2];
  logic [LANES*ROW_BITS-1:0] lane_row [2];
  logic [LANES*128-1:0]     lane_rec [2];
  logic                     ingest_ev_valid [2];
  logic [2:0]               ingest_ev_class [2];
  logic [1:0]               ingest_ev_pair [2];
  logic [11:0]              ingest_ev_seq [2];

  // Directions, index 0 = AB, 1 = BA
  logic [LANES*128-1:0]     slack_rdata [2];
  logic [15:0]              lead_crd [2];
  logic [15:0]              trail_crd [2];
  logic [2*PAIRS*LANES-1:0] reserve;
  logic [2*PAIRS*LANES-1:0] held_zero;
  logic [2*LANES*SHARED_BITS-1:0] shared_free;
  logic                     res_valid [2];
  logic [1:0]               res_pair [2];
  logic [11:0]              res_last_seq [2];
  logic                     res_protocol [2];
  logic [2:0]               res_first_lane [2];
  logic [LANES-1:0]         res_lane_valid [2];
  logic [LANES-1:0]         res_lane_match [2];
  logic [LANES-1:0]         res_lane_poison [2];
  logic [LANES-1:0]         res_lane_lead_poison [2];
  logic [LANES-1:0]         res_lane_regwrite [2];
  logic [LANES*6-1:0]       res_lane_dest [2];
  logic [LANES*64-1:0]      res_lane_data [2];
  logic [1:0]               vrd_a_valid;
  logic [3:0]               vrd_a_tid;
  logic [23:0]              vrd_a_seq;
  logic [1:0]               vrd_a_mismatch;
  logic [1:0]               vrd_b_valid;
  logic [3:0]               vrd_b_tid;
  logic [23:0]              vrd_b_seq;
  logic [1:0]               vrd_b_mismatch;
  logic [1:0]               vrd_mm_valid;
  logic [3:0]               vrd_mm_pair;
  logic [23:0]              vrd_mm_seq;
  logic [3:0]               pair_mismatch;
  logic [47:0]              vrd_verified [2];
  logic [2*LANES-1:0]       enq_candidate;
  logic [2*LANES-1:0]       enq_lane;
  logic [3:0]               enq_pair;
  logic                     verdict_ev_valid [2];
  logic [2:0]               verdict_ev_class [2];
  logic [1:0]               verdict_ev_pair [2];
  logic [11:0]              verdict_ev_seq [2];

  // Checkpoint and recovery
  logic [7:0]               ckpt_busy;
  logic                     restore_start;
  logic                     restore_dir;
  logic [1:0]               restore_pair;
  logic                     restore_done;
  logic                     restore_parity_err;
  logic                     replay_start;
  logic                     replay_dir;
  logic [1:0]               replay_pair;
  logic [11:0]              replay_from;
  logic [1:0]               replay_done;
  logic                     rec_ev_valid;
  logic [2:0]               rec_ev_class;
  logic [1:0]               rec_ev_pair;
  logic [11:0]              rec_ev_seq;
  logic                     log_ev_valid [2];
  logic [2:0]               log_ev_class [2];
  logic [1:0]               log_ev_pair [2];
  logic [11:0]              log_ev_seq [2];

  // Memory test
  logic [63:0]              slack_ctrl;
  logic [31:0]              ckpt_ctrl;
  logic [31:0]              log_ctrl;
  logic [2*LANES-1:0]       slack_fail [2];
  logic [31:0]              slack_fail_map;
  logic [7:0]               ckpt_fail;
  logic [1:0]               log_fail [2];
  logic                     mbist_done;
  logic                     mbist_fail;
  logic                     mbist_running;
  logic [43:0]              mbist_fail_map;
  logic                     mb_ev_valid;
  logic [2:0]               mb_ev_class;
  logic [1:0]               mb_ev_pair;
  logic [11:0]              mb_ev_seq;

  // Reset synchronizers
  rcu_reset_sync u_rst_sync (
    .clk         (clk),
    .rst_n_async (rst_n),
    .test_mode   (tst_mode),
    .rst_n       (clk_rst_n)
  );

  rcu_reset_sync u_hrst_sync (
    .clk         (hclk),
    .rst_n_async (hrst_n),
    .test_mode   (tst_mode),
    .rst_n       (hclk_rst_n)
  );

  // Retire ingest, one per core
  rcu_ingest #(
    .LANES (LANES),
    .CORE  (1'b0)
  ) u_ingest_a (
    .clk              (clk),
    .rst_n            (clk_rst_n),
    .ret_valid        (a_ret_valid),
    .ret_tid          (a_ret_tid),
    .ret_rec          (a_ret_rec),
    .ret_par          (a_ret_par),
    .ret_crd          (a_ret_crd),
    .ret_clear        (a_ret_clear),
    .cfg_lead_b       (cfg_lead_b),
    .cfg_slack_base   (cfg_slack_base),
    .cfg_slack_size   (cfg_slack_size),
    .pair_clear       (pair_clear),
    .pair_mismatch    (pair_mismatch),
    .pair_restart_seq (pair_restart_seq),
    .grp_lead         (grp_lead[0]),
    .grp_trail        (grp_trail[0]),
    .grp_pair         (grp_pair[0]),
    .grp_read_count   (grp_read_count[0]),
    .grp_last_seq     (grp_last_seq[0]),
    .grp_protocol     (grp_protocol[0]),
    .grp_first_lane   (grp_first_lane[0]),
    .lane_valid       (lane_valid[0]),
    .lane_read        (lane_read[0]),
    .lane_poison      (lane_poison[0]),
    .lane_regwrite    (lane_regwrite[0]),
    .lane_row         (lane_row[0]),
    .lane_rec         (lane_rec[0]),
    .ev_valid         (ingest_ev_valid[0]),
    .ev_class         (ingest_ev_class[0]),
    .ev_pair          (ingest_ev_pair[0]),
    .ev_seq           (ingest_ev_seq[0])
  );

  rcu_ingest #(
    .LANES (LANES),
    .CORE  (1'b1)
  ) u_ingest_b (
    .clk              (clk),
    .rst_n            (clk_rst_n),
    .ret_valid        (b_ret_valid),
    .ret_tid          (b_ret_tid),
    .ret_rec          (b_ret_rec),
    .ret_par          (b_ret_par),
    .ret_crd          (b_ret_crd),
    .ret_clear        (b_ret_clear),
    .cfg_lead_b       (cfg_lead_b),
    .cfg_slack_base   (cfg_slack_base),
    .cfg_slack_size   (cfg_slack_size),
    .pair_clear       (pair_clear),
    .pair_mismatch    (pair_mismatch),
    .pair_restart_seq (pair_restart_seq),
    .grp_lead         (grp_lead[1]),
    .grp_trail        (grp_trail[1]),
    .grp_pair         (grp_pair[1]),
    .grp_read_count   (grp_read_count[1]),
    .grp_last_seq     (grp_last_seq[1]),
    .grp_protocol     (grp_protocol[1]),
    .grp_first_lane   (grp_first_lane[1]),
    .lane_valid       (lane_valid[1]),
    .lane_read        (lane_read[1]),
    .lane_poison      (lane_poison[1]),
    .lane_regwrite    (lane_regwrite[1]),
    .lane_row         (lane_row[1]),
    .lane_rec         (lane_rec[1]),
    .ev_valid         (ingest_ev_valid[1]),
    .ev_class         (ingest_ev_class[1]),
    .ev_pair          (ingest_ev_pair[1]),
    .ev_seq           (ingest_ev_seq[1])
  );

  // Slack, written by the leading core and read against the trailing one
  rcu_slack #(
    .LANES (LANES),
    .DIR   (1'b0)
  ) u_slack_ab (
    .clk              (clk),
    .rst_n            (clk_rst_n),
    .tst_mode         (tst_mode),
    .cfg_lead_b       (cfg_lead_b),
    .cfg_slack_base   (cfg_slack_base),
    .cfg_slack_size   (cfg_slack_size),
    .pair_clear       (pair_clear),
    .pair_restart_seq (pair_restart_seq),
    .wr_valid         (grp_lead[0]),
    .wr_pair          (grp_pair[0]),
    .wr_lane_valid    (lane_valid[0]),
    .wr_lane_regwrite (lane_regwrite[0]),
    .wr_lane_row      (lane_row[0]),
    .wr_lane_rec      (lane_rec[0]),
    .rd_valid         (grp_trail[1]),
    .rd_pair          (grp_pair[1]),
    .rd_count         (grp_read_count[1]),
    .rd_lane_read     (lane_read[1]),
    .rd_lane_row      (lane_row[1]),
    .rd_data          (slack_rdata[0]),
    .lead_crd         (lead_crd[0]),
    .trail_crd        (trail_crd[0]),
    .res_held_zero    (held_zero[0 +: PAIRS*LANES]),
    .res_shared_free  (shared_free[0 +: LANES*SHARED_BITS]),
    .reserve          (reserve[0 +: PAIRS*LANES]),
    .mbist_select     (tst_mbist_en),
    .bist_ctrl        (slack_ctrl[31:0]),
    .bist_fail        (slack_fail[0])
  );

  rcu_slack #(
    .LANES (LANES),
    .DIR   (1'b1)
  ) u_slack_ba (
    .clk              (clk),
    .rst_n            (clk_rst_n),
    .tst_mode         (tst_mode),
    .cfg_lead_b       (cfg_lead_b),
    .cfg_slack_base   (cfg_slack_base),
    .cfg_slack_size   (cfg_slack_size),
    .pair_clear       (pair_clear),
    .pair_restart_seq (pair_restart_seq),
    .wr_valid         (grp_lead[1]),
    .wr_pair          (grp_pair[1]),
    .wr_lane_valid    (lane_valid[1]),
    .wr_lane_regwrite (lane_regwrite[1]),
    .wr_lane_row      (lane_row[1]),
    .wr_lane_rec      (lane_rec[1]),
    .rd_valid         (grp_trail[0]),
    .rd_pair          (grp_pair[0]),
    .rd_count         (grp_read_count[0]),
    .rd_lane_read     (lane_read[0]),
    .rd_lane_row      (lane_row[0]),
    .rd_data          (slack_rdata[1]),
    .lead_crd         (lead_crd[1]),
    .trail_crd        (trail_crd[1]),
    .res_held_zero    (held_zero[PAIRS*LANES +: PAIRS*LANES]),
    .res_shared_free  (shared_free[LANES*SHARED_BITS +: LANES*SHARED_BITS]),
    .reserve          (reserve[PAIRS*LANES +: PAIRS*LANES]),
    .mbist_select     (tst_mbist_en),
    .bist_ctrl        (slack_ctrl[63:32]),
    .bist_fail        (slack_fail[1])
  );

  // Return credits
  // A pair outside a direction holds that direction's credits at zero, so
  // the two sources of each core are merged by OR.
  // A thread whose clear is on the pins gets no credit in that cycle.
  for (genvar t = 0; t < 4; t++) begin : g_credit
    assign a_ret_crd[4*t +: 4] = (lead_crd[0][4*t +: 4] | trail_crd[1][4*t +: 4]) & {4{~a_ret_clear[t]}};
    assign b_ret_crd[4*t +: 4] = (lead_crd[1][4*t +: 4] | trail_crd[0][4*t +: 4]) & {4{~b_ret_clear[t]}};
  end

  // Mark the pairs with a mismatch verdict on the pins
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      pair_mismatch[p] = (vrd_mm_valid[0] && vrd_mm_pair[1:0] == 2'(p)) || (vrd_mm_valid[1] && vrd_mm_pair[3:2] == 2'(p));
    end
  end

  // Compare lanes against the trailing core
  rcu_compare #(
    .LANES (LANES)
  ) u_compare_ab (
    .clk                  (clk),
    .rst_n                (clk_rst_n),
    .tst_mode             (tst_mode),
    .pair_clear           (pair_clear),
    .grp_valid            (grp_trail[1]),
    .grp_pair             (grp_pair[1]),
    .grp_last_seq         (grp_last_seq[1]),
    .grp_protocol         (grp_protocol[1]),
    .grp_first_lane       (grp_first_lane[1]),
    .grp_lane_valid       (lane_valid[1]),
    .grp_lane_poison      (lane_poison[1]),
    .grp_lane_rec         (lane_rec[1]),
    .rd_data              (slack_rdata[0]),
    .res_valid            (res_valid[0]),
    .res_pair             (res_pair[0]),
    .res_last_seq         (res_last_seq[0]),
    .res_protocol         (res_protocol[0]),
    .res_first_lane       (res_first_lane[0]),
    .res_lane_valid       (res_lane_valid[0]),
    .res_lane_match       (res_lane_match[0]),
    .res_lane_poison      (res_lane_poison[0]),
    .res_lane_lead_poison (res_lane_lead_poison[0]),
    .res_lane_regwrite    (res_lane_regwrite[0]),
    .res_lane_dest        (res_lane_dest[0]),
    .res_lane_data        (res_lane_data[0])
  );

  rcu_compare #(
    .LANES (LANES)
  ) u_compare_ba (
    .clk                  (clk),
    .rst_n                (clk_rst_n),
    .tst_mode             (tst_mode),
    .pair_clear           (pair_clear),
    .grp_valid            (grp_trail[0]),
    .grp_pair             (grp_pair[0]),
    .grp_last_seq         (grp_last_seq[0]),
    .grp_protocol         (grp_protocol[0]),
    .grp_first_lane       (grp_first_lane[0]),
    .grp_lane_valid       (lane_valid[0]),
    .grp_lane_poison      (lane_poison[0]),
    .grp_lane_rec         (lane_rec[0]),
    .rd_data              (slack_rdata[1]),
    .res_valid            (res_valid[1]),
    .res_pair             (res_pair[1]),
    .res_last_seq         (res_last_seq[1]),
    .res_protocol         (res_protocol[1]),
    .res_first_lane       (res_first_lane[1]),
    .res_lane_valid       (res_lane_valid[1]),
    .res_lane_match       (res_lane_match[1]),
    .res_lane_poison      (res_lane_poison[1]),
    .res_lane_lead_poison (res_lane_lead_poison[1]),
    .res_lane_regwrite    (res_lane_regwrite[1]),
    .res_lane_dest        (res_lane_dest[1]),
    .res_lane_data        (res_lane_data[1])
  );

  // Verdicts, slot 0 for AB and slot 1 for BA
  rcu_verdict #(
    .LANES (LANES)
  ) u_verdict_ab (
    .clk                  (clk),
    .rst_n                (clk_rst_n),
    .pair_run             (pair_run),
    .pair_clear           (pair_clear),
    .pair_restart_seq     (pair_restart_seq),
    .pair_start_phase     (pair_start_phase),
    .res_valid            (res_valid[0]),
    .res_pair             (res_pair[0]),
    .res_last_seq         (res_last_seq[0]),
    .res_protocol         (res_protocol[0]),
    .res_lane_valid       (res_lane_valid[0]),
    .res_lane_match       (res_lane_match[0]),
    .res_lane_poison      (res_lane_poison[0]),
    .res_lane_lead_poison (res_lane_lead_poison[0]),
    .res_lane_regwrite    (res_lane_regwrite[0]),
    .vrd_a_valid          (vrd_a_valid[0]),
    .vrd_a_tid            (vrd_a_tid[1:0]),
    .vrd_a_seq            (vrd_a_seq[11:0]),
    .vrd_a_mismatch       (vrd_a_mismatch[0]),
    .vrd_b_valid          (vrd_b_valid[0]),
    .vrd_b_tid            (vrd_b_tid[1:0]),
    .vrd_b_seq            (vrd_b_seq[11:0]),
    .vrd_b_mismatch       (vrd_b_mismatch[0]),
    .vrd_mm_valid         (vrd_mm_valid[0]),
    .vrd_mm_pair          (vrd_mm_pair[1:0]),
    .vrd_mm_seq           (vrd_mm_seq[11:0]),
    .vrd_verified         (vrd_verified[0]),
    .enq_lane             (enq_lane[0 +: LANES]),
    .enq_pair             (enq_pair[1:0]),
    .ev_valid             (verdict_ev_valid[0]),
    .ev_class             (verdict_ev_class[0]),
    .ev_pair              (verdict_ev_pair[0]),
    .ev_seq               (verdict_ev_seq[0])
  );

  rcu_verdict #(
    .LANES (LANES)
  ) u_verdict_ba (
    .clk                  (clk),
    .rst_n                (clk_rst_n),
    .pair_run             (pair_run),
    .pair_clear           (pair_clear),
    .pair_restart_seq     (pair_restart_seq),
    .pair_start_phase     (pair_start_phase),
    .res_valid            (res_valid[1]),
    .res_pair             (res_pair[1]),
    .res_last_seq         (res_last_seq[1]),
    .res_protocol         (res_protocol[1]),
    .res_lane_valid       (res_lane_valid[1]),
    .res_lane_match       (res_lane_match[1]),
    .res_lane_poison      (res_lane_poison[1]),
    .res_lane_lead_poison (res_lane_lead_poison[1]),
    .res_lane_regwrite    (res_lane_regwrite[1]),
    .vrd_a_valid          (vrd_a_valid[1]),
    .vrd_a_tid            (vrd_a_tid[3:2]),
    .vrd_a_seq            (vrd_a_seq[23:12]),
    .vrd_a_mismatch       (vrd_a_mismatch[1]),
    .vrd_b_valid          (vrd_b_valid[1]),
    .vrd_b_tid            (vrd_b_tid[3:2]),
    .vrd_b_seq            (vrd_b_seq[23:12]),
    .vrd_b_mismatch       (vrd_b_mismatch[1]),
    .vrd_mm_valid         (vrd_mm_valid[1]),
    .vrd_mm_pair          (vrd_mm_pair[3:2]),
    .vrd_mm_seq           (vrd_mm_seq[23:12]),
    .vrd_verified         (vrd_verified[1]),
    .enq_lane             (enq_lane[LANES +: LANES]),
    .enq_pair             (enq_pair[3:2]),
    .ev_valid             (verdict_ev_valid[1]),
    .ev_class             (verdict_ev_class[1]),
    .ev_pair              (verdict_ev_pair[1]),
    .ev_seq               (verdict_ev_seq[1])
  );

  assign a_vrd_valid = vrd_a_valid;
  assign a_vrd_tid = vrd_a_tid;
  assign a_vrd_seq = vrd_a_seq;
  assign a_vrd_mismatch = vrd_a_mismatch;
  assign b_vrd_valid = vrd_b_valid;
  assign b_vrd_tid = vrd_b_tid;
  assign b_vrd_seq = vrd_b_seq;
  assign b_vrd_mismatch = vrd_b_mismatch;

  // Take each pair's verified sequence from its direction
  always_comb begin
    for (int p = 0; p < PAIRS; p++) begin
      pair_verified[12*p +: 12] = cfg_lead_b[p] ? vrd_verified[1][12*p +: 12] : vrd_verified[0][12*p +: 12];
    end
  end

  // Register checkpoint
  assign enq_candidate = {res_lane_valid[1] & res_lane_regwrite[1], res_lane_valid[0] & res_lane_regwrite[0]};

  rcu_checkpoint #(
    .LANES (LANES)
  ) u_checkpoint (
    .clk                (clk),
    .rst_n              (clk_rst_n),
    .tst_mode           (tst_mode),
    .pair_clear         (pair_clear),
    .enq_candidate      (enq_candidate),
    .enq_lane           (enq_lane),
    .enq_pair           (enq_pair),
    .enq_first          ({res_first_lane[1], res_first_lane[0]}),
    .enq_dest           ({res_lane_dest[1], res_lane_dest[0]}),
    .enq_data           ({res_lane_data[1], res_lane_data[0]}),
    .reserve            (reserve),
    .held_zero          (held_zero),
    .shared_free        (shared_free),
    .ckpt_busy          (ckpt_busy),
    .restore_start      (restore_start),
    .restore_dir        (restore_dir),
    .restore_pair       (restore_pair),
    .restore_done       (restore_done),
    .restore_parity_err (restore_parity_err),
    .a_rst_valid        (a_rst_valid),
    .a_rst_tid          (a_rst_tid),
    .a_rst_index        (a_rst_index),
    .a_rst_data         (a_rst_data),
    .a_rst_last         (a_rst_last),
    .b_rst_valid        (b_rst_valid),
    .b_rst_tid          (b_rst_tid),
    .b_rst_index        (b_rst_index),
    .b_rst_data         (b_rst_data),
    .b_rst_last         (b_rst_last),
    .mbist_select       (tst_mbist_en),
    .bist_ctrl          (ckpt_ctrl),
    .bist_fail          (ckpt_fail)
  );

  // Undo logs, written by the leading core of each direction
  rcu_undo_log #(
    .DIR (0)
  ) u_undo_log_ab (
    .clk            (clk),
    .rst_n          (clk_rst_n),
    .log_valid      (a_log_valid),
    .log_tid        (a_log_tid),
    .log_seq        (a_log_seq),
    .log_addr       (a_log_addr),
    .log_data       (a_log_data),
    .cfg_lead_b     (cfg_lead_b),
    .cfg_log_base   (cfg_log_base),
    .cfg_log_size   (cfg_log_size),
    .pair_verified  (pair_verified),
    .log_ring_reset (log_ring_reset),
    .log_clear      (a_log_clear),
    .replay_start   (replay_start),
    .replay_dir     (replay_dir),
    .replay_pair    (replay_pair),
    .replay_from    (replay_from),
    .rpl_ready      (a_rpl_ready),
    .mbist_select   (tst_mbist_en),
    .bist_ctrl      (log_ctrl),
    .log_crd        (a_log_crd),
    .rpl_valid      (a_rpl_valid),
    .rpl_addr       (a_rpl_addr),
    .rpl_data       (a_rpl_data),
    .replay_done    (replay_done[0]),
    .bist_fail      (log_fail[0]),
    .log_ev_valid   (log_ev_valid[0]),
    .log_ev_class   (log_ev_class[0]),
    .log_ev_pair    (log_ev_pair[0]),
    .log_ev_seq     (log_ev_seq[0])
  );

  rcu_undo_log #(
    .DIR (1)
  ) u_undo_log_ba (
    .clk            (clk),
    .rst_n          (clk_rst_n),
    .log_valid      (b_log_valid),
    .log_tid        (b_log_tid),
    .log_seq        (b_log_seq),
    .log_addr       (b_log_addr),
    .log_data       (b_log_data),
    .cfg_lead_b     (cfg_lead_b),
    .cfg_log_base   (cfg_log_base),
    .cfg_log_size   (cfg_log_size),
    .pair_verified  (pair_verified),
    .log_ring_reset (log_ring_reset),
    .log_clear      (b_log_clear),
    .replay_start   (replay_start),
    .replay_dir     (replay_dir),
    .replay_pair    (replay_pair),
    .replay_from    (replay_from),
    .rpl_ready      (b_rpl_ready),
    .mbist_select   (tst_mbist_en),
    .bist_ctrl      (log_ctrl),
    .log_crd        (b_log_crd),
    .rpl_valid      (b_rpl_valid),
    .rpl_addr       (b_rpl_addr),
    .rpl_data       (b_rpl_data),
    .replay_done    (replay_done[1]),
    .bist_fail      (log_fail[1]),
    .log_ev_valid   (log_ev_valid[1]),
    .log_ev_class   (log_ev_class[1]),
    .log_ev_pair    (log_ev_pair[1]),
    .log_ev_seq     (log_ev_seq[1])
  );

  // Recovery sequencer
  rcu_recovery u_recovery (
    .clk                (clk),
    .rst_n              (clk_rst_n),
    .cfg_enable         (cfg_enable),
    .cfg_lead_b         (cfg_lead_b),
    .mbist_mode         (tst_mbist_en),
    .vrd_mm_valid       (vrd_mm_valid),
    .vrd_mm_pair        (vrd_mm_pair),
    .vrd_mm_seq         (vrd_mm_seq),
    .pair_verified      (pair_verified),
    .a_log_drained      (a_log_drained),
    .b_log_drained      (b_log_drained),
    .ckpt_busy          (ckpt_busy),
    .replay_done        (|replay_done),
    .restore_done       (restore_done),
    .restore_parity_err (restore_parity_err),
    .pair_run           (pair_run),
    .pair_clear         (pair_clear),
    .pair_restart_seq   (pair_restart_seq),
    .a_log_clear        (a_log_clear),
    .b_log_clear        (b_log_clear),
    .a_log_flush        (a_log_flush),
    .b_log_flush        (b_log_flush),
    .log_ring_reset     (log_ring_reset),
    .replay_start       (replay_start),
    .replay_dir         (replay_dir),
    .replay_pair        (replay_pair),
    .replay_from        (replay_from),
    .restore_start      (restore_start),
    .restore_dir        (restore_dir),
    .restore_pair       (restore_pair),
    .pair_state         (pair_state),
    .pair_start_phase   (pair_start_phase),
    .rec_ev_valid       (rec_ev_valid),
    .rec_ev_class       (rec_ev_class),
    .rec_ev_pair        (rec_ev_pair),
    .rec_ev_seq         (rec_ev_seq)
  );

  // Memory test controllers
  always_comb begin
    slack_fail_map = '0;
    slack_fail_map[0 +: 2*LANES] = slack_fail[0];
    slack_fail_map[16 +: 2*LANES] = slack_fail[1];
  end

  rcu_mbist u_mbist (
    .clk               (clk),
    .rst_n             (clk_rst_n),
    .mbist_en          (tst_mbist_en),
    .mbist_start_async (tst_mbist_start),
    .slack_ctrl        (slack_ctrl),
    .ckpt_ctrl         (ckpt_ctrl),
    .log_ctrl          (log_ctrl),
    .slack_fail        (slack_fail_map),
    .ckpt_fail         (ckpt_fail),
    .log_fail          ({log_fail[1], log_fail[0]}),
    .mbist_done        (mbist_done),
    .mbist_fail        (mbist_fail),
    .mbist_running     (mbist_running),
    .mbist_fail_map    (mbist_fail_map),
    .mb_ev_valid       (mb_ev_valid),
    .mb_ev_class       (mb_ev_class),
    .mb_ev_pair        (mb_ev_pair),
    .mb_ev_seq         (mb_ev_seq)
  );

  assign tst_mbist_done = mbist_done;
  assign tst_mbist_fail = mbist_fail;

  // AHB-Lite slave and registers
  rcu_ahb u_ahb (
    .hclk          (hclk),
    .hrst_n        (hclk_rst_n),
    .clk           (clk),
    .rst_n         (clk_rst_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .reg_err       (reg_err)
  );

  rcu_regs u_regs (
    .clk              (clk),
    .rst_n            (clk_rst_n),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .reg_err          (reg_err),
    .cfg_enable       (cfg_enable),
    .cfg_lead_b       (cfg_lead_b),
    .cfg_slack_base   (cfg_slack_base),
    .cfg_slack_size   (cfg_slack_size),
    .cfg_log_base     (cfg_log_base),
    .cfg_log_size     (cfg_log_size),
    .err_clear        (err_clear),
    .count_clear      (count_clear),
    .pair_state       (pair_state),
    .pair_start_phase (pair_start_phase),
    .pair_verified    (pair_verified),
    .err_info         (err_info),
    .err_count        (err_count),
    .mbist_done       (mbist_done),
    .mbist_fail       (mbist_fail),
    .mbist_running    (mbist_running),
    .mbist_fail_map   (mbist_fail_map)
  );

  // Error reporting
  rcu_ras u_ras (
    .clk          (clk),
    .rst_n        (clk_rst_n),
    .ia_ev_valid  (ingest_ev_valid[0]),
    .ia_ev_class  (ingest_ev_class[0]),
    .ia_ev_pair   (ingest_ev_pair[0]),
    .ia_ev_seq    (ingest_ev_seq[0]),
    .ib_ev_valid  (ingest_ev_valid[1]),
    .ib_ev_class  (ingest_ev_class[1]),
    .ib_ev_pair   (ingest_ev_pair[1]),
    .ib_ev_seq    (ingest_ev_seq[1]),
    .v0_ev_valid  (verdict_ev_valid[0]),
    .v0_ev_class  (verdict_ev_class[0]),
    .v0_ev_pair   (verdict_ev_pair[0]),
    .v0_ev_seq    (verdict_ev_seq[0]),
    .v1_ev_valid  (verdict_ev_valid[1]),
    .v1_ev_class  (verdict_ev_class[1]),
    .v1_ev_pair   (verdict_ev_pair[1]),
    .v1_ev_seq    (verdict_ev_seq[1]),
    .l0_ev_valid  (log_ev_valid[0]),
    .l0_ev_class  (log_ev_class[0]),
    .l0_ev_pair   (log_ev_pair[0]),
    .l0_ev_seq    (log_ev_seq[0]),
    .l1_ev_valid  (log_ev_valid[1]),
    .l1_ev_class  (log_ev_class[1]),
    .l1_ev_pair   (log_ev_pair[1]),
    .l1_ev_seq    (log_ev_seq[1]),
    .rec_ev_valid (rec_ev_valid),
    .rec_ev_class (rec_ev_class),
    .rec_ev_pair  (rec_ev_pair),
    .rec_ev_seq   (rec_ev_seq),
    .mb_ev_valid  (mb_ev_valid),
    .mb_ev_class  (mb_ev_class),
    .mb_ev_pair   (mb_ev_pair),
    .mb_ev_seq    (mb_ev_seq),
    .err_clear    (err_clear),
    .count_clear  (count_clear),
    .ras_valid    (ras_valid),
    .ras_class    (ras_class),
    .ras_pair     (ras_pair),
    .ras_fatal    (ras_fatal),
    .err_info     (err_info),
    .err_count    (err_count)
  );

  // Scan chains are stitched in the layout
  assign tst_so = '0;

endmodule
