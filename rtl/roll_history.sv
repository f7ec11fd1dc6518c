// ===========================================================================
// roll_history.sv : sixteen newest roll history entries
// ===========================================================================

module roll_history (
  input  logic        clk,
  input  logic        rst,
  input  logic        store,
  input  logic        clear,
  input  logic [31:0] store_stamp,
  input  logic [19:0] store_roll,
  input  logic [31:0] store_rate,
  input  logic [3:0]  read_slot,
  output logic [31:0] read_stamp,
  output logic [19:0] read_roll,
  output logic [31:0] read_rate,
  output logic [3:0]  newest_slot,
  output logic [4:0]  count
);

  logic [31:0] stamp [16];
  logic [19:0] roll  [16];
  logic [31:0] rate  [16];
  logic [3:0]  head;

  // -------------------------------------------------------------------------
  // Ring of entries, head is the next slot to write
  // -------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (store) begin
      stamp[head] <= store_stamp;
      roll[head]  <= store_roll;
      rate[head]  <= store_rate;
    end
  end

  // Clear wins over a store in the same cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      head  <= 4'd0;
      count <= 5'd0;
    end else if (clear) begin
      count <= 5'd0;
    end else if (store) begin
      head <= head + 4'd1;
      if (count != 5'd16) begin
        count <= count + 5'd1;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Read port
  // -------------------------------------------------------------------------

  assign newest_slot = head - 4'd1;
  assign read_stamp = stamp[read_slot];
  assign read_roll  = roll[read_slot];
  assign read_rate  = rate[read_slot];

endmodule
