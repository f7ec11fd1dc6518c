// ===========================================================================
// output_stager.sv : lane outputs gathered into 4-sample words
// ===========================================================================

module output_stager #(
  parameter int LANES = 4
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               clear,
  input  logic               in_valid,
  input  logic [LANES*10-1:0] in_samples,
  output logic               word_valid,
  output logic [39:0]        word_data
);

  if (LANES == 4) begin : g_direct

    // One group is one word
    always_ff @(posedge clk) begin
      if (rst || clear) begin
        word_valid <= 1'b0;
      end else begin
        word_valid <= in_valid;
      end
    end

    always_ff @(posedge clk) begin
      if (in_valid) begin
        word_data <= in_samples;
      end
    end

  end else begin : g_staged

    localparam int GROUPS     = (32 + LANES - 1) / LANES;
    localparam int TAIL       = 32 - LANES * (GROUPS - 1);
    localparam int SLOTS      = (LANES > 4) ? 16 : 8;
    localparam int SLOT_BITS  = $clog2(SLOTS);
    localparam int WORD_BITS  = SLOT_BITS - 2;
    localparam int GROUP_BITS = $clog2(GROUPS);

    logic [GROUP_BITS-1:0] group;
    logic [SLOT_BITS-1:0]  write_slot;
    logic [WORD_BITS-1:0]  read_word;
    logic [SLOT_BITS:0]    count;
    logic [SLOT_BITS:0]    taken;
    logic [SLOT_BITS:0]    kept;
    logic                  word_ready;
    logic [9:0]            slot [SLOTS];

    // -----------------------------------------------------------------------
    // Occupancy
    // -----------------------------------------------------------------------

    // Lanes past column 31 in the last group of a row belong to no output.
    assign taken      = !in_valid ? '0 : (group == GROUP_BITS'(GROUPS - 1)) ? (SLOT_BITS+1)'(TAIL)
                                                                             : (SLOT_BITS+1)'(LANES);
    assign word_ready = count >= (SLOT_BITS+1)'(4);
    assign kept       = word_ready ? count - (SLOT_BITS+1)'(4) : count;

    always_ff @(posedge clk) begin
      if (rst || clear) begin
        group      <= '0;
        write_slot <= '0;
        read_word  <= '0;
        count      <= '0;
        word_valid <= 1'b0;
      end else begin
        count      <= kept + taken;
        write_slot <= write_slot + taken[SLOT_BITS-1:0];
        word_valid <= word_ready;

        if (word_ready) begin
          read_word <= read_word + 1'b1;
        end

        if (in_valid) begin
          if (group == GROUP_BITS'(GROUPS - 1)) begin
            group <= '0;
          end else begin
            group <= group + 1'b1;
          end
        end
      end
    end

    // -----------------------------------------------------------------------
    // Sample slots
    // -----------------------------------------------------------------------

    always_ff @(posedge clk) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if ((SLOT_BITS+1)'(lane) < taken) begin
          slot[write_slot + SLOT_BITS'(lane)] <= in_samples[lane*10 +: 10];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (word_ready) begin
        for (int sample = 0; sample < 4; sample++) begin
          word_data[sample*10 +: 10] <= slot[{read_word, 2'(sample)}];
        end
      end
    end

    no_overflow : assert property (@(posedge clk) disable iff (rst !== 1'b0 || clear)
                                   kept + taken <= (SLOT_BITS+1)'(SLOTS));

  end

endmodule
