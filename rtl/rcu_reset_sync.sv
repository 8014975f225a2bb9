// Reset synchronizer

module rcu_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic test_mode,
  output logic rst_n
);

  logic [1:0] stage;

  // Both edges of the reset are synchronized, because every register takes
  // it as a synchronous reset. The clock must run while the pin is low.
  always_ff @(posedge clk) begin
    stage <= {stage[0], rst_n_async};
  end

  // Bypass in scan test
  assign rst_n = test_mode ? rst_n_async : stage[1];

endmodule
