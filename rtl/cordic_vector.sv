// ===========================================================================
// cordic_vector.sv : iterative CORDIC, angle of a vector
// ===========================================================================

module cordic_vector (
  input  logic               clk,
  input  logic               rst,
  input  logic               start,
  input  logic signed [23:0] x_in,
  input  logic signed [23:0] y_in,
  output logic               done,
  output logic [19:0]        angle
);

  // Both inputs are at most 2^23 in magnitude, so the vector grows to less than 2^25.
  localparam int WIDTH = 26;

  logic                    busy;
  logic [3:0]              iteration;
  logic signed [WIDTH-1:0] x;
  logic signed [WIDTH-1:0] y;
  logic signed [WIDTH-1:0] x_shifted;
  logic signed [WIDTH-1:0] y_shifted;
  logic [19:0]             atan;

  // -------------------------------------------------------------------------
  // Arctangent table, binary angle units
  // -------------------------------------------------------------------------

  always_comb begin
    case (iteration)
      4'd0:    atan = 20'd131072;
      4'd1:    atan = 20'd77376;
      4'd2:    atan = 20'd40884;
      4'd3:    atan = 20'd20753;
      4'd4:    atan = 20'd10417;
      4'd5:    atan = 20'd5213;
      4'd6:    atan = 20'd2607;
      4'd7:    atan = 20'd1304;
      4'd8:    atan = 20'd652;
      4'd9:    atan = 20'd326;
      4'd10:   atan = 20'd163;
      4'd11:   atan = 20'd81;
      4'd12:   atan = 20'd41;
      4'd13:   atan = 20'd20;
      4'd14:   atan = 20'd10;
      default: atan = 20'd5;
    endcase
  end

  assign x_shifted = x >>> iteration;
  assign y_shifted = y >>> iteration;

  // -------------------------------------------------------------------------
  // Control
  // -------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= busy && (iteration == 4'd15) && !start;
      if (start) begin
        busy <= 1'b1;
      end else if (iteration == 4'd15) begin
        busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      iteration <= 4'd0;
    end else if (busy) begin
      iteration <= iteration + 4'd1;
    end
  end

  // -------------------------------------------------------------------------
  // Rotation towards the x axis
  // -------------------------------------------------------------------------

  // The angle is kept modulo a full turn, since only the decision on y steers.
  always_ff @(posedge clk) begin
    if (start) begin
      if (x_in < 0) begin
        x     <= -WIDTH'(x_in);
        y     <= -WIDTH'(y_in);
        angle <= 20'h80000;
      end else begin
        x     <= WIDTH'(x_in);
        y     <= WIDTH'(y_in);
        angle <= 20'h00000;
      end
    end else if (busy) begin
      if (y >= 0) begin
        x     <= x + y_shifted;
        y     <= y - x_shifted;
        angle <= angle + atan;
      end else begin
        x     <= x - y_shifted;
        y     <= y + x_shifted;
        angle <= angle - atan;
      end
    end
  end

endmodule
