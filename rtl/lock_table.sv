// ===========================================================================
// lock_table.sv : lock sequence numbers of one tag quadrant
// ===========================================================================

module lock_table (
  input  logic        clk,
  input  logic        clear,
  input  logic        epoch_change,
  input  logic        epoch,
  input  logic        write,
  input  logic [5:0]  write_index,
  input  logic [10:0] write_sequence,
  input  logic [5:0]  read_index,
  output logic        read_held,
  output logic [10:0] read_sequence,
  input  logic [5:0]  check_index,
  output logic        check_held,
  output logic [10:0] check_sequence
);

  logic [63:0]       held;
  logic [63:0][10:0] number;

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------

  // A sequence number is kept modulo 2048, so an entry must not outlive two
  // lane epochs of 1024 groups. When the lanes enter a new epoch, every entry
  // written in the previous one has been passed and is dropped.
  for (genvar entry = 0; entry < 64; entry++) begin : g_entry
    logic hit;

    assign hit = write && (write_index == 6'(entry));

    always_ff @(posedge clk) begin
      if (clear) begin
        held[entry] <= 1'b0;
      end else if (hit) begin
        held[entry] <= 1'b1;
      end else if (epoch_change && (number[entry][10] != epoch)) begin
        held[entry] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (hit) begin
        number[entry] <= write_sequence;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Reads
  // ---------------------------------------------------------------------------

  assign read_held      = held[read_index];
  assign read_sequence  = number[read_index];

  // The check port serves the assertions of the prefetcher only.
  assign check_held     = held[check_index];
  assign check_sequence = number[check_index];

endmodule
