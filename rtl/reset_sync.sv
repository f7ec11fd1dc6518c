// ===========================================================================
// reset_sync.sv : two-flop synchronizer for an active-low reset pin
// ===========================================================================

// The flops have no reset of their own, because the kit has no scan flop with
// an asynchronous reset. The domain stays in reset for two clock edges after
// the pin rises, and enters it within two edges of the pin falling.
module reset_sync (
  input  logic clk,
  input  logic reset_n_pin,
  output logic rst
);

  logic stage1_n;
  logic stage2_n;

  always_ff @(posedge clk) begin
    stage1_n <= reset_n_pin;
    stage2_n <= stage1_n;
  end

  assign rst = ~stage2_n;

endmodule
