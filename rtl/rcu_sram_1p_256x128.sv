// Undo log SRAM wrapper, 256 x 128

module rcu_sram_1p_256x128 (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata,
  input  logic         mbist_select,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  bist_ctrl,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         bist_fail
);

  logic [7:0]   bist_addr;
  logic         bist_enable;
  logic         bist_write;
  logic         bist_read;
  logic [7:0]   bist_data_even;
  logic [7:0]   bist_data_odd;
  logic         bist_clear;
  logic         compare_enable;
  logic         expect_even;
  logic         expect_odd;
  logic [63:0]  rdata_even;
  logic [63:0]  rdata_odd;
  logic         even_wrong;
  logic         odd_wrong;
  logic         mismatch;
  logic [127:0] pattern;
  logic         macro_ce;
  logic         macro_we;
  logic [7:0]   macro_addr;
  logic [127:0] macro_wdata;

  // Register the broadcast controls
  // The background is expanded here into one value for even and one for odd
  // data bits, so the collar selects between plain registers. Each copy
  // feeds eight collar gates, to keep one register from driving every pin.
  // The macro has no write mask, so the mask field is not used.
  always_ff @(posedge clk) begin
    bist_addr <= bist_ctrl[7:0];
    bist_enable <= bist_ctrl[8] | bist_ctrl[9];
    bist_write <= bist_ctrl[8];
    bist_read <= bist_ctrl[9];
    bist_data_even <= {8{bist_ctrl[10] ^ (bist_ctrl[11] & bist_ctrl[0])}};
    bist_data_odd <= {8{bist_ctrl[10] ^ (bist_ctrl[11] & ~bist_ctrl[0])}};
    bist_clear <= bist_ctrl[13];
  end

  // Expand the pattern copies
  always_comb begin
    for (int i = 0; i < 64; i++) begin
      pattern[2 * i] = bist_data_even[i / 8];
      pattern[2 * i + 1] = bist_data_odd[i / 8];
    end
  end

  // Collar
  rcu_collar #(
    .WIDTH (138)
  ) u_collar (
    .select     (mbist_select),
    .functional ({ce, we, addr, wdata}),
    .test       ({bist_enable, bist_write, bist_addr, pattern}),
    .macro      ({macro_ce, macro_we, macro_addr, macro_wdata})
  );

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wdata),
    .rd_out  (rdata)
  );

  // Align the expected data with the read
  always_ff @(posedge clk) begin
    compare_enable <= bist_read;
    expect_even <= bist_data_even[0];
    expect_odd <= bist_data_odd[0];
  end

  // Compare read data, sticky fail
  // The even bits must all hold one value and the odd bits another, so the
  // reductions run on read data alone and the expected value selects last.
  always_comb begin
    for (int i = 0; i < 64; i++) begin
      rdata_even[i] = rdata[2 * i];
      rdata_odd[i] = rdata[2 * i + 1];
    end
  end

  assign even_wrong = expect_even ? ~(&rdata_even) : (|rdata_even);
  assign odd_wrong = expect_odd ? ~(&rdata_odd) : (|rdata_odd);
  assign mismatch = compare_enable & (even_wrong | odd_wrong);

  always_ff @(posedge clk) begin
    if (bist_clear) begin
      bist_fail <= 1'b0;
    end
    else if (mismatch) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
