// ===========================================================================
// lane_position.sv : plane bounds, bank coordinates and tile of a lane
// ===========================================================================

module lane_position (
  input  logic [12:0] x,
  input  logic        x_far,
  input  logic [12:0] y,
  input  logic        y_far,
  input  logic [12:0] width,
  input  logic [12:0] height,
  input  logic [12:0] width_last,
  input  logic [12:0] height_last,
  output logic        in_plane,
  output logic        x_edge,
  output logic        y_edge,
  output logic [3:0]  x_mod12,
  output logic [3:0]  tile_x,
  output logic [3:0]  tile_y,
  output logic [2:0]  row_bank
);

  // Sum of two residues modulo 3, each operand a base-4 digit (0 to 3)
  function automatic logic [1:0] add_mod3(input logic [1:0] a, input logic [1:0] b);
    logic [2:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    case (sum)
      3'd0, 3'd3, 3'd6: add_mod3 = 2'd0;
      3'd1, 3'd4:       add_mod3 = 2'd1;
      default:          add_mod3 = 2'd2;
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Plane bounds
  // ---------------------------------------------------------------------------

  assign in_plane = !x_far && !y_far && (x < width) && (y < height);
  assign x_edge   = (x == width_last);
  assign y_edge   = (y == height_last);

  // ---------------------------------------------------------------------------
  // Division of x by 12
  // ---------------------------------------------------------------------------

  // Since 4 is 1 modulo 3, (x div 4) mod 3 is the sum of its base-4 digits
  // modulo 3. x mod 12 is kept as {(x div 4) mod 3, x mod 4}.
  logic [10:0] quarter;
  logic [1:0]  pair_low;
  logic [1:0]  pair_mid;
  logic [1:0]  pair_high;
  logic [1:0]  residue;

  assign quarter   = x[12:2];
  assign pair_low  = add_mod3(quarter[1:0], quarter[3:2]);
  assign pair_mid  = add_mod3(quarter[5:4], quarter[7:6]);
  assign pair_high = add_mod3(quarter[9:8], {1'b0, quarter[10]});
  assign residue   = add_mod3(add_mod3(pair_low, pair_mid), pair_high);
  assign x_mod12   = {residue, x[1:0]};

  // (x div 4) - residue is a multiple of 3, so its quotient modulo 16 is its
  // low four bits times 11, the inverse of 3 modulo 16.
  logic [3:0] multiple;

  assign multiple = quarter[3:0] - {2'b00, residue};
  assign tile_x   = multiple * 4'd11;

  // ---------------------------------------------------------------------------
  // Rows
  // ---------------------------------------------------------------------------

  assign tile_y   = y[6:3];
  assign row_bank = y[2:0];

endmodule
