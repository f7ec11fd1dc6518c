// ===========================================================================
// row_table.sv : row starts and steps of one output strip
// ===========================================================================

module row_table (
  input  logic               clk,
  input  logic               write_enable,
  input  logic [4:0]         write_row,
  input  logic signed [31:0] write_row_x,
  input  logic signed [31:0] write_row_y,
  input  logic signed [17:0] write_step_x,
  input  logic signed [17:0] write_step_y,
  input  logic [4:0]         step_row,
  output logic signed [17:0] step_x,
  output logic signed [17:0] step_y,
  input  logic [4:0]         start_row,
  output logic signed [31:0] row_x,
  output logic signed [31:0] row_y
);

  logic signed [31:0] row_x_entry  [32];
  logic signed [31:0] row_y_entry  [32];
  logic signed [17:0] step_x_entry [32];
  logic signed [17:0] step_y_entry [32];

  always_ff @(posedge clk) begin
    if (write_enable) begin
      row_x_entry[write_row]  <= write_row_x;
      row_y_entry[write_row]  <= write_row_y;
      step_x_entry[write_row] <= write_step_x;
      step_y_entry[write_row] <= write_step_y;
    end
  end

  // Steps and starts are read in different cycles of a fetch, so they have
  // separate read ports.
  assign step_x = step_x_entry[step_row];
  assign step_y = step_y_entry[step_row];
  assign row_x  = row_x_entry[start_row];
  assign row_y  = row_y_entry[start_row];

endmodule
