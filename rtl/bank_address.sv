// ===========================================================================
// bank_address.sv : read address of each bank for a group
// ===========================================================================

module bank_address (
  input  logic [3:0]       low_tile_x,
  input  logic             column_carry,
  input  logic [3:0]       low_tile_y,
  input  logic [2:0]       low_row,
  output logic [15:0][7:0] address
);

  // Row bank r reads the row of the eight from the lowest row that falls in r,
  // and column bank c the word of the two from the lowest word that falls in c.
  logic [3:0]      next_tile_y;
  logic [7:0]      rows_below;
  logic [7:0][3:0] row_tile;
  logic [1:0][3:0] column_tile;

  assign next_tile_y    = low_tile_y + 4'd1;
  assign rows_below     = (8'd1 << low_row) - 8'd1;
  assign column_tile[1] = low_tile_x;
  assign column_tile[0] = low_tile_x + {3'b000, column_carry};

  for (genvar row = 0; row < 8; row++) begin : g_row
    assign row_tile[row] = rows_below[row] ? next_tile_y : low_tile_y;

    for (genvar column = 0; column < 2; column++) begin : g_column
      assign address[2 * row + column] = {row_tile[row][0], column_tile[column][0],
                                          row_tile[row][3:1], column_tile[column][3:1]};
    end
  end

endmodule
