// ===========================================================================
// fakeram7_64x21.sv : behavioural single-port SRAM for simulation
// ===========================================================================

`timescale 1ns / 1ps

// The kit's own model ORs each write into the old word, so the bench's runs
// use this one, which overwrites as the macro does.
module fakeram7_64x21 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [5:0]  addr_in,
  input  logic [20:0] wd_in,
  output logic [20:0] rd_out
);

  logic [20:0] mem [64];

  // One cycle of read latency. Read data is unknown after a cycle without ce_in.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
