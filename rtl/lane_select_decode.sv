// ===========================================================================
// lane_select_decode.sv : one-hot bank and word selects of a lane
// ===========================================================================

module lane_select_decode (
  input  logic         in_plane,
  input  logic         x_edge,
  input  logic         y_edge,
  input  logic [3:0]   x_mod12,
  input  logic [2:0]   row_bank,
  input  logic [7:0]   weight_x,
  input  logic [7:0]   weight_y,
  output logic [103:0] select
);

  logic [7:0]  upper_row;
  logic [7:0]  lower_row;
  logic [11:0] left_place;
  logic [11:0] right_place;

  assign upper_row   = 8'b1 << row_bank;
  assign lower_row   = {upper_row[6:0], upper_row[7]};
  assign left_place  = 12'b1 << x_mod12;
  assign right_place = {left_place[10:0], left_place[11]};

  assign select[7:0]  = weight_x;
  assign select[15:8] = weight_y;

  // ---------------------------------------------------------------------------
  // Neighbours p00, p01, p10 and p11
  // ---------------------------------------------------------------------------

  for (genvar neighbour = 0; neighbour < 4; neighbour++) begin : g_neighbour
    logic        right;
    logic        lower;
    logic        present;
    logic [7:0]  rows;
    logic [11:0] places;
    logic [1:0]  columns;

    assign right   = neighbour[0];
    assign lower   = neighbour[1];
    assign present = in_plane && !(right && x_edge) && !(lower && y_edge);
    assign rows    = lower ? lower_row : upper_row;
    assign places  = right ? right_place : left_place;
    assign columns = {|places[11:6], |places[5:0]};

    for (genvar bank = 0; bank < 16; bank++) begin : g_bank
      assign select[16 + 22 * neighbour + bank] = present && rows[bank / 2] && columns[bank % 2];
    end

    assign select[32 + 22 * neighbour +: 6] = {6{present}} & (places[11:6] | places[5:0]);
  end

endmodule
