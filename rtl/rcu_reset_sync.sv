// Reset synchronizer

module rcu_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic test_mode,
  output logic rst_n
);

  logic [1:0] stage;
  logic       test_mode_n;

  // Both edges of the reset are synchronized, because every register takes
  // it as a synchronous reset. The clock must run while the pin is low.
  always_ff @(posedge clk) begin
    stage <= {stage[0], rst_n_async};
  end

  assign test_mode_n = ~test_mode;

  // Bypass in scan test
  // The select is one instantiated AO22, so that synthesis cannot merge the
  // raw reset into the reset logic of the registers behind it: with test_mode
  // held at 0, the raw reset then reaches only the first stage.
  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (rst_n_async),
    .A2 (test_mode),
    .B1 (stage[1]),
    .B2 (test_mode_n),
    .Y  (rst_n)
  );

endmodule
