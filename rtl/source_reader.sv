// ===========================================================================
// source_reader.sv : source tile reads, read beats and fill beats
// ===========================================================================

module source_reader (
  input  logic         clk,
  input  logic         rst,
  input  logic         flush,
  input  logic         abort,
  input  logic [31:0]  cfg_src_base,
  input  logic [31:0]  cfg_src_pitch,
  input  logic [11:0]  height_last,

  input  logic         issue_valid,
  output logic         issue_take,
  input  logic [1:0]   issue_quadrant,
  input  logic [15:0]  issue_tile,

  output logic         retire_take,
  input  logic [1:0]   retire_quadrant,
  // The upper bits of tx reach neither the slot nor the row count.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  retire_tile,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic [31:0]  araddr,
  output logic         arvalid,
  input  logic         arready,
  // Bits 127 to 120 of a beat are zero.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] rdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0]   rresp,
  input  logic         rvalid,
  output logic         rready,

  output logic         fill_valid,
  input  logic         fill_ready,
  output logic [7:0]   fill_slot,
  output logic [2:0]   fill_row,
  output logic [119:0] fill_data,
  output logic         fill_last,

  output logic         idle,
  output logic         rd_error
);

  localparam int MAX_READS = 64;

  // Last tile row inside the plane
  function automatic logic [2:0] last_row(input logic [8:0] tile_y, input logic [11:0] plane_last);
    return (tile_y == plane_last[11:3]) ? plane_last[2:0] : 3'd7;
  endfunction

  // ---------------------------------------------------------------------------
  // Outstanding reads
  // ---------------------------------------------------------------------------

  logic       address_taken;
  logic       beat_taken;
  logic [6:0] outstanding;
  logic [6:0] outstanding_next;
  logic       read_room;

  assign address_taken    = arvalid && arready;
  assign beat_taken       = rvalid && rready;
  assign outstanding_next = outstanding + 7'(address_taken) - 7'(beat_taken);
  assign read_room        = outstanding_next < 7'(MAX_READS);

  always_ff @(posedge clk) begin
    if (rst) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding_next;
    end
  end

  assign idle = !arvalid && (outstanding == 7'd0);

  // ---------------------------------------------------------------------------
  // Tile base address
  // ---------------------------------------------------------------------------

  // SRC_BASE + 16*tx is added in the first cycle after a tile is taken, then
  // 8*ty*SRC_PITCH one bit of ty a cycle, low bit first.
  logic        base_held;
  logic        base_first;
  logic [8:0]  base_x;
  logic [31:0] base_address;
  logic [31:0] base_step;
  logic [8:0]  base_count;
  logic [2:0]  base_last_row;
  logic        base_ready;
  logic        base_handoff;
  logic [8:0]  issue_y;

  assign issue_y    = {issue_tile[15:8], issue_quadrant[1]};
  assign base_ready = base_held && !base_first && (base_count == 9'd0);
  // A new tile waits for the base stage to empty, which keeps the address
  // handshake away from the queue pointers.
  assign issue_take = issue_valid && !abort && !base_held;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      base_held  <= 1'b0;
      base_first <= 1'b0;
    end else begin
      base_first <= issue_take;
      if (issue_take) begin
        base_held <= 1'b1;
      end else if (base_handoff) begin
        base_held <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue_take) begin
      base_x        <= {issue_tile[7:0], issue_quadrant[0]};
      base_address  <= cfg_src_base;
      base_step     <= {cfg_src_pitch[28:0], 3'd0};
      base_count    <= issue_y;
      base_last_row <= last_row(issue_y, height_last);
    end else if (base_first) begin
      base_address <= base_address + {19'd0, base_x, 4'd0};
    end else if (base_count != 9'd0) begin
      if (base_count[0]) begin
        base_address <= base_address + base_step;
      end
      base_step  <= {base_step[30:0], 1'b0};
      base_count <= {1'b0, base_count[8:1]};
    end
  end

  // ---------------------------------------------------------------------------
  // Address channel
  // ---------------------------------------------------------------------------

  logic       request_held;
  logic [2:0] request_row;
  logic [2:0] request_last_row;
  logic       request_done;
  logic       request_held_next;

  assign request_done      = address_taken && (request_row == request_last_row);
  assign base_handoff      = base_ready && !abort && (!request_held || request_done);
  assign request_held_next = base_handoff || (request_held && !request_done && !flush);

  always_ff @(posedge clk) begin
    if (rst) begin
      request_held <= 1'b0;
      arvalid      <= 1'b0;
    end else begin
      request_held <= request_held_next;
      arvalid      <= (arvalid && !arready) || (request_held_next && read_room && !abort);
    end
  end

  always_ff @(posedge clk) begin
    if (base_handoff) begin
      araddr           <= base_address;
      request_row      <= 3'd0;
      request_last_row <= base_last_row;
    end else if (address_taken) begin
      araddr      <= araddr + cfg_src_pitch;
      request_row <= request_row + 3'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Read beats
  // ---------------------------------------------------------------------------

  // Beats arrive in request order, so the tile of each one is the oldest
  // tile still waiting for beats. During an abort every beat is taken and
  // dropped.
  logic       beat_kept;
  logic [2:0] beat_row;
  logic [8:0] retire_y;
  logic       beat_last;

  assign rready      = (outstanding != 7'd0) && (abort || !fill_valid || fill_ready);
  assign beat_kept   = beat_taken && !abort;
  assign retire_y    = {retire_tile[15:8], retire_quadrant[1]};
  assign beat_last   = beat_row == last_row(retire_y, height_last);
  assign retire_take = beat_kept && beat_last;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      beat_row <= 3'd0;
    end else if (beat_kept) begin
      beat_row <= beat_last ? 3'd0 : beat_row + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_error <= 1'b0;
    end else begin
      rd_error <= beat_taken && (rresp != 2'b00);
    end
  end

  // ---------------------------------------------------------------------------
  // Fill beat
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_valid <= 1'b0;
    end else if (beat_kept) begin
      fill_valid <= 1'b1;
    end else if (fill_ready) begin
      fill_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_kept) begin
      fill_slot <= {retire_quadrant, retire_tile[10:8], retire_tile[2:0]};
      fill_row  <= beat_row;
      fill_data <= rdata[119:0];
      fill_last <= beat_last;
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  logic [7:0] fill_slot_before;
  logic [2:0] fill_row_before;

  always_ff @(posedge clk) begin
    if (fill_valid && fill_ready) begin
      fill_slot_before <= fill_slot;
      fill_row_before  <= fill_row;
    end
  end

  reads_bounded  : assert property (@(posedge clk) disable iff (rst !== 1'b0) outstanding <= 7'(MAX_READS));
  address_held   : assert property (@(posedge clk) disable iff (rst !== 1'b0) arvalid && !arready |=> arvalid && $stable(araddr));
  beat_expected  : assert property (@(posedge clk) disable iff (rst !== 1'b0) rvalid |-> outstanding != 7'd0);
  rows_in_order  : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    fill_valid && fill_ready && (fill_row != 3'd0) |-> fill_slot == fill_slot_before && fill_row == fill_row_before + 3'd1);

endmodule
