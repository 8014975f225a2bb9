// Memory BIST controllers

module rcu_mbist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        mbist_en,
  input  logic        mbist_start_async,
  output logic [63:0] slack_ctrl,
  output logic [31:0] ckpt_ctrl,
  output logic [31:0] log_ctrl,
  input  logic [31:0] slack_fail,
  input  logic [7:0]  ckpt_fail,
  input  logic [3:0]  log_fail,
  output logic        mbist_done,
  output logic        mbist_fail,
  output logic        mbist_running,
  output logic [43:0] mbist_fail_map,
  output logic        mb_ev_valid,
  output logic [2:0]  mb_ev_class,
  output logic [1:0]  mb_ev_pair,
  output logic [11:0] mb_ev_seq
);

  // Control word fields, as the SRAM wrappers decode them
  localparam int WRITE = 8;
  localparam int READ = 9;
  localparam int INVERT = 10;
  localparam int CHECKER = 11;
  localparam int MASK = 12;
  localparam int CLEAR = 13;

  // Wait after the last operation before the fail flags are taken. The
  // wrappers need four of these cycles, and the rest leaves room for up to four
  // more register stages on the way to the macros and back.
  localparam logic [2:0] DRAIN_CYCLES = 3'd7;

  logic        start_sync;
  logic        start_previous;
  logic        start;
  logic [3:0]  active;
  logic [13:0] ctrl_word [4];
  logic [43:0] fail_sample;
  logic        draining;
  logic [2:0]  drain_count;

  // Synchronize the start pin and detect its rising edge
  rcu_sync #(
    .WIDTH (1)
  ) u_start_sync (
    .clk (clk),
    .d   (mbist_start_async),
    .q   (start_sync)
  );

  // Take a start held high through reset as no edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_previous <= 1'b1;
    end
    else begin
      start_previous <= start_sync;
    end
  end

  assign start = mbist_en & start_sync & ~start_previous;

  // March C- controllers: slack AB, slack BA, checkpoint, undo log
  // Every cycle issues one read or one write, on either kind of macro.
  // Two-port macros get one more element after the checkerboard pass, a write
  // of the inverse with the mask cleared and a read of the background, which
  // tests the mask pins.
  for (genvar c = 0; c < 4; c++) begin : g_ctrl
    localparam int ROWS = (c == 2) ? 64 : ((c == 3) ? 256 : 128);
    localparam logic [7:0] LAST_ROW = 8'(ROWS - 1);
    localparam bit TWO_PORT = (c != 3);

    logic        running;
    logic        checkerboard;
    logic [2:0]  element;
    logic        second;
    logic [7:0]  row;
    logic        op_write;
    logic        op_read;
    logic        op_invert;
    logic        op_mask;
    logic        two_ops;
    logic        descending;
    logic        last_row;
    logic [13:0] op_word;
    logic [13:0] word;

    // Decode the element into its current operation
    // Elements: 0 up (w0), 1 up (r0, w1), 2 up (r1, w0), 3 down (r0, w1),
    // 4 down (r1, w0), 5 up (r0), 6 up (masked w1, r0).
    always_comb begin
      op_write = 1'b0;
      op_read = 1'b0;
      op_invert = 1'b0;
      op_mask = 1'b1;
      two_ops = 1'b1;
      case (element)
        3'd0: begin
          op_write = 1'b1;
          two_ops = 1'b0;
        end
        3'd1, 3'd3: begin
          op_write = second;
          op_read = ~second;
          op_invert = second;
        end
        3'd2, 3'd4: begin
          op_write = second;
          op_read = ~second;
          op_invert = ~second;
        end
        3'd5: begin
          op_read = 1'b1;
          two_ops = 1'b0;
        end
        default: begin
          op_write = ~second;
          op_read = second;
          op_invert = ~second;
          op_mask = second;
        end
      endcase
    end

    assign descending = (element == 3'd3) | (element == 3'd4);
    assign last_row = descending ? (row == 8'd0) : (row == LAST_ROW);

    // Step through rows, elements and backgrounds
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        running <= 1'b0;
        checkerboard <= 1'b0;
        element <= 3'd0;
        second <= 1'b0;
        row <= 8'd0;
      end
      else if (start) begin
        running <= 1'b1;
        checkerboard <= 1'b0;
        element <= 3'd0;
        second <= 1'b0;
        row <= 8'd0;
      end
      else if (!mbist_en) begin
        running <= 1'b0;
      end
      else if (running) begin
        if (two_ops && !second) begin
          second <= 1'b1;
        end
        else begin
          second <= 1'b0;
          if (!last_row) begin
            row <= descending ? row - 8'd1 : row + 8'd1;
          end
          else if (element == 3'd5 && !checkerboard) begin
            checkerboard <= 1'b1;
            element <= 3'd0;
            row <= 8'd0;
          end
          else if (element == 3'd5 && TWO_PORT) begin
            element <= 3'd6;
            row <= 8'd0;
          end
          else if (element >= 3'd5) begin
            running <= 1'b0;
          end
          else begin
            element <= element + 3'd1;
            row <= (element == 3'd2 || element == 3'd3) ? LAST_ROW : 8'd0;
          end
        end
      end
    end

    always_comb begin
      op_word = '0;
      op_word[7:0] = row;
      op_word[WRITE] = op_write;
      op_word[READ] = op_read;
      op_word[INVERT] = op_invert;
      op_word[CHECKER] = checkerboard;
      op_word[MASK] = op_mask;
    end

    // Register the control word for the broadcast
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        word <= '0;
      end
      else if (start) begin
        word <= 14'(1 << CLEAR);
      end
      else if (running && mbist_en) begin
        word <= op_word;
      end
      else begin
        word <= '0;
      end
    end

    assign active[c] = running;
    assign ctrl_word[c] = word;
  end

  assign slack_ctrl = {18'd0, ctrl_word[1], 18'd0, ctrl_word[0]};
  assign ckpt_ctrl = {18'd0, ctrl_word[2]};
  assign log_ctrl = {18'd0, ctrl_word[3]};

  // Sample the fail flags, which come from across the die
  always_ff @(posedge clk) begin
    fail_sample <= {log_fail, ckpt_fail, slack_fail};
  end

  // Run status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mbist_running <= 1'b0;
      mbist_done <= 1'b0;
      mbist_fail <= 1'b0;
      mbist_fail_map <= '0;
      mb_ev_valid <= 1'b0;
      draining <= 1'b0;
      drain_count <= 3'd0;
    end
    else begin
      mb_ev_valid <= 1'b0;
      if (start) begin
        mbist_running <= 1'b1;
        mbist_done <= 1'b0;
        mbist_fail <= 1'b0;
        mbist_fail_map <= '0;
        draining <= 1'b0;
      end
      else if (!mbist_en) begin
        mbist_running <= 1'b0;
        draining <= 1'b0;
      end
      else if (mbist_running && !draining && active == 4'd0) begin
        draining <= 1'b1;
        drain_count <= DRAIN_CYCLES;
      end
      else if (draining && drain_count != 3'd0) begin
        drain_count <= drain_count - 3'd1;
      end
      else if (draining) begin
        draining <= 1'b0;
        mbist_running <= 1'b0;
        mbist_done <= 1'b1;
        mbist_fail <= |fail_sample;
        mbist_fail_map <= fail_sample;
        mb_ev_valid <= |fail_sample;
      end
    end
  end

  // MBIST failure event
  assign mb_ev_class = 3'd6;
  assign mb_ev_pair = 2'd0;
  assign mb_ev_seq = 12'd0;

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

  // Check the broadcast
  for (genvar c = 0; c < 4; c++) begin : g_check
    assert property (@(posedge clk)
      disable iff (!$sampled(reset_seen) || $sampled(rst_n) !== 1'b1)
      !(ctrl_word[c][WRITE] && ctrl_word[c][READ]));
  end

  assert property (@(posedge clk)
    disable iff (!$sampled(reset_seen) || $sampled(rst_n) !== 1'b1)
    !(mbist_done && mbist_running));

endmodule
