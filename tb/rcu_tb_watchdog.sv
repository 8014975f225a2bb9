// Testbench watchdog

`timescale 1ns / 1ps

module rcu_tb_watchdog (
  input logic clk,
  input longint limit,
  input longint idle_limit,
  input longint last_progress,
  input bit armed,
  output bit fired,
  output string reason
);

  longint cycles;

  initial begin
    fired = 0;
    cycles = 0;
    reason = "";
  end

  // Count cycles and watch for progress
  always @(posedge clk) begin
    cycles <= cycles + 1;
    if (!fired && limit > 0 && cycles > limit) begin
      fired <= 1;
      reason <= $sformatf("watchdog: run longer than %0d cycles", limit);
    end
    else if (!fired && armed && idle_limit > 0 && cycles - last_progress > idle_limit) begin
      fired <= 1;
      reason <= $sformatf("watchdog: no verdict, replay, restore or AHB answer for %0d cycles", idle_limit);
    end
  end

endmodule
