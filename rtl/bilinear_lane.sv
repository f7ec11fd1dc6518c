// ===========================================================================
// bilinear_lane.sv : neighbour select and bilinear interpolation of a lane
// ===========================================================================

module bilinear_lane (
  input  logic         clk,
  input  logic         rst,
  input  logic         start,
  input  logic [103:0] select,
  input  logic [959:0] bank_rdata,
  output logic         out_valid,
  output logic [9:0]   out_sample
);

  // ---------------------------------------------------------------------------
  // Neighbour select
  // ---------------------------------------------------------------------------

  logic operand_valid;
  logic blend_valid;
  logic product_valid;

  // Plain AND-OR on the registered one-hot selects, so that the bank read
  // reaches the operand registers in one cycle.
  logic [3:0][9:0] picked;

  always_comb begin
    for (int neighbour = 0; neighbour < 4; neighbour++) begin
      picked[neighbour] = '0;
      for (int bank = 0; bank < 16; bank++) begin
        for (int place = 0; place < 6; place++) begin
          picked[neighbour] = picked[neighbour]
                              | ({10{select[16 + 22 * neighbour + bank] & select[32 + 22 * neighbour + place]}}
                                 & bank_rdata[60 * bank + 10 * place +: 10]);
        end
      end
    end
  end

  logic [3:0][9:0] operand;
  logic [7:0]      operand_fx;
  logic [7:0]      operand_fy;

  always_ff @(posedge clk) begin
    if (start) begin
      operand    <= picked;
      operand_fx <= select[7:0];
      operand_fy <= select[15:8];
    end
  end

  // ---------------------------------------------------------------------------
  // Horizontal blend
  // ---------------------------------------------------------------------------

  logic [8:0]  rest_fx;
  logic [17:0] top;
  logic [17:0] bottom;
  logic [7:0]  blend_fy;

  assign rest_fx = 9'd256 - {1'b0, operand_fx};

  always_ff @(posedge clk) begin
    if (operand_valid) begin
      top      <= 18'(operand[0] * rest_fx) + 18'(operand[1] * operand_fx);
      bottom   <= 18'(operand[2] * rest_fx) + 18'(operand[3] * operand_fx);
      blend_fy <= operand_fy;
    end
  end

  // ---------------------------------------------------------------------------
  // Vertical blend
  // ---------------------------------------------------------------------------

  logic [8:0]  rest_fy;
  logic [25:0] top_part;
  logic [25:0] bottom_part;

  assign rest_fy = 9'd256 - {1'b0, blend_fy};

  always_ff @(posedge clk) begin
    if (blend_valid) begin
      top_part    <= 26'(top * rest_fy);
      bottom_part <= 26'(bottom * blend_fy);
    end
  end

  logic [9:0] rounded;

  assign rounded = 10'((top_part + bottom_part + 26'd32768) >> 16);

  always_ff @(posedge clk) begin
    if (product_valid) begin
      out_sample <= rounded;
    end
  end

  // ---------------------------------------------------------------------------
  // Valids
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      operand_valid <= 1'b0;
      blend_valid   <= 1'b0;
      product_valid <= 1'b0;
      out_valid     <= 1'b0;
    end else begin
      operand_valid <= start;
      blend_valid   <= operand_valid;
      product_valid <= blend_valid;
      out_valid     <= product_valid;
    end
  end

endmodule
