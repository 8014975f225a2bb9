// Configuration and status registers

module rcu_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:2]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_err,
  output logic [3:0]  cfg_enable,
  output logic [3:0]  cfg_lead_b,
  output logic [27:0] cfg_slack_base,
  output logic [7:0]  cfg_slack_size,
  output logic [35:0] cfg_log_base,
  output logic [7:0]  cfg_log_size,
  output logic        err_clear,
  output logic        count_clear,
  input  logic [7:0]  pair_state,
  input  logic [3:0]  pair_start_phase,
  input  logic [47:0] pair_verified,
  input  logic [17:0] err_info,
  input  logic [31:0] err_count,
  input  logic        mbist_done,
  input  logic        mbist_fail,
  input  logic        mbist_running,
  input  logic [43:0] mbist_fail_map
);

  // Word offsets
  localparam logic [5:0] ID = 6'h00;
  localparam logic [5:0] CTRL = 6'h01;
  localparam logic [5:0] STATUS = 6'h02;
  localparam logic [5:0] REGION0 = 6'h04;
  localparam logic [5:0] REGION3 = 6'h07;
  localparam logic [5:0] VERIFIED0 = 6'h08;
  localparam logic [5:0] VERIFIED3 = 6'h0B;
  localparam logic [5:0] ERR_INFO = 6'h0C;
  localparam logic [5:0] ERR_CLEAR = 6'h0D;
  localparam logic [5:0] ERR_COUNT = 6'h0E;
  localparam logic [5:0] MBIST_STATUS = 6'h10;
  localparam logic [5:0] MBIST_FAIL0 = 6'h11;
  localparam logic [5:0] MBIST_FAIL1 = 6'h12;

  localparam logic [31:0] ID_VALUE = 32'h5243_0002;

  logic [1:0]  pair;
  logic        is_region;
  logic        is_verified;
  logic        mapped;
  logic        writable;
  logic        access;
  logic        write_ok;
  logic [31:0] read_value;
  logic [3:0]  enable_new;

  logic [6:0]  slack_base [4];
  logic [1:0]  slack_size [4];
  logic [8:0]  log_base [4];
  logic [1:0]  log_size [4];

  assign pair = reg_addr[3:2];

  // Unpack the region fields for reading
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      slack_base[p] = cfg_slack_base[7*p +: 7];
      slack_size[p] = cfg_slack_size[2*p +: 2];
      log_base[p] = cfg_log_base[9*p +: 9];
      log_size[p] = cfg_log_size[2*p +: 2];
    end
  end
  assign is_region = (reg_addr >= REGION0) && (reg_addr <= REGION3);
  assign is_verified = (reg_addr >= VERIFIED0) && (reg_addr <= VERIFIED3);

  // Decode the offset
  always_comb begin
    mapped = 1'b1;
    writable = 1'b0;
    read_value = '0;
    if (reg_addr == ID) begin
      read_value = ID_VALUE;
    end
    else if (reg_addr == CTRL) begin
      writable = 1'b1;
      read_value[3:0] = cfg_enable;
      read_value[7:4] = cfg_lead_b;
    end
    else if (reg_addr == STATUS) begin
      read_value[7:0] = pair_state;
      read_value[11:8] = pair_start_phase;
    end
    else if (is_region) begin
      writable = 1'b1;
      read_value[6:0] = slack_base[pair];
      read_value[9:8] = slack_size[pair];
      read_value[24:16] = log_base[pair];
      read_value[29:28] = log_size[pair];
    end
    else if (is_verified) begin
      read_value[11:0] = pair_verified[12*pair +: 12];
    end
    else if (reg_addr == ERR_INFO) begin
      read_value[17:0] = err_info;
    end
    else if (reg_addr == ERR_CLEAR) begin
      writable = 1'b1;
    end
    else if (reg_addr == ERR_COUNT) begin
      writable = 1'b1;
      read_value = err_count;
    end
    else if (reg_addr == MBIST_STATUS) begin
      read_value[0] = mbist_done;
      read_value[1] = mbist_fail;
      read_value[2] = mbist_running;
    end
    else if (reg_addr == MBIST_FAIL0) begin
      read_value = mbist_fail_map[31:0];
    end
    else if (reg_addr == MBIST_FAIL1) begin
      read_value[11:0] = mbist_fail_map[43:32];
    end
    else begin
      mapped = 1'b0;
    end
  end

  // Take requests only out of reset
  assign access = reg_req & rst_n;
  assign write_ok = access & reg_write & writable;
  assign enable_new = reg_wdata[3:0];

  // Answer every request in the next cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
      reg_err <= 1'b0;
    end
    else begin
      reg_ack <= reg_req;
      reg_err <= reg_req & (~mapped | (reg_write & ~writable));
    end
  end

  always_ff @(posedge clk) begin
    if (access) begin
      reg_rdata <= (reg_write | ~mapped) ? 32'h0 : read_value;
    end
  end

  // Control register
  // lead_b of a pair changes only while its enable bit stays 0.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_enable <= 4'h0;
      cfg_lead_b <= 4'h0;
    end
    else if (write_ok && reg_addr == CTRL) begin
      cfg_enable <= enable_new;
      for (int p = 0; p < 4; p++) begin
        if (!cfg_enable[p] && !enable_new[p]) begin
          cfg_lead_b[p] <= reg_wdata[4+p];
        end
      end
    end
  end

  // Region registers, written only while the pair is disabled
  // Each pair's fields have a register block of their own with constant bit
  // positions, to keep variable part-selects out of the write path.
  for (genvar p = 0; p < 4; p++) begin : g_region
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        cfg_slack_base[7*p +: 7] <= 7'(32 * p);
        cfg_slack_size[2*p +: 2] <= 2'd1;
        cfg_log_base[9*p +: 9] <= 9'(128 * p);
        cfg_log_size[2*p +: 2] <= 2'd1;
      end
      else if (write_ok && is_region && pair == 2'(p) && !cfg_enable[p]) begin
        cfg_slack_base[7*p +: 7] <= reg_wdata[6:0];
        cfg_slack_size[2*p +: 2] <= reg_wdata[9:8];
        cfg_log_base[9*p +: 9] <= reg_wdata[24:16];
        cfg_log_size[2*p +: 2] <= reg_wdata[29:28];
      end
    end
  end

  // Error log clear pulse
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_clear <= 1'b0;
    end
    else begin
      err_clear <= write_ok & (reg_addr == ERR_CLEAR) & reg_wdata[0];
    end
  end

  // Error count clear pulse, on a write of any value
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_clear <= 1'b0;
    end
    else begin
      count_clear <= write_ok & (reg_addr == ERR_COUNT);
    end
  end

endmodule
