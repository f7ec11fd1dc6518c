// ===========================================================================
// DLLx1_ASAP7_75t_R.sv : behavioural scan lockup latch for simulation
// ===========================================================================

`timescale 1ns / 1ps

module DLLx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic D,
  output logic Q
);

  always_latch begin
    if (!CLK) Q = D;
  end

endmodule
