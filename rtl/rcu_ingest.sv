// Retire ingest

module rcu_ingest
  import rcu_pkg::*;
#(
  parameter int LANES = 4,
  parameter bit CORE = 1'b0
) (
  input  logic                        clk,
  input  logic                        rst_n,

  // Retire link pins
  input  logic [LINK_LANES-1:0]       ret_valid,
  input  logic [1:0]                  ret_tid,
  input  logic [LINK_LANES*128-1:0]   ret_rec,
  input  logic [LINK_LANES*4-1:0]     ret_par,
  input  logic [15:0]                 ret_crd,
  output logic [3:0]                  ret_clear,

  // Configuration and pair control
  input  logic [3:0]                  cfg_lead_b,
  input  logic [27:0]                 cfg_slack_base,
  input  logic [7:0]                  cfg_slack_size,
  input  logic [3:0]                  pair_clear,
  input  logic [3:0]                  pair_mismatch,
  input  logic [47:0]                 pair_restart_seq,

  // Group towards slack and compare, valid in the cycle after the pins
  output logic                        grp_lead,
  output logic                        grp_trail,
  output logic [1:0]                  grp_pair,
  output logic [3:0]                  grp_read_count,
  output logic [11:0]                 grp_last_seq,
  output logic                        grp_protocol,
  output logic [2:0]                  grp_first_lane,
  output logic [LANES-1:0]            lane_valid,
  output logic [LANES-1:0]            lane_read,
  output logic [LANES-1:0]            lane_poison,
  output logic [LANES-1:0]            lane_regwrite,
  output logic [LANES*ROW_BITS-1:0]   lane_row,
  output logic [LANES*128-1:0]        lane_rec,

  // Errors of leading records
  output logic                        ev_valid,
  output logic [2:0]                  ev_class,
  output logic [1:0]                  ev_pair,
  output logic [11:0]                 ev_seq
);

  localparam int LANE_BITS = (LANES > 1) ? $clog2(LANES) : 1;

  // Port registers
  logic [LINK_LANES-1:0]     valid_q;
  logic [1:0]                tid_q;
  logic [LINK_LANES*128-1:0] rec_q;
  logic [LINK_LANES-1:0]     parity_error_q;
  logic [3:0]                count_q;

  // Per-thread state
  logic [11:0]               expected_seq [PAIRS];
  logic [ROW_BITS-1:0]       row_offset [PAIRS];
  logic [10:0]               outstanding [PAIRS];
  logic [3:0]                clear_q;

  // Group decode
  logic [LINK_LANES-1:0]     parity_error;
  logic [3:0]                valid_count;
  logic [11:0]               seq_now;
  logic [LANE_BITS-1:0]      lane_now;
  logic [ROW_BITS-1:0]       offset_now;
  logic [ROW_BITS-1:0]       offset_next_row;
  logic [ROW_BITS-1:0]       row_mask;
  logic [ROW_BITS-1:0]       row_base;
  logic [10:0]               outstanding_now;
  logic [2:0]                link_start;
  logic [LINK_LANES-1:0]     rotated_valid;
  logic                      contiguous;
  logic                      any_valid;
  logic                      bad_group;
  logic [3:0]                records;
  logic                      leads_here;
  logic                      dropped;
  logic                      accepted;
  logic [3:0]                read_records;
  logic                      any_parity;
  logic [LANE_BITS:0]        lane_sum;
  logic                      row_wrap;

  // Capture the link and check parity at the pins
  always_comb begin
    for (int i = 0; i < LINK_LANES; i++) begin
      parity_error[i] = 1'b0;
      for (int j = 0; j < PAR_PER_REC; j++) begin
        parity_error[i] = parity_error[i] | (^{ret_rec[128*i+32*j +: 32], ret_par[4*i+j]});
      end
    end
  end

  always_comb begin
    valid_count = '0;
    for (int i = 0; i < LINK_LANES; i++) begin
      valid_count = valid_count + 4'(ret_valid[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
    end
    else begin
      valid_q <= ret_valid;
    end
  end

  always_ff @(posedge clk) begin
    tid_q <= ret_tid;
    rec_q <= ret_rec;
    parity_error_q <= parity_error & ret_valid;
    count_q <= valid_count;
  end

  // Look up the thread state
  assign seq_now = expected_seq[tid_q];
  assign offset_now = row_offset[tid_q];
  assign outstanding_now = outstanding[tid_q];
  assign row_mask = ROW_BITS'((16 << cfg_slack_size[2*tid_q +: 2]) - 1);
  assign row_base = cfg_slack_base[7*tid_q +: 7];
  assign offset_next_row = (offset_now + 7'd1) & row_mask;
  assign leads_here = (cfg_lead_b[tid_q] == CORE);
  assign link_start = seq_now[2:0];

  // Check that the valid lanes are one run from the expected lane
  always_comb begin
    for (int i = 0; i < LINK_LANES; i++) begin
      rotated_valid[i] = valid_q[(i + 32'(link_start)) % LINK_LANES];
    end
  end

  assign contiguous = &(~rotated_valid[LINK_LANES-1:1] | rotated_valid[LINK_LANES-2:0]);
  assign any_valid = |valid_q;
  assign bad_group = any_valid & (!contiguous | (count_q > 4'(LANES)));
  assign records = (count_q > 4'(LANES)) ? 4'(LANES) : count_q;
  assign dropped = pair_clear[tid_q] | clear_q[tid_q];
  assign accepted = any_valid & !dropped;
  assign read_records = (outstanding_now < 11'(records)) ? 4'(outstanding_now) : records;
  assign any_parity = |parity_error_q;

  // Place the records on check lanes
  always_comb begin
    lane_valid = '0;
    lane_read = '0;
    lane_poison = '0;
    lane_regwrite = '0;
    lane_row = '0;
    lane_rec = '0;
    for (int l = 0; l < LANES; l++) begin
      int position;
      int link;
      logic [127:0] record;
      logic [ROW_BITS-1:0] offset;
      position = (l - 32'(lane_now) + LANES) % LANES;
      link = (LANES == LINK_LANES) ? l : (32'(link_start) + position) % LINK_LANES;
      record = rec_q[128*link +: 128];
      offset = (l >= 32'(lane_now)) ? offset_now : offset_next_row;
      lane_valid[l] = accepted & (position < 32'(records));
      lane_read[l] = lane_valid[l] & !leads_here & (position < 32'(read_records));
      lane_poison[l] = bad_group | parity_error_q[link] | (position >= 32'(read_records));
      lane_regwrite[l] = (record[REC_KIND_LSB +: 2] == KIND_REG);
      lane_row[ROW_BITS*l +: ROW_BITS] = row_base + offset;
      if (leads_here && (bad_group || parity_error_q[link])) begin
        record[REC_RSVD_LSB +: 2] = ~record[REC_RSVD_LSB +: 2];
      end
      lane_rec[128*l +: 128] = record;
    end
  end

  assign grp_lead = accepted & leads_here;
  assign grp_trail = accepted & !leads_here;
  assign grp_pair = tid_q;
  assign grp_read_count = read_records;
  assign grp_last_seq = seq_now + 12'(records) - 12'd1;
  assign grp_protocol = bad_group | (read_records != records);
  assign grp_first_lane = 3'(lane_now);

  // Advance the thread state
  assign lane_sum = (LANE_BITS+1)'(lane_now) + (LANE_BITS+1)'(records);
  assign row_wrap = (lane_sum >= (LANE_BITS+1)'(LANES));

  always_ff @(posedge clk) begin
    for (int t = 0; t < PAIRS; t++) begin
      logic [11:0] restart;
      logic [ROW_BITS-1:0] restart_row;
      logic [ROW_BITS-1:0] mask;
      restart = pair_restart_seq[12*t +: 12];
      restart_row = ROW_BITS'(restart / 12'(LANES));
      mask = ROW_BITS'((16 << cfg_slack_size[2*t +: 2]) - 1);
      if (pair_clear[t] || clear_q[t]) begin
        expected_seq[t] <= restart;
        row_offset[t] <= restart_row & mask;
      end
      else if (accepted && (tid_q == 2'(t))) begin
        expected_seq[t] <= seq_now + 12'(records);
        row_offset[t] <= row_wrap ? offset_next_row : offset_now;
      end
    end
  end

  // Count the check lane apart from the sequence below eight lanes
  if (LANES == LINK_LANES) begin : g_lane_from_seq
    assign lane_now = seq_now[2:0];
  end
  else begin : g_lane_count
    logic [LANE_BITS-1:0] lane_count [PAIRS];

    assign lane_now = lane_count[tid_q];

    always_ff @(posedge clk) begin
      for (int t = 0; t < PAIRS; t++) begin
        if (pair_clear[t] || clear_q[t]) begin
          lane_count[t] <= LANE_BITS'(pair_restart_seq[12*t +: 12] % 12'(LANES));
        end
        else if (accepted && (tid_q == 2'(t))) begin
          lane_count[t] <= row_wrap ? LANE_BITS'(lane_sum - (LANE_BITS+1)'(LANES)) : LANE_BITS'(lane_sum);
        end
      end
    end
  end

  // Count trailing credits the core still holds
  always_ff @(posedge clk) begin
    for (int t = 0; t < PAIRS; t++) begin
      logic [4:0] change;
      change = {1'b0, ret_crd[4*t +: 4]};
      if (pair_clear[t] || clear_q[t]) begin
        outstanding[t] <= '0;
      end
      else if (accepted && (tid_q == 2'(t))) begin
        outstanding[t] <= outstanding_now + 11'(change) - 11'(read_records);
      end
      else begin
        outstanding[t] <= outstanding[t] + 11'(change);
      end
    end
  end

  // Assert the clears one cycle after the pair control
  // A mismatch verdict raises the clear directly, so that it is on the pins
  // in the cycle after the verdict, one cycle before the recovery's own
  // pair control follows.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_q <= '1;
    end
    else begin
      clear_q <= pair_clear | pair_mismatch;
    end
  end

  assign ret_clear = clear_q;

  // Report errors of leading records
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_valid <= 1'b0;
    end
    else begin
      ev_valid <= accepted & leads_here & (bad_group | any_parity);
    end
  end

  always_ff @(posedge clk) begin
    ev_class <= bad_group ? CLASS_PROTOCOL : CLASS_PARITY;
    ev_pair <= tid_q;
    ev_seq <= seq_now;
  end

endmodule
