// Checkpoint SRAM wrapper, 64 x 64

module rcu_sram_2p_64x64 (
  input  logic        clk,
  input  logic        wen,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        ren,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata,
  input  logic        mbist_select,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] bist_ctrl,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        bist_fail
);

  logic [5:0]  bist_addr;
  logic        bist_write;
  logic        bist_read;
  logic [3:0]  bist_data_even;
  logic [3:0]  bist_data_odd;
  logic [7:0] bist_mask;
  logic        bist_clear;
  logic        compare_enable;
  logic        expect_even;
  logic        expect_odd;
  logic [31:0] rdata_even;
  logic [31:0] rdata_odd;
  logic        even_wrong;
  logic        odd_wrong;
  logic        mismatch;
  logic [63:0] pattern;
  logic [63:0] mask;
  logic        macro_wen;
  logic [5:0]  macro_waddr;
  logic [63:0] macro_wdata;
  logic [63:0] macro_wmask;
  logic        macro_ren;
  logic [5:0]  macro_raddr;

  // Register the broadcast controls
  // The background is expanded here into one value for even and one for odd
  // data bits, so the collar selects between plain registers. Each copy
  // feeds eight collar gates, to keep one register from driving every pin.
  always_ff @(posedge clk) begin
    bist_addr <= bist_ctrl[5:0];
    bist_write <= bist_ctrl[8];
    bist_read <= bist_ctrl[9];
    bist_data_even <= {4{bist_ctrl[10] ^ (bist_ctrl[11] & bist_ctrl[0])}};
    bist_data_odd <= {4{bist_ctrl[10] ^ (bist_ctrl[11] & ~bist_ctrl[0])}};
    bist_mask <= {8{bist_ctrl[12]}};
    bist_clear <= bist_ctrl[13];
  end

  // Expand the pattern copies
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      pattern[2 * i] = bist_data_even[i / 8];
      pattern[2 * i + 1] = bist_data_odd[i / 8];
    end
    for (int i = 0; i < 64; i++) begin
      mask[i] = bist_mask[i / 8];
    end
  end

  // Collar
  rcu_collar #(
    .WIDTH (142)
  ) u_collar (
    .select     (mbist_select),
    .functional ({wen, waddr, wdata, {64{1'b1}}, ren, raddr}),
    .test       ({bist_write, bist_addr, pattern, mask, bist_read, bist_addr}),
    .macro      ({macro_wen, macro_waddr, macro_wdata, macro_wmask, macro_ren, macro_raddr})
  );

  fakeregfile_64x64 u_macro (
    .wclk      (clk),
    .wen_in    (macro_wen),
    .waddr_in  (macro_waddr),
    .wdata_in  (macro_wdata),
    .wmask_in  (macro_wmask),
    .rclk      (clk),
    .ren_in    (macro_ren),
    .raddr_in  (macro_raddr),
    .rdata_out (rdata)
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
    for (int i = 0; i < 32; i++) begin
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
