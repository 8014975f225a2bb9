// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 24;
  localparam int EXTRA_BITS = 128;
  localparam int REPORT_EVERY = 250;

  logic        clk;
  logic [23:0] tst_si;
  wire  [23:0] tst_so;

  int          length [CHAINS];
  int          cycles;
  bit          pattern [CHAINS][$];
  logic        observed [CHAINS][$];

  // Hold every functional input low
  // Shift mode ignores them, but defined values keep X out of the logic
  // that is not on a chain, so the run stays short.
  vidalia_rcu u_dut (
    .clk             (clk),
    .hclk            (clk),
    .rst_n           (1'b1),
    .hrst_n          (1'b1),
    .a_ret_valid     ('0),
    .a_ret_tid       ('0),
    .a_ret_rec       ('0),
    .a_ret_par       ('0),
    .a_log_valid     (1'b0),
    .a_log_tid       ('0),
    .a_log_seq       ('0),
    .a_log_addr      ('0),
    .a_log_data      ('0),
    .a_log_drained   ('0),
    .a_rpl_ready     (1'b0),
    .b_ret_valid     ('0),
    .b_ret_tid       ('0),
    .b_ret_rec       ('0),
    .b_ret_par       ('0),
    .b_log_valid     (1'b0),
    .b_log_tid       ('0),
    .b_log_seq       ('0),
    .b_log_addr      ('0),
    .b_log_data      ('0),
    .b_log_drained   ('0),
    .b_rpl_ready     (1'b0),
    .ahb_hsel        (1'b0),
    .ahb_haddr       ('0),
    .ahb_htrans      ('0),
    .ahb_hwrite      (1'b0),
    .ahb_hsize       (3'b010),
    .ahb_hwdata      ('0),
    .ahb_hready      (1'b1),
    .tst_mode        (1'b1),
    .tst_scan_en     (1'b1),
    .tst_si          (tst_si),
    .tst_so          (tst_so),
    .tst_mbist_en    (1'b0),
    .tst_mbist_start (1'b0)
  );

  // Shift clock, 100 MHz, on clk and hclk together
  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // Read the chain lengths
  initial begin
    int longest;
    int seed;
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", k), length[k]) || length[k] < 1) begin
        $fatal(1, "scan_shift: no length for chain %0d (+length%0d=N)", k, k);
      end
      longest = (length[k] > longest) ? length[k] : longest;
    end
    if (!$value$plusargs("pattern_seed=%d", seed)) begin
      seed = 1;
    end
    cycles = longest + EXTRA_BITS;

    // Make one random pattern a chain
    void'($urandom(seed));
    for (int k = 0; k < CHAINS; k++) begin
      for (int c = 0; c < cycles; c++) begin
        pattern[k].push_back(1'($urandom));
      end
    end
    $display("scan_shift: %0d chains, longest %0d flops, %0d shift cycles", CHAINS, longest, cycles);
  end

  // Shift: drive tst_si on the falling edge and sample tst_so before the next rising edge
  initial begin
    int failures;
    // Keep tst_si at X until the pattern starts, so no edge before it shifts
    // in a known bit.
    tst_si = 'x;
    @(negedge clk);
    for (int c = 0; c < cycles; c++) begin
      for (int k = 0; k < CHAINS; k++) begin
        tst_si[k] = pattern[k][c];
      end
      @(negedge clk);
      for (int k = 0; k < CHAINS; k++) begin
        observed[k].push_back(tst_so[k]);
      end
      if ((c + 1) % REPORT_EVERY == 0) begin
        $display("scan_shift: %0d of %0d cycles", c + 1, cycles);
      end
    end

    // Judge each chain
    // Every flop starts at X, so tst_so must stay X until exactly the chain's
    // length of shifts and then repeat the pattern, inverted once per flop.
    failures = 0;
    for (int k = 0; k < CHAINS; k++) begin
      int first_known;
      int wrong;
      int complement;
      bit invert;
      first_known = -1;
      for (int c = 0; c < cycles; c++) begin
        if (!$isunknown(observed[k][c])) begin
          first_known = c;
          break;
        end
      end
      invert = length[k] % 2;
      wrong = 0;
      complement = 0;
      for (int c = length[k] - 1; c < cycles; c++) begin
        bit expected;
        expected = pattern[k][c - length[k] + 1] ^ invert;
        if (observed[k][c] !== expected) begin
          wrong++;
        end
        if (observed[k][c] === ~expected) begin
          complement++;
        end
      end
      if (first_known == length[k] - 1 && wrong == 0) begin
        $display("PASS chain %0d: tst_si[%0d] to tst_so[%0d], %0d flops, %0d bits out %s after %0d shifts",
                 k, k, k, length[k], cycles - length[k] + 1, invert ? "inverted" : "true", length[k]);
      end
      else begin
        failures++;
        $display("FAIL chain %0d: expected %0d flops; first known bit after %0d shifts; %0d of %0d bits wrong%s",
                 k, length[k], first_known + 1, wrong, cycles - length[k] + 1,
                 (complement == cycles - length[k] + 1) ? ", all inverted the other way" : "");
      end
    end
    $display("scan_shift: %0d of %0d chains failed", failures, CHAINS);
    if (failures != 0) begin
      $error("scan_shift: chains failed");
    end
    $finish;
  end

endmodule
