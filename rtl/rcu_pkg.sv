// Shared datapath definitions

package rcu_pkg;

  // Record layout
  localparam int REC_DATA_LSB = 0;
  localparam int REC_DATA_BITS = 64;
  localparam int REC_DEST_LSB = 64;
  localparam int REC_DEST_BITS = 6;
  localparam int REC_KIND_LSB = 112;
  localparam int REC_RSVD_LSB = 114;

  // Record kinds
  localparam logic [1:0] KIND_REG = 2'd1;

  // Retire link
  localparam int LINK_LANES = 8;
  localparam int PAR_PER_REC = 4;
  localparam int PAIRS = 4;

  // Slack and checkpoint geometry
  localparam int SLACK_ROWS = 128;
  localparam int ROW_BITS = 7;
  localparam int CKPT_BANKS = 4;
  localparam int QUEUE_DEPTH = 10;
  localparam int QUEUE_SHARED = 6;

  // Error classes
  localparam logic [2:0] CLASS_MISMATCH = 3'd1;
  localparam logic [2:0] CLASS_PARITY = 3'd2;
  localparam logic [2:0] CLASS_PROTOCOL = 3'd3;

endpackage
