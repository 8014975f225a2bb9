// Verdict of one direction

module rcu_verdict
  import rcu_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,

  // Pair control
  input  logic [3:0]           pair_run,
  input  logic [3:0]           pair_clear,
  input  logic [47:0]          pair_restart_seq,
  input  logic [3:0]           pair_start_phase,

  // Lane results
  input  logic                 res_valid,
  input  logic [1:0]           res_pair,
  input  logic [11:0]          res_last_seq,
  input  logic                 res_protocol,
  input  logic [LANES-1:0]     res_lane_valid,
  input  logic [LANES-1:0]     res_lane_match,
  input  logic [LANES-1:0]     res_lane_poison,
  input  logic [LANES-1:0]     res_lane_lead_poison,
  input  logic [LANES-1:0]     res_lane_regwrite,

  // Verdict slot, one copy for each core
  output logic                 vrd_a_valid,
  output logic [1:0]           vrd_a_tid,
  output logic [11:0]          vrd_a_seq,
  output logic                 vrd_a_mismatch,
  output logic                 vrd_b_valid,
  output logic [1:0]           vrd_b_tid,
  output logic [11:0]          vrd_b_seq,
  output logic                 vrd_b_mismatch,

  // Recovery
  output logic                 vrd_mm_valid,
  output logic [1:0]           vrd_mm_pair,
  output logic [11:0]          vrd_mm_seq,
  output logic [47:0]          vrd_verified,

  // Checkpoint queue entry, valid at the verdict edge
  output logic [LANES-1:0]     enq_lane,
  output logic [1:0]           enq_pair,

  // Error event
  output logic                 ev_valid,
  output logic [2:0]           ev_class,
  output logic [1:0]           ev_pair,
  output logic [11:0]          ev_seq
);

  logic [11:0]      verified [PAIRS];
  logic [PAIRS-1:0] halted;
  logic [PAIRS-1:0] clear_d;
  logic             live;
  logic             all_match;
  logic             any_poison;
  logic             lead_poison;
  logic             pass;
  logic [11:0]      restart_point;
  logic [11:0]      verdict_seq;
  logic             start_stop;
  logic             report;
  logic [2:0]       report_class;

  // Merge the lanes of the group
  assign all_match = &(res_lane_match | ~res_lane_valid);
  assign any_poison = |(res_lane_poison & res_lane_valid);
  assign lead_poison = |(res_lane_lead_poison & ~res_lane_match & res_lane_valid);
  assign pass = all_match & !any_poison;
  assign live = res_valid & pair_run[res_pair] & !pair_clear[res_pair] & !halted[res_pair];
  assign restart_point = verified[res_pair] + 12'd1;
  assign verdict_seq = pass ? res_last_seq : restart_point;

  // Classify the failure
  // A poisoned leading twin was reported by its ingest already. A plain
  // mismatch in the start phase stops the pair, and the recovery sequencer
  // reports it as class 5 alone, with the same start-phase test.
  assign start_stop = pair_start_phase[res_pair] & (restart_point[11:6] == 6'd0);
  assign report = live & !pass & (any_poison | (!lead_poison & !start_stop));

  always_comb begin
    if (any_poison) begin
      report_class = res_protocol ? CLASS_PROTOCOL : CLASS_PARITY;
    end
    else begin
      report_class = CLASS_MISMATCH;
    end
  end

  // Per-pair verified sequence and halt
  always_ff @(posedge clk) begin
    for (int p = 0; p < PAIRS; p++) begin
      if (pair_clear[p]) begin
        verified[p] <= pair_restart_seq[12*p +: 12] - 12'd1;
      end
      else if (live && pass && (res_pair == 2'(p))) begin
        verified[p] <= res_last_seq;
      end
    end
  end

  // Keep a pair halted until its clear has fallen
  // The merge reads the flag in the cycle of the lane result rather than at
  // that register's edge, so the flag falls one edge after the clear. No
  // group of the pair can reach the merge in between, because the pipeline
  // drops every group that meets the clear.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      halted <= '0;
      clear_d <= '1;
    end
    else begin
      clear_d <= pair_clear;
      for (int p = 0; p < PAIRS; p++) begin
        if (live && !pass && (res_pair == 2'(p))) begin
          halted[p] <= 1'b1;
        end
        else if (clear_d[p] && !pair_clear[p]) begin
          halted[p] <= 1'b0;
        end
      end
    end
  end

  always_comb begin
    for (int p = 0; p < PAIRS; p++) begin
      vrd_verified[12*p +: 12] = verified[p];
    end
  end

  // Verdict registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vrd_a_valid <= 1'b0;
      vrd_b_valid <= 1'b0;
      vrd_mm_valid <= 1'b0;
      ev_valid <= 1'b0;
    end
    else begin
      vrd_a_valid <= live;
      vrd_b_valid <= live;
      vrd_mm_valid <= live & !pass;
      ev_valid <= report;
    end
  end

  // Load the slot fields only with a verdict
  always_ff @(posedge clk) begin
    if (live) begin
      vrd_a_tid <= res_pair;
      vrd_a_seq <= verdict_seq;
      vrd_a_mismatch <= !pass;
      vrd_b_tid <= res_pair;
      vrd_b_seq <= verdict_seq;
      vrd_b_mismatch <= !pass;
    end
  end

  always_ff @(posedge clk) begin
    vrd_mm_pair <= res_pair;
    vrd_mm_seq <= restart_point;
    ev_class <= report_class;
    ev_pair <= res_pair;
    ev_seq <= restart_point;
  end

  // Queue verified register writes
  assign enq_lane = res_lane_valid & res_lane_regwrite & {LANES{live & pass}};
  assign enq_pair = res_pair;

endmodule
