// ===========================================================================
// cordic_rotate.sv : iterative CORDIC, cosine and sine of an angle
// ===========================================================================

module cordic_rotate (
  input  logic               clk,
  input  logic               rst,
  input  logic               start,
  input  logic [19:0]        theta,
  output logic               done,
  output logic signed [17:0] cos_q,
  output logic signed [17:0] sin_q
);

  // The gain-corrected start vector keeps |x| and |y| within 2^18 plus a few units.
  localparam int WIDTH = 21;
  localparam logic signed [WIDTH-1:0] X_START = 21'sd159188;

  logic                    busy;
  logic [3:0]              iteration;
  logic [1:0]              quadrant;
  logic signed [WIDTH-1:0] x;
  logic signed [WIDTH-1:0] y;
  logic signed [19:0]      z;
  logic signed [WIDTH-1:0] x_shifted;
  logic signed [WIDTH-1:0] y_shifted;
  logic signed [19:0]      atan;
  logic [19:0]             offset_angle;
  logic signed [18:0]      c;
  logic signed [18:0]      s;

  // -------------------------------------------------------------------------
  // Arctangent table, binary angle units
  // -------------------------------------------------------------------------

  always_comb begin
    case (iteration)
      4'd0:    atan = 20'sd131072;
      4'd1:    atan = 20'sd77376;
      4'd2:    atan = 20'sd40884;
      4'd3:    atan = 20'sd20753;
      4'd4:    atan = 20'sd10417;
      4'd5:    atan = 20'sd5213;
      4'd6:    atan = 20'sd2607;
      4'd7:    atan = 20'sd1304;
      4'd8:    atan = 20'sd652;
      4'd9:    atan = 20'sd326;
      4'd10:   atan = 20'sd163;
      4'd11:   atan = 20'sd81;
      4'd12:   atan = 20'sd41;
      4'd13:   atan = 20'sd20;
      4'd14:   atan = 20'sd10;
      default: atan = 20'sd5;
    endcase
  end

  assign x_shifted    = x >>> iteration;
  assign y_shifted    = y >>> iteration;
  assign offset_angle = theta + 20'h20000;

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
      quadrant  <= offset_angle[19:18];
    end else if (busy) begin
      iteration <= iteration + 4'd1;
    end
  end

  // -------------------------------------------------------------------------
  // Rotation within the quadrant
  // -------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (start) begin
      x <= X_START;
      y <= '0;
      z <= 20'(signed'({2'b00, offset_angle[17:0]}) - 20'sd131072);
    end else if (busy) begin
      if (z >= 0) begin
        x <= x - y_shifted;
        y <= y + x_shifted;
        z <= z - atan;
      end else begin
        x <= x + y_shifted;
        y <= y - x_shifted;
        z <= z + atan;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Quadrant
  // -------------------------------------------------------------------------

  assign c = 19'(x >>> 2);
  assign s = 19'(y >>> 2);

  // The results are held from done until the next start.
  always_comb begin
    case (quadrant)
      2'd0: begin
        cos_q = 18'(c);
        sin_q = 18'(s);
      end
      2'd1: begin
        cos_q = 18'(-s);
        sin_q = 18'(c);
      end
      2'd2: begin
        cos_q = 18'(-c);
        sin_q = 18'(-s);
      end
      default: begin
        cos_q = 18'(s);
        sin_q = 18'(-c);
      end
    endcase
  end

endmodule
