// AHB-Lite slave and register crossing

module rcu_ahb (
  input  logic        hclk,
  input  logic        hrst_n,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ahb_hsel,
  input  logic [7:0]  ahb_haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  ahb_htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  output logic        reg_req,
  output logic        reg_write,
  output logic [7:2]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata,
  input  logic        reg_err
);

  // Crossing states on the clk side, in Gray order
  localparam logic [1:0] CROSS_IDLE = 2'b00;
  localparam logic [1:0] CROSS_WAIT = 2'b01;
  localparam logic [1:0] CROSS_ACK = 2'b11;
  localparam logic [1:0] CROSS_RELEASE = 2'b10;

  // Slave states on the hclk side
  localparam logic [1:0] SLAVE_IDLE = 2'b00;
  localparam logic [1:0] SLAVE_REQUEST = 2'b01;
  localparam logic [1:0] SLAVE_ERROR = 2'b10;

  logic        phase_valid;
  logic        phase_write;
  logic [7:2]  phase_addr;
  logic        phase_legal;
  logic        pending;
  logic [1:0]  slave_state;
  logic [2:0]  slave_guard;
  logic        request;
  logic        finish_ok;
  logic        finish_error;
  logic        issue;
  logic [1:0]  cross_state;
  logic [1:0]  cross_seen;
  logic        cross_busy;
  logic        cross_ack;
  logic        request_sync;
  logic [3:0]  cross_guard;
  logic [31:0] answer_data;
  logic        answer_err;

  // hclk side

  // Capture the address phase
  // These registers have no reset, so a transfer addressed during an hclk
  // reset is held in its data phase until the slave leaves reset.
  always_ff @(posedge hclk) begin
    if (ahb_hready) begin
      phase_valid <= ahb_hsel & ahb_htrans[1];
      phase_write <= ahb_hwrite;
      phase_addr <= ahb_haddr[7:2];
      phase_legal <= (ahb_hsize == 3'b010) & (ahb_haddr[1:0] == 2'b00);
    end
  end

  assign pending = phase_valid & ~ahb_hreadyout;

  // Synchronize the clk side's state
  rcu_sync #(
    .WIDTH (2)
  ) u_cross_sync (
    .clk (hclk),
    .d   (cross_state),
    .q   (cross_seen)
  );

  assign cross_busy = cross_seen != CROSS_IDLE;
  assign cross_ack = cross_seen == CROSS_ACK;

  // Decide the data phase
  // After an hclk reset the guard waits until a request dropped by the reset
  // has shown up as busy from the clk side, so that no new request overlaps it.
  assign issue = hrst_n & (slave_state == SLAVE_IDLE) & pending & phase_legal & (slave_guard == 3'd0) & ~cross_busy;
  assign finish_ok = hrst_n & (slave_state == SLAVE_REQUEST) & cross_ack & ~answer_err;
  assign finish_error = hrst_n & (((slave_state == SLAVE_IDLE) & pending & ~phase_legal) | ((slave_state == SLAVE_REQUEST) & cross_ack & answer_err));

  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      slave_state <= SLAVE_IDLE;
      slave_guard <= 3'd7;
      request <= 1'b0;
    end
    else begin
      if (slave_guard != 3'd0) begin
        slave_guard <= slave_guard - 3'd1;
      end
      if (issue) begin
        slave_state <= SLAVE_REQUEST;
        request <= 1'b1;
      end
      else if (finish_error) begin
        slave_state <= SLAVE_ERROR;
        request <= 1'b0;
      end
      else if (finish_ok || slave_state == SLAVE_ERROR) begin
        slave_state <= SLAVE_IDLE;
        request <= 1'b0;
      end
    end
  end

  // Hold the request for the clk side
  always_ff @(posedge hclk) begin
    if (issue) begin
      reg_write <= phase_write;
      reg_addr <= phase_addr;
      reg_wdata <= ahb_hwdata;
    end
  end

  // Take the answer of a read
  // Writes and ERROR responses leave hrdata with the last read data.
  always_ff @(posedge hclk) begin
    if (finish_ok && !reg_write) begin
      ahb_hrdata <= answer_data;
    end
  end

  // Drive the response
  // Like the address phase these have no reset, so hreadyout stays low for a
  // transfer in its data phase through either reset. They are unknown after
  // power-up until ahb_hready is first seen high. An ERROR response once begun
  // ends in the next cycle even in reset, as the protocol requires.
  always_ff @(posedge hclk) begin
    if (ahb_hready) begin
      ahb_hreadyout <= ~(ahb_hsel & ahb_htrans[1]);
      ahb_hresp <= 1'b0;
    end
    else if (finish_ok) begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
    end
    else if (finish_error) begin
      ahb_hresp <= 1'b1;
    end
    else if (ahb_hresp) begin
      ahb_hreadyout <= 1'b1;
    end
  end

  // clk side

  rcu_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  // Run the four-phase handshake
  // After a clk reset the guard keeps a request that is still high from being
  // served again before the hclk side could have taken the answer it saw.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cross_state <= CROSS_IDLE;
      cross_guard <= 4'hf;
      reg_req <= 1'b0;
    end
    else begin
      reg_req <= 1'b0;
      if (cross_guard != 4'h0) begin
        cross_guard <= cross_guard - 4'h1;
      end
      case (cross_state)
        CROSS_IDLE: begin
          if (request_sync && cross_guard == 4'h0) begin
            cross_state <= CROSS_WAIT;
            reg_req <= 1'b1;
          end
        end
        CROSS_WAIT: begin
          if (reg_ack) begin
            cross_state <= CROSS_ACK;
          end
        end
        CROSS_ACK: begin
          if (!request_sync) begin
            cross_state <= CROSS_RELEASE;
          end
        end
        default: begin
          cross_state <= CROSS_IDLE;
        end
      endcase
    end
  end

  // Hold the answer for the hclk side
  always_ff @(posedge clk) begin
    if (rst_n && cross_state == CROSS_WAIT && reg_ack) begin
      answer_data <= reg_rdata;
      answer_err <= reg_err;
    end
  end

  // Hold the checks off until the first reset of each domain
  // A reset synchronizer can power up released, so the state is known only
  // once its reset has been seen low. The disable takes sampled values like
  // the checks, since it would otherwise see the updates of the same edge.
  logic reset_seen;
  logic hreset_seen;

  initial reset_seen = 1'b0;
  initial hreset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      hreset_seen <= 1'b1;
    end
  end

  // Check the handshake
  assert property (@(posedge clk)
    disable iff (!$sampled(reset_seen) || $sampled(rst_n) !== 1'b1)
    reg_ack |-> cross_state == CROSS_WAIT);
  assert property (@(posedge hclk)
    disable iff (!$sampled(hreset_seen) || $sampled(hrst_n) !== 1'b1)
    (ahb_hresp && ahb_hreadyout) |-> $past(ahb_hresp && !ahb_hreadyout));

endmodule
