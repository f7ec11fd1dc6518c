// ===========================================================================
// position_stepper.sv : one stream of source position groups
// ===========================================================================

module position_stepper #(
  parameter int LANES = 4
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     start,
  input  logic                     flush,
  input  logic                     pass_empty,
  input  logic [7:0]               last_strip,
  input  logic [7:0]               last_tile,
  input  logic [7:0]               table_strip,
  input  logic                     table_ready,
  input  logic                     slot,
  output logic                     request,
  output logic [7:0]               request_tile,
  output logic [4:0]               request_row,
  input  logic                     deliver,
  input  logic signed [31:0]       deliver_base_x,
  input  logic signed [31:0]       deliver_base_y,
  input  logic signed [17:0]       deliver_step_x,
  input  logic signed [17:0]       deliver_step_y,
  output logic                     out_valid,
  input  logic                     out_ready,
  output logic [32*LANES-1:0]      out_sx,
  output logic [32*LANES-1:0]      out_sy,
  output logic                     out_last,
  output logic                     strip_done
);

  localparam int GROUPS = (32 + LANES - 1) / LANES;
  localparam logic [3:0] LAST_GROUP = 4'(GROUPS - 1);
  localparam logic [31:0] NO_POSITION = 32'h80000000;

  // -------------------------------------------------------------------------
  // Row fetch
  // -------------------------------------------------------------------------

  // Rows are fetched one at a time into a one-row buffer, so the next row is
  // ready before the current one ends (a row lasts at least six groups).
  logic       fetch_active;
  logic [7:0] fetch_strip;
  logic [7:0] fetch_tile;
  logic [4:0] fetch_row;
  logic       in_flight;
  logic       flight_strip_end;
  logic       flight_pass_end;
  logic       fetch_strip_end;
  logic       fetch_pass_end;

  logic               buffer_valid;
  logic signed [31:0] buffer_base_x;
  logic signed [31:0] buffer_base_y;
  logic signed [17:0] buffer_step_x;
  logic signed [17:0] buffer_step_y;
  logic               buffer_strip_end;
  logic               buffer_pass_end;

  assign fetch_strip_end = (fetch_tile == last_tile) && (fetch_row == 5'd31);
  assign fetch_pass_end  = fetch_strip_end && (fetch_strip == last_strip);
  assign request         = slot && fetch_active && !in_flight && !buffer_valid && table_ready && (table_strip == fetch_strip);
  assign request_tile    = fetch_tile;
  assign request_row     = fetch_row;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      fetch_active <= 1'b0;
      in_flight    <= 1'b0;
    end else if (start) begin
      fetch_active <= !pass_empty;
      in_flight    <= 1'b0;
    end else begin
      if (request) begin
        fetch_active <= !fetch_pass_end;
        in_flight    <= 1'b1;
      end else if (deliver) begin
        in_flight <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      fetch_strip <= 8'd0;
      fetch_tile  <= 8'd0;
      fetch_row   <= 5'd0;
    end else if (request) begin
      fetch_row <= fetch_row + 5'd1;
      if (fetch_strip_end) begin
        fetch_tile  <= 8'd0;
        fetch_strip <= fetch_strip + 8'd1;
      end else if (fetch_row == 5'd31) begin
        fetch_tile <= fetch_tile + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (request) begin
      flight_strip_end <= fetch_strip_end;
      flight_pass_end  <= fetch_pass_end;
    end
  end

  // -------------------------------------------------------------------------
  // Groups
  // -------------------------------------------------------------------------

  logic               advance;
  logic               row_start;
  logic [3:0]         group;
  logic               row_strip_end;
  logic               row_pass_end;
  logic signed [20:0] lane_step_x;
  logic signed [20:0] lane_step_y;
  logic signed [31:0] lane_x [LANES];
  logic signed [31:0] lane_y [LANES];

  assign advance   = !out_valid || out_ready;
  assign row_start = !out_valid || (group == LAST_GROUP);

  always_ff @(posedge clk) begin
    if (rst || flush || start) begin
      buffer_valid <= 1'b0;
    end else if (deliver) begin
      buffer_valid <= 1'b1;
    end else if (advance && row_start) begin
      buffer_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (deliver) begin
      buffer_base_x    <= deliver_base_x;
      buffer_base_y    <= deliver_base_y;
      buffer_step_x    <= deliver_step_x;
      buffer_step_y    <= deliver_step_y;
      buffer_strip_end <= flight_strip_end;
      buffer_pass_end  <= flight_pass_end;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush || start) begin
      out_valid <= 1'b0;
    end else if (advance) begin
      out_valid <= !row_start || buffer_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_last <= 1'b0;
    end else if (advance) begin
      out_last <= !row_start && row_pass_end && (group + 4'd1 == LAST_GROUP);
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      if (!row_start) begin
        group <= group + 4'd1;
      end else if (buffer_valid) begin
        group         <= 4'd0;
        row_strip_end <= buffer_strip_end;
        row_pass_end  <= buffer_pass_end;
        lane_step_x   <= 21'(buffer_step_x) * 21'(LANES);
        lane_step_y   <= 21'(buffer_step_y) * 21'(LANES);
      end
    end
  end

  // Each lane has one adder: the row base plus its offset at a row start, else
  // its own position plus LANES steps. Lanes past the tile row are only in the
  // last group of a row, which never starts one.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    localparam bit OUTSIDE = (LANES * (GROUPS - 1) + lane) >= 32;
    localparam logic signed [31:0] INDEX = 32'(lane);

    logic signed [31:0] augend_x;
    logic signed [31:0] augend_y;
    logic signed [31:0] addend_x;
    logic signed [31:0] addend_y;

    assign augend_x = row_start ? buffer_base_x : lane_x[lane];
    assign augend_y = row_start ? buffer_base_y : lane_y[lane];
    assign addend_x = row_start ? 32'(buffer_step_x) * INDEX : 32'(lane_step_x);
    assign addend_y = row_start ? 32'(buffer_step_y) * INDEX : 32'(lane_step_y);

    always_ff @(posedge clk) begin
      if (advance && (!row_start || buffer_valid)) begin
        if (OUTSIDE && !row_start && (group + 4'd1 == LAST_GROUP)) begin
          lane_x[lane] <= NO_POSITION;
          lane_y[lane] <= NO_POSITION;
        end else begin
          lane_x[lane] <= augend_x + addend_x;
          lane_y[lane] <= augend_y + addend_y;
        end
      end
    end

    assign out_sx[32*lane +: 32] = lane_x[lane];
    assign out_sy[32*lane +: 32] = lane_y[lane];
  end

  assign strip_done = out_valid && out_ready && (group == LAST_GROUP) && row_strip_end;

  // -------------------------------------------------------------------------
  // Checks
  // -------------------------------------------------------------------------

  a_group_held : assert property (@(posedge clk) disable iff (rst !== 1'b0 || flush || start)
    out_valid && !out_ready |=> out_valid && $stable(out_sx) && $stable(out_sy) && $stable(out_last));

  a_deliver_expected : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    deliver |-> in_flight && !buffer_valid);

endmodule
