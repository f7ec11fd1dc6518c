// ===========================================================================
// bench_clocks.sv : core and ring clocks for the testbench
// ===========================================================================

`timescale 1ns / 1ps

module bench_clocks (
  output logic clk,
  output logic ring_clk
);

  real clk_period_ns;
  real ring_period_ns;

  initial begin
    clk_period_ns = 0.943;
    ring_period_ns = 10.0;
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    clk = 1'b0;
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  // Ring clock starts off phase to the core clock, as the two are unrelated
  initial begin
    ring_clk = 1'b0;
    #3.3;
    forever #(ring_period_ns / 2.0) ring_clk = ~ring_clk;
  end

endmodule
