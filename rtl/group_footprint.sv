// ===========================================================================
// group_footprint.sv : needed tiles, bank origin and enables of a group
// ===========================================================================

module group_footprint #(
  parameter int LANES = 4
) (
  input  logic [LANES-1:0]            in_plane,
  input  logic [LANES-1:0]            x_edge,
  input  logic [LANES-1:0]            y_edge,
  input  logic [LANES-1:0][3:0]       x_mod12,
  input  logic [LANES-1:0][3:0]       tile_x,
  input  logic [LANES-1:0][3:0]       tile_y,
  input  logic [LANES-1:0][2:0]       row_bank,
  input  logic [LANES-1:0][LANES-1:0] x_order,
  input  logic [LANES-1:0][LANES-1:0] y_order,
  output logic [3:0]                  tile_need,
  output logic [3:0][5:0]             tile_index,
  output logic [3:0]                  low_tile_x,
  output logic                        column_carry,
  output logic [3:0]                  low_tile_y,
  output logic [2:0]                  low_row,
  output logic [15:0]                 bank_enable
);

  // ---------------------------------------------------------------------------
  // Lowest and highest lanes in the plane
  // ---------------------------------------------------------------------------

  // x_order[i][j] is set when lane i lies at or left of lane j (y_order likewise
  // above), with the diagonal set. Lanes that tie select equal values, so the
  // one-hot vectors may hold several bits.
  logic [LANES-1:0] lowest_x;
  logic [LANES-1:0] highest_x;
  logic [LANES-1:0] lowest_y;
  logic [LANES-1:0] highest_y;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      lowest_x[i]  = in_plane[i];
      highest_x[i] = in_plane[i];
      lowest_y[i]  = in_plane[i];
      highest_y[i] = in_plane[i];
      for (int j = 0; j < LANES; j++) begin
        lowest_x[i]  = lowest_x[i] && (!in_plane[j] || x_order[i][j]);
        highest_x[i] = highest_x[i] && (!in_plane[j] || x_order[j][i]);
        lowest_y[i]  = lowest_y[i] && (!in_plane[j] || y_order[i][j]);
        highest_y[i] = highest_y[i] && (!in_plane[j] || y_order[j][i]);
      end
    end
  end

  logic [3:0] low_mod12;
  logic [3:0] high_tile_x;
  logic [3:0] high_mod12;
  logic       high_x_edge;
  logic [3:0] high_tile_y;
  logic [2:0] high_row;
  logic       high_y_edge;

  always_comb begin
    low_tile_x  = '0;
    low_mod12   = '0;
    high_tile_x = '0;
    high_mod12  = '0;
    high_x_edge = 1'b0;
    low_tile_y  = '0;
    low_row     = '0;
    high_tile_y = '0;
    high_row    = '0;
    high_y_edge = 1'b0;
    for (int i = 0; i < LANES; i++) begin
      low_tile_x  = low_tile_x | ({4{lowest_x[i]}} & tile_x[i]);
      low_mod12   = low_mod12 | ({4{lowest_x[i]}} & x_mod12[i]);
      high_tile_x = high_tile_x | ({4{highest_x[i]}} & tile_x[i]);
      high_mod12  = high_mod12 | ({4{highest_x[i]}} & x_mod12[i]);
      high_x_edge = high_x_edge | (highest_x[i] & x_edge[i]);
      low_tile_y  = low_tile_y | ({4{lowest_y[i]}} & tile_y[i]);
      low_row     = low_row | ({3{lowest_y[i]}} & row_bank[i]);
      high_tile_y = high_tile_y | ({4{highest_y[i]}} & tile_y[i]);
      high_row    = high_row | ({3{highest_y[i]}} & row_bank[i]);
      high_y_edge = high_y_edge | (highest_y[i] & y_edge[i]);
    end
  end

  // ---------------------------------------------------------------------------
  // Needed tiles
  // ---------------------------------------------------------------------------

  // The far bound is the highest lane plus one, held at the plane edge.
  logic [3:0] last_tile_x;
  logic [3:0] last_tile_y;

  assign last_tile_x = high_tile_x + {3'b000, high_mod12 == 4'd11 && !high_x_edge};
  assign last_tile_y = high_tile_y + {3'b000, high_row == 3'd7 && !high_y_edge};

  logic [1:0]      need_column;
  logic [1:0]      need_row;
  logic [1:0][3:0] column_of;
  logic [1:0][3:0] row_of;

  for (genvar parity = 0; parity < 2; parity++) begin : g_parity
    assign need_column[parity] = (low_tile_x[0] == parity[0]) || (last_tile_x[0] == parity[0]);
    assign need_row[parity]    = (low_tile_y[0] == parity[0]) || (last_tile_y[0] == parity[0]);
    assign column_of[parity]   = (low_tile_x[0] == parity[0]) ? low_tile_x : last_tile_x;
    assign row_of[parity]      = (low_tile_y[0] == parity[0]) ? low_tile_y : last_tile_y;
  end

  for (genvar quadrant = 0; quadrant < 4; quadrant++) begin : g_quadrant
    assign tile_need[quadrant]  = (|in_plane) && need_row[quadrant / 2] && need_column[quadrant % 2];
    assign tile_index[quadrant] = {row_of[quadrant / 2][3:1], column_of[quadrant % 2][3:1]};
  end

  // ---------------------------------------------------------------------------
  // Start of the bank words
  // ---------------------------------------------------------------------------

  // The lowest word falls in column bank 1 when x mod 12 is 6 or more, and
  // column bank 0 then reads the next tile.
  assign column_carry = low_mod12 >= 4'd6;

  // ---------------------------------------------------------------------------
  // Bank enables
  // ---------------------------------------------------------------------------

  logic [LANES-1:0][7:0] lane_rows;
  logic [LANES-1:0][1:0] lane_columns;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [7:0] first_row;
    logic       right_in_high;

    assign first_row     = 8'b1 << row_bank[lane];
    assign right_in_high = (x_mod12[lane] >= 4'd5) && (x_mod12[lane] <= 4'd10);

    assign lane_rows[lane]       = first_row | ({8{!y_edge[lane]}} & {first_row[6:0], first_row[7]});
    assign lane_columns[lane][1] = (x_mod12[lane] >= 4'd6) || (!x_edge[lane] && right_in_high);
    assign lane_columns[lane][0] = (x_mod12[lane] < 4'd6) || (!x_edge[lane] && !right_in_high);
  end

  always_comb begin
    bank_enable = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int row = 0; row < 8; row++) begin
        for (int column = 0; column < 2; column++) begin
          bank_enable[2 * row + column] = bank_enable[2 * row + column]
                                          | (in_plane[lane] & lane_rows[lane][row] & lane_columns[lane][column]);
        end
      end
    end
  end

endmodule
