// ===========================================================================
// group_tiles.sv : needed source tiles of a group by quadrant
// ===========================================================================

module group_tiles #(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                flush,
  input  logic [12:0]         cfg_src_width,
  input  logic [12:0]         cfg_src_height,
  input  logic [12:0]         width_last,
  input  logic [12:0]         height_last,

  input  logic                advance,
  input  logic                in_valid,
  // Position bits below the integer part are not used.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [32*LANES-1:0] in_sx,
  input  logic [32*LANES-1:0] in_sy,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic                out_valid,
  output logic [3:0]          out_need,
  output logic [1:0][7:0]     out_tile_x,
  output logic [1:0][7:0]     out_tile_y
);

  localparam int PAIRS = LANES * (LANES - 1) / 2;

  function automatic int pair_index(input int first, input int second);
    return first * LANES - first * (first + 1) / 2 + second - first - 1;
  endfunction

  // A needed tile lies within one tile of the reference tile in each axis,
  // so its low four bits tell the carry into the upper bits. The result is
  // tile[8:1], bit 0 being the quadrant parity.
  function automatic logic [7:0] widen(input logic [4:0] upper, input logic [3:0] lower, input logic [3:0] target);
    logic up;
    logic down;
    up   = (lower == 4'd15) && (target == 4'd0);
    down = (lower == 4'd0) && (target == 4'd15);
    return {upper + 5'(up) - 5'(down), target[3:1]};
  endfunction

  // ---------------------------------------------------------------------------
  // Lane positions
  // ---------------------------------------------------------------------------

  logic [LANES-1:0][12:0] x;
  logic [LANES-1:0][12:0] y;
  logic [LANES-1:0]       x_far;
  logic [LANES-1:0]       y_far;
  logic [LANES-1:0]       in_plane;
  logic [LANES-1:0]       x_edge;
  logic [LANES-1:0]       y_edge;
  logic [LANES-1:0][3:0]  x_mod12;
  logic [LANES-1:0][3:0]  tile_x;
  logic [LANES-1:0][3:0]  tile_y;
  logic [LANES-1:0][2:0]  row_bank;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign x[lane]     = in_sx[32 * lane + 16 +: 13];
    assign x_far[lane] = |in_sx[32 * lane + 29 +: 3];
    assign y[lane]     = in_sy[32 * lane + 16 +: 13];
    assign y_far[lane] = |in_sy[32 * lane + 29 +: 3];

    lane_position u_lane_position (
      .x           (x[lane]),
      .x_far       (x_far[lane]),
      .y           (y[lane]),
      .y_far       (y_far[lane]),
      .width       (cfg_src_width),
      .height      (cfg_src_height),
      .width_last  (width_last),
      .height_last (height_last),
      .in_plane    (in_plane[lane]),
      .x_edge      (x_edge[lane]),
      .y_edge      (y_edge[lane]),
      .x_mod12     (x_mod12[lane]),
      .tile_x      (tile_x[lane]),
      .tile_y      (tile_y[lane]),
      .row_bank    (row_bank[lane])
    );
  end

  logic [PAIRS-1:0] x_below;
  logic [PAIRS-1:0] x_above;
  logic [PAIRS-1:0] y_below;
  logic [PAIRS-1:0] y_above;

  for (genvar first = 0; first < LANES; first++) begin : g_first
    for (genvar second = first + 1; second < LANES; second++) begin : g_second
      localparam int PAIR = pair_index(first, second);

      assign x_below[PAIR] = x[first] < x[second];
      assign x_above[PAIR] = x[first] > x[second];
      assign y_below[PAIR] = y[first] < y[second];
      assign y_above[PAIR] = y[first] > y[second];
    end
  end

  // ---------------------------------------------------------------------------
  // Reference tile
  // ---------------------------------------------------------------------------

  // Lane 0 always carries a real position, and every lane lies within five
  // samples of it because a step is at most one sample. Its tile is held at
  // zero left of or above the plane, where every inside lane is in tile 0.
  // x div 192 stays below 32 in a frame of at most 6,144 samples
  /* verilator lint_off UNUSEDSIGNAL */
  logic [6:0] x_third;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [4:0] reference_x_upper;
  logic [3:0] reference_x_lower;
  logic [4:0] reference_y_upper;
  logic [3:0] reference_y_lower;

  assign x_third           = x[0][12:6] / 7'd3;
  assign reference_x_upper = in_sx[31] ? 5'd0 : x_third[4:0];
  assign reference_x_lower = in_sx[31] ? 4'd0 : tile_x[0];
  assign reference_y_upper = in_sy[31] ? 5'd0 : y[0][11:7];
  assign reference_y_lower = in_sy[31] ? 4'd0 : y[0][6:3];

  // ---------------------------------------------------------------------------
  // Locate stage
  // ---------------------------------------------------------------------------

  logic                   locate_valid;
  logic [LANES-1:0]       locate_in_plane;
  logic [LANES-1:0]       locate_x_edge;
  logic [LANES-1:0]       locate_y_edge;
  logic [LANES-1:0][3:0]  locate_x_mod12;
  logic [LANES-1:0][3:0]  locate_tile_x;
  logic [LANES-1:0][3:0]  locate_tile_y;
  logic [LANES-1:0][2:0]  locate_row_bank;
  logic [PAIRS-1:0]       locate_x_below;
  logic [PAIRS-1:0]       locate_x_above;
  logic [PAIRS-1:0]       locate_y_below;
  logic [PAIRS-1:0]       locate_y_above;
  logic [4:0]             locate_x_upper;
  logic [3:0]             locate_x_lower;
  logic [4:0]             locate_y_upper;
  logic [3:0]             locate_y_lower;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      locate_valid <= 1'b0;
    end else if (advance) begin
      locate_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && in_valid) begin
      locate_in_plane <= in_plane;
      locate_x_edge   <= x_edge;
      locate_y_edge   <= y_edge;
      locate_x_mod12  <= x_mod12;
      locate_tile_x   <= tile_x;
      locate_tile_y   <= tile_y;
      locate_row_bank <= row_bank;
      locate_x_below  <= x_below;
      locate_x_above  <= x_above;
      locate_y_below  <= y_below;
      locate_y_above  <= y_above;
      locate_x_upper  <= reference_x_upper;
      locate_x_lower  <= reference_x_lower;
      locate_y_upper  <= reference_y_upper;
      locate_y_lower  <= reference_y_lower;
    end
  end

  // ---------------------------------------------------------------------------
  // Needed tiles
  // ---------------------------------------------------------------------------

  logic [LANES-1:0][LANES-1:0] x_order;
  logic [LANES-1:0][LANES-1:0] y_order;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_order
    for (genvar other = 0; other < LANES; other++) begin : g_other
      if (other == lane) begin : g_self
        assign x_order[lane][other] = 1'b1;
        assign y_order[lane][other] = 1'b1;
      end else if (other > lane) begin : g_after
        assign x_order[lane][other] = !locate_x_above[pair_index(lane, other)];
        assign y_order[lane][other] = !locate_y_above[pair_index(lane, other)];
      end else begin : g_before
        assign x_order[lane][other] = !locate_x_below[pair_index(other, lane)];
        assign y_order[lane][other] = !locate_y_below[pair_index(other, lane)];
      end
    end
  end

  // Quadrants 1 and 2 give one parity each, and quadrant 3 none.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0][5:0] tile_index;
  /* verilator lint_on UNUSEDSIGNAL */

  // The bank origin and enables of the shared footprint serve the tile cache only.
  /* verilator lint_off PINCONNECTEMPTY */
  group_footprint #(
    .LANES (LANES)
  ) u_group_footprint (
    .in_plane     (locate_in_plane),
    .x_edge       (locate_x_edge),
    .y_edge       (locate_y_edge),
    .x_mod12      (locate_x_mod12),
    .tile_x       (locate_tile_x),
    .tile_y       (locate_tile_y),
    .row_bank     (locate_row_bank),
    .x_order      (x_order),
    .y_order      (y_order),
    .tile_need    (out_need),
    .tile_index   (tile_index),
    .low_tile_x   (),
    .column_carry (),
    .low_tile_y   (),
    .low_row      (),
    .bank_enable  ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // ---------------------------------------------------------------------------
  // Whole tile numbers
  // ---------------------------------------------------------------------------

  // Quadrant q has tile x parity q[0] and tile y parity q[1], so quadrants 0
  // and 1 give the two columns and quadrants 0 and 2 the two rows.
  for (genvar parity = 0; parity < 2; parity++) begin : g_parity
    assign out_tile_x[parity] = widen(locate_x_upper, locate_x_lower, {tile_index[parity][2:0], 1'(parity)});
    assign out_tile_y[parity] = widen(locate_y_upper, locate_y_lower, {tile_index[2 * parity][5:3], 1'(parity)});
  end

  assign out_valid = locate_valid;

endmodule
