// Compare lanes of one direction

module rcu_compare
  import rcu_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   tst_mode,
  input  logic [3:0]             pair_clear,

  // Trailing group from ingest
  input  logic                   grp_valid,
  input  logic [1:0]             grp_pair,
  input  logic [11:0]            grp_last_seq,
  input  logic                   grp_protocol,
  input  logic [2:0]             grp_first_lane,
  input  logic [LANES-1:0]       grp_lane_valid,
  input  logic [LANES-1:0]       grp_lane_poison,
  input  logic [LANES*128-1:0]   grp_lane_rec,

  // Slack read data, one cycle after the read
  input  logic [LANES*128-1:0]   rd_data,

  // Lane results
  output logic                   res_valid,
  output logic [1:0]             res_pair,
  output logic [11:0]            res_last_seq,
  output logic                   res_protocol,
  output logic [2:0]             res_first_lane,
  output logic [LANES-1:0]       res_lane_valid,
  output logic [LANES-1:0]       res_lane_match,
  output logic [LANES-1:0]       res_lane_poison,
  output logic [LANES-1:0]       res_lane_lead_poison,

  // Verified register writes for the checkpoint
  output logic [LANES-1:0]       res_lane_regwrite,
  output logic [LANES*6-1:0]     res_lane_dest,
  output logic [LANES*64-1:0]    res_lane_data
);

  // Group stages: 1 at the read address, 2 at the macro read, 3 at the
  // compare register, 4 at the lane result
  logic             valid_1;
  logic             valid_2;
  logic             valid_3;
  logic             valid_4;
  logic [LANES-1:0] lane_valid_1;
  logic [LANES-1:0] lane_valid_2;
  logic [LANES-1:0] lane_valid_3;
  logic [LANES-1:0] lane_valid_4;
  logic [1:0]       pair_1;
  logic [1:0]       pair_2;
  logic [1:0]       pair_3;
  logic [1:0]       pair_4;
  logic [11:0]      last_seq_1;
  logic [11:0]      last_seq_2;
  logic [11:0]      last_seq_3;
  logic [11:0]      last_seq_4;
  logic             protocol_1;
  logic             protocol_2;
  logic             protocol_3;
  logic             protocol_4;
  logic [2:0]       first_lane_1;
  logic [2:0]       first_lane_2;
  logic [2:0]       first_lane_3;
  logic [2:0]       first_lane_4;
  logic [LANES-1:0] poison_1;
  logic [LANES-1:0] poison_2;
  logic [LANES-1:0] poison_3;
  logic [LANES-1:0] poison_4;

  // Carry the group, dropping it when its pair is cleared
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
      valid_4 <= 1'b0;
      lane_valid_1 <= '0;
      lane_valid_2 <= '0;
      lane_valid_3 <= '0;
      lane_valid_4 <= '0;
    end
    else begin
      valid_1 <= grp_valid & !pair_clear[grp_pair];
      valid_2 <= valid_1 & !pair_clear[pair_1];
      valid_3 <= valid_2 & !pair_clear[pair_2];
      valid_4 <= valid_3 & !pair_clear[pair_3];
      lane_valid_1 <= grp_lane_valid & {LANES{grp_valid}};
      lane_valid_2 <= lane_valid_1 & {LANES{valid_1}};
      lane_valid_3 <= lane_valid_2 & {LANES{valid_2}};
      lane_valid_4 <= lane_valid_3 & {LANES{valid_3}};
    end
  end

  always_ff @(posedge clk) begin
    pair_1 <= grp_pair;
    pair_2 <= pair_1;
    pair_3 <= pair_2;
    pair_4 <= pair_3;
    last_seq_1 <= grp_last_seq;
    last_seq_2 <= last_seq_1;
    last_seq_3 <= last_seq_2;
    last_seq_4 <= last_seq_3;
    protocol_1 <= grp_protocol;
    protocol_2 <= protocol_1;
    protocol_3 <= protocol_2;
    protocol_4 <= protocol_3;
    first_lane_1 <= grp_first_lane;
    first_lane_2 <= first_lane_1;
    first_lane_3 <= first_lane_2;
    first_lane_4 <= first_lane_3;
    poison_1 <= grp_lane_poison;
    poison_2 <= poison_1;
    poison_3 <= poison_2;
    poison_4 <= poison_3;
  end

  // Lanes
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic         copy_clock;
    logic         delay_clock;
    logic         compare_clock;
    logic         result_clock;
    logic [127:0] record_copy;
    logic [127:0] record_delay;
    logic [127:0] record_compare;
    logic [127:0] read_compare;
    logic         match;
    logic         lead_poison;
    logic         regwrite;
    logic [5:0]   dest;
    logic [63:0]  data;

    rcu_clock_gate u_copy_gate (
      .clk         (clk),
      .enable      (grp_valid & grp_lane_valid[l]),
      .test_enable (tst_mode),
      .gclk        (copy_clock)
    );

    rcu_clock_gate u_delay_gate (
      .clk         (clk),
      .enable      (lane_valid_1[l]),
      .test_enable (tst_mode),
      .gclk        (delay_clock)
    );

    rcu_clock_gate u_compare_gate (
      .clk         (clk),
      .enable      (lane_valid_2[l]),
      .test_enable (tst_mode),
      .gclk        (compare_clock)
    );

    rcu_clock_gate u_result_gate (
      .clk         (clk),
      .enable      (lane_valid_3[l]),
      .test_enable (tst_mode),
      .gclk        (result_clock)
    );

    // Trailing record, first copy at the macro pins
    always_ff @(posedge copy_clock) begin
      record_copy <= grp_lane_rec[128*l +: 128];
    end

    always_ff @(posedge delay_clock) begin
      record_delay <= record_copy;
    end

    // Compare register
    // Read data enters with no gate in front, the clock gate holds it.
    always_ff @(posedge compare_clock) begin
      read_compare <= rd_data[128*l +: 128];
      record_compare <= record_delay;
    end

    // Lane result
    assign match = (read_compare == record_compare);
    assign lead_poison = (read_compare[REC_RSVD_LSB +: 2] == 2'b11);

    always_ff @(posedge clk) begin
      res_lane_match[l] <= match;
      res_lane_lead_poison[l] <= lead_poison;
    end

    always_ff @(posedge result_clock) begin
      regwrite <= (record_compare[REC_KIND_LSB +: 2] == KIND_REG);
      dest <= record_compare[REC_DEST_LSB +: REC_DEST_BITS];
      data <= record_compare[REC_DATA_LSB +: REC_DATA_BITS];
    end

    assign res_lane_regwrite[l] = regwrite;
    assign res_lane_dest[6*l +: 6] = dest;
    assign res_lane_data[64*l +: 64] = data;
  end

  assign res_valid = valid_4;
  assign res_pair = pair_4;
  assign res_last_seq = last_seq_4;
  assign res_protocol = protocol_4;
  assign res_first_lane = first_lane_4;
  assign res_lane_valid = lane_valid_4;
  assign res_lane_poison = poison_4;

endmodule
