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

  // Checkpoint write queue, entries per lane
  // Nine common entries were sized at eight lanes, where the credit loop
  // holds 5.5 reservations a lane. At four lanes it holds 10, which the
  // common entries and a pair's own entry just cover, with no room left for
  // the waits behind a busy bank. Each pair keeps one guaranteed entry on top.
  localparam int QUEUE_DEPTH = 13;
  localparam int QUEUE_SHARED = QUEUE_DEPTH - PAIRS;
  localparam int SHARED_BITS = $clog2(QUEUE_SHARED + 1);
  localparam int HELD_BITS = $clog2(QUEUE_SHARED + 2);

  // Error classes
  localparam logic [2:0] CLASS_MISMATCH = 3'd1;
  localparam logic [2:0] CLASS_PARITY = 3'd2;
  localparam logic [2:0] CLASS_PROTOCOL = 3'd3;

endpackage
