// ===========================================================================
// tile_prefetcher.sv : tag lookup, tile locks and source reads
// ===========================================================================

module tile_prefetcher #(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                sweep_start,
  output logic                sweep_done,
  input  logic                pass_start,
  input  logic                abort,
  output logic                idle,
  output logic                rd_error,
  input  logic [31:0]         cfg_src_base,
  input  logic [31:0]         cfg_src_pitch,
  input  logic [12:0]         cfg_src_width,
  input  logic [12:0]         cfg_src_height,
  input  logic [1:0]          cfg_plane,

  input  logic                group_valid,
  output logic                group_ready,
  input  logic [32*LANES-1:0] group_sx,
  input  logic [32*LANES-1:0] group_sy,
  // The pass ends at the packer, so the last group needs no mark here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                group_last,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic [3:0]          arid,
  output logic [31:0]         araddr,
  output logic [7:0]          arlen,
  output logic [2:0]          arsize,
  output logic [1:0]          arburst,
  output logic [3:0]          arcache,
  output logic [2:0]          arprot,
  output logic                arvalid,
  input  logic                arready,
  // One read ID and single beats, and bits 127 to 120 are zero.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]          rid,
  input  logic [127:0]        rdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0]          rresp,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                rlast,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                rvalid,
  output logic                rready,

  output logic [3:0]          tag_ce,
  output logic [3:0]          tag_we,
  output logic [23:0]         tag_addr,
  output logic [83:0]         tag_wdata,
  // The address gives the index bits of a tag, so only the rest is compared.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [83:0]         tag_rdata,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic                fill_valid,
  input  logic                fill_ready,
  output logic [7:0]          fill_slot,
  output logic [2:0]          fill_row,
  output logic [119:0]        fill_data,
  output logic [255:0]        fill_done,
  output logic [15:0]         lookup_count,
  input  logic [15:0]         lane_count
);

  // Tiles are held as {ty[8:1], tx[8:1]}. The quadrant {ty[0], tx[0]} is known
  // from the place of a tile, and the tag index is {ty[3:1], tx[3:1]}.
  typedef struct packed {
    logic [3:0]      need;
    logic [1:0][7:0] tile_x;
    logic [1:0][7:0] tile_y;
  } lookup_t;

  function automatic logic [15:0] tile_of(input logic [1:0][7:0] tile_x, input logic [1:0][7:0] tile_y, input int quadrant);
    return {tile_y[quadrant / 2], tile_x[quadrant % 2]};
  endfunction

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [5:0] index_of(input logic [15:0] tile);
    return {tile[10:8], tile[2:0]};
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  function automatic logic [20:0] tag_word(input logic [1:0] plane, input logic [15:0] tile, input int quadrant);
    return {1'b1, plane, tile[15:8], 1'(quadrant / 2), tile[7:0], 1'(quadrant % 2)};
  endfunction

  // ---------------------------------------------------------------------------
  // Read request fields
  // ---------------------------------------------------------------------------

  assign arid    = 4'd0;
  assign arlen   = 8'd0;
  assign arsize  = 3'd4;
  assign arburst = 2'b01;
  assign arcache = 4'b0011;
  assign arprot  = 3'd0;

  // ---------------------------------------------------------------------------
  // Sweep
  // ---------------------------------------------------------------------------

  logic       sweep_active;
  logic [5:0] sweep_index;
  logic       table_clear;
  logic       lookup_flush;

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_active <= 1'b0;
      sweep_done   <= 1'b0;
    end else begin
      sweep_done <= sweep_active && (sweep_index == 6'd63);
      if (sweep_start) begin
        sweep_active <= 1'b1;
      end else if (sweep_active && (sweep_index == 6'd63)) begin
        sweep_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sweep_start) begin
      sweep_index <= 6'd0;
    end else if (sweep_active) begin
      sweep_index <= sweep_index + 6'd1;
    end
  end

  assign table_clear  = rst || sweep_start || sweep_active;
  assign lookup_flush = table_clear || abort;

  // ---------------------------------------------------------------------------
  // Plane size
  // ---------------------------------------------------------------------------

  logic [12:0] width_last;
  logic [12:0] height_last;

  always_ff @(posedge clk) begin
    width_last  <= cfg_src_width - 13'd1;
    height_last <= cfg_src_height - 13'd1;
  end

  // ---------------------------------------------------------------------------
  // Needed tiles
  // ---------------------------------------------------------------------------

  logic    front_advance;
  logic    front_valid;
  lookup_t front_entry;
  logic    front_fire;

  // An abort takes and drops every offered group.
  assign group_ready = front_advance || abort;

  group_tiles #(
    .LANES (LANES)
  ) u_group_tiles (
    .clk            (clk),
    .rst            (rst),
    .flush          (lookup_flush),
    .cfg_src_width  (cfg_src_width),
    .cfg_src_height (cfg_src_height),
    .width_last     (width_last),
    .height_last    (height_last),
    .advance        (front_advance),
    .in_valid       (group_valid && !abort),
    .in_sx          (group_sx),
    .in_sy          (group_sy),
    .out_valid      (front_valid),
    .out_need       (front_entry.need),
    .out_tile_x     (front_entry.tile_x),
    .out_tile_y     (front_entry.tile_y)
  );

  // ---------------------------------------------------------------------------
  // Lookup stage
  // ---------------------------------------------------------------------------

  // A skid entry lets the stages ahead run on a registered stall, so that the
  // late compare result never reaches the group stream.
  logic    lookup_valid;
  lookup_t lookup_entry;
  logic    skid_valid;
  lookup_t skid_entry;
  logic    lookup_free;
  logic    moving;

  assign front_advance = !skid_valid;
  assign front_fire    = front_valid && front_advance;
  assign lookup_free   = !lookup_valid || moving;

  always_ff @(posedge clk) begin
    if (lookup_flush) begin
      lookup_valid <= 1'b0;
      skid_valid   <= 1'b0;
    end else if (lookup_free) begin
      lookup_valid <= skid_valid || front_fire;
      skid_valid   <= 1'b0;
    end else if (front_fire) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_free) begin
      lookup_entry <= skid_valid ? skid_entry : front_entry;
    end else if (front_fire) begin
      skid_entry <= front_entry;
    end
  end

  // ---------------------------------------------------------------------------
  // Allocation bypass
  // ---------------------------------------------------------------------------

  // Each quadrant keeps its two latest allocations, the recent one ahead of
  // the prior one, with a flag for a tag write that has taken the port.
  logic [3:0]       recent_valid;
  logic [3:0]       recent_written;
  logic [3:0][15:0] recent_tile;
  logic [3:0]       prior_valid;
  logic [3:0]       prior_written;
  logic [3:0][15:0] prior_tile;

  // ---------------------------------------------------------------------------
  // Compare stage
  // ---------------------------------------------------------------------------

  logic             compare_valid;
  lookup_t          compare_entry;
  logic [3:0]       compare_from_tag;
  logic [3:0]       compare_holds;
  logic [3:0]       compare_lock_held;
  logic [3:0][10:0] compare_lock_sequence;

  logic             lanes_wrapped;
  logic             window_open;
  logic [3:0]       queue_room;
  logic [3:0]       block;
  logic [3:0]       allocate;
  logic [3:0]       captured;
  logic             advance;

  logic [3:0][15:0] lookup_tile;
  logic [3:0][5:0]  lookup_index;
  logic [3:0]       lookup_holds;
  logic [3:0]       reading;
  logic [3:0]       forced;
  logic [3:0][15:0] compare_tile;
  logic [3:0][5:0]  compare_index;
  logic [3:0]       lock_read_held;
  logic [3:0][10:0] lock_read_sequence;

  // The lanes are at most 1024 groups behind, so 11 bits of the counts
  // order every sequence number in flight. The window is full when the
  // counts differ by exactly 1024.
  assign lanes_wrapped = lookup_count[10:0] < lane_count[10:0];
  assign window_open   = !((lookup_count[9:0] == lane_count[9:0]) && (lookup_count[10] != lane_count[10]));

  for (genvar quadrant = 0; quadrant < 4; quadrant++) begin : g_view
    /* verilator lint_off UNUSEDSIGNAL */
    logic [20:0] word;
    /* verilator lint_on UNUSEDSIGNAL */
    logic        tag_holds;
    logic        recent_match;
    logic        prior_match;
    logic        recent_holds;
    logic        prior_holds;
    logic        hit;
    logic        locked;
    logic        lock_passed;
    logic        lock_current;
    logic        miss;
    logic        lookup_recent_match;
    logic        lookup_prior_match;

    // The bypass serves a lookup whose index it holds, else the tag SRAM is read
    assign lookup_tile[quadrant]  = tile_of(lookup_entry.tile_x, lookup_entry.tile_y, quadrant);
    assign lookup_index[quadrant] = index_of(lookup_tile[quadrant]);
    assign lookup_recent_match    = recent_valid[quadrant] && (index_of(recent_tile[quadrant]) == lookup_index[quadrant]);
    assign lookup_prior_match     = prior_valid[quadrant] && (index_of(prior_tile[quadrant]) == lookup_index[quadrant]);
    assign lookup_holds[quadrant] = lookup_recent_match ? (recent_tile[quadrant] == lookup_tile[quadrant])
                                                        : (prior_tile[quadrant] == lookup_tile[quadrant]);
    assign reading[quadrant]      = lookup_entry.need[quadrant] && !lookup_recent_match && !lookup_prior_match;
    assign forced[quadrant]       = prior_valid[quadrant] && !prior_written[quadrant];

    // The newest bypass entry for the index wins over the captured word
    assign compare_tile[quadrant]  = tile_of(compare_entry.tile_x, compare_entry.tile_y, quadrant);
    assign compare_index[quadrant] = index_of(compare_tile[quadrant]);
    assign word                    = tag_rdata[21 * quadrant +: 21];
    assign tag_holds               = word[20] && (word[19:18] == cfg_plane)
                                     && (word[17:13] == compare_tile[quadrant][15:11])
                                     && (word[8:4] == compare_tile[quadrant][7:3]);
    assign captured[quadrant]      = compare_from_tag[quadrant] ? tag_holds : compare_holds[quadrant];
    assign recent_match            = recent_valid[quadrant] && (index_of(recent_tile[quadrant]) == compare_index[quadrant]);
    assign prior_match             = prior_valid[quadrant] && (index_of(prior_tile[quadrant]) == compare_index[quadrant]);
    assign recent_holds            = recent_valid[quadrant] && (recent_tile[quadrant] == compare_tile[quadrant]);
    assign prior_holds             = prior_valid[quadrant] && (prior_tile[quadrant] == compare_tile[quadrant]);
    assign hit                     = recent_holds || (!recent_match && prior_holds)
                                     || (!recent_match && !prior_match && captured[quadrant]);

    // A slot is locked while the lanes have not passed its last lookup. Each
    // count is compared with the lane count alone, and the pair of results
    // tells on which side of the wrap each lies.
    assign lock_passed  = compare_lock_sequence[quadrant] < lane_count[10:0];
    assign lock_current = compare_lock_sequence[quadrant] < lookup_count[10:0];
    assign locked       = compare_lock_held[quadrant] && ((lock_passed == lanes_wrapped) ? lock_current : lanes_wrapped);

    assign miss               = compare_entry.need[quadrant] && !hit;
    assign block[quadrant]    = miss && locked;
    assign allocate[quadrant] = miss && !locked;
  end

  assign advance = compare_valid && !abort && (block == 4'd0) && window_open && ((allocate & ~queue_room) == 4'd0);
  assign moving  = lookup_valid && !abort && (!compare_valid || advance) && ((reading & forced) == 4'd0);

  always_ff @(posedge clk) begin
    if (lookup_flush) begin
      compare_valid <= 1'b0;
    end else if (moving) begin
      compare_valid <= 1'b1;
    end else if (advance) begin
      compare_valid <= 1'b0;
    end
  end

  // A stalled group keeps the compare result of its tag word, since the SRAM
  // output holds only for the cycle after the read.
  always_ff @(posedge clk) begin
    if (moving) begin
      compare_entry    <= lookup_entry;
      compare_from_tag <= reading;
      compare_holds    <= lookup_holds;
    end else begin
      compare_from_tag <= 4'd0;
      compare_holds    <= captured;
    end
  end

  // ---------------------------------------------------------------------------
  // Tag SRAM ports
  // ---------------------------------------------------------------------------

  // A tag write takes the port in a cycle without a lookup read. The prior
  // entry is written ahead of a read, and that read then waits, because the
  // next allocation would drop the entry. An abort stops the writes and
  // leaves the entries to the sweep of the next pass.
  for (genvar quadrant = 0; quadrant < 4; quadrant++) begin : g_port
    logic        read_now;
    logic        write_recent;
    logic        write_prior;
    logic [5:0]  address;
    logic [20:0] write_word;

    assign read_now     = moving && reading[quadrant];
    assign write_prior  = forced[quadrant] && !abort;
    assign write_recent = !forced[quadrant] && recent_valid[quadrant] && !recent_written[quadrant] && !read_now && !abort;

    always_comb begin
      if (sweep_active) begin
        address = sweep_index;
      end else if (read_now) begin
        address = lookup_index[quadrant];
      end else if (write_prior) begin
        address = index_of(prior_tile[quadrant]);
      end else begin
        address = index_of(recent_tile[quadrant]);
      end
    end

    always_comb begin
      if (sweep_active) begin
        write_word = 21'd0;
      end else if (write_prior) begin
        write_word = tag_word(cfg_plane, prior_tile[quadrant], quadrant);
      end else begin
        write_word = tag_word(cfg_plane, recent_tile[quadrant], quadrant);
      end
    end

    assign tag_ce[quadrant]                = sweep_active || read_now || write_prior || write_recent;
    assign tag_we[quadrant]                = sweep_active || write_prior || write_recent;
    assign tag_addr[6 * quadrant +: 6]     = address;
    assign tag_wdata[21 * quadrant +: 21]  = write_word;

    // Bypass entries
    always_ff @(posedge clk) begin
      if (table_clear) begin
        recent_valid[quadrant] <= 1'b0;
        prior_valid[quadrant]  <= 1'b0;
      end else if (advance && allocate[quadrant]) begin
        recent_valid[quadrant] <= 1'b1;
        prior_valid[quadrant]  <= recent_valid[quadrant];
      end
    end

    always_ff @(posedge clk) begin
      if (advance && allocate[quadrant]) begin
        recent_written[quadrant] <= 1'b0;
        recent_tile[quadrant]    <= compare_tile[quadrant];
        prior_written[quadrant]  <= recent_written[quadrant] || write_recent;
        prior_tile[quadrant]     <= recent_tile[quadrant];
      end else begin
        recent_written[quadrant] <= recent_written[quadrant] || write_recent;
        prior_written[quadrant]  <= prior_written[quadrant] || write_prior;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Locks
  // ---------------------------------------------------------------------------

  logic       lane_epoch;
  logic       epoch_change;
  logic [3:0] lock_check_held;
  logic [3:0][10:0] lock_check_sequence;

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_epoch <= 1'b0;
    end else begin
      lane_epoch <= lane_count[10];
    end
  end

  assign epoch_change = lane_count[10] != lane_epoch;

  for (genvar quadrant = 0; quadrant < 4; quadrant++) begin : g_lock
    lock_table u_lock_table (
      .clk            (clk),
      .clear          (table_clear),
      .epoch_change   (epoch_change),
      .epoch          (lane_count[10]),
      .write          (advance && compare_entry.need[quadrant]),
      .write_index    (compare_index[quadrant]),
      .write_sequence (lookup_count[10:0]),
      .read_index     (lookup_index[quadrant]),
      .read_held      (lock_read_held[quadrant]),
      .read_sequence  (lock_read_sequence[quadrant]),
      .check_index    (compare_index[quadrant]),
      .check_held     (lock_check_held[quadrant]),
      .check_sequence (lock_check_sequence[quadrant])
    );

    // The lock is read with the tag and compared a cycle later. A lock that
    // the group ahead takes in that cycle is passed on directly.
    always_ff @(posedge clk) begin
      if (moving) begin
        if (advance && compare_entry.need[quadrant] && (compare_index[quadrant] == lookup_index[quadrant])) begin
          compare_lock_held[quadrant]     <= 1'b1;
          compare_lock_sequence[quadrant] <= lookup_count[10:0];
        end else begin
          compare_lock_held[quadrant]     <= lock_read_held[quadrant];
          compare_lock_sequence[quadrant] <= lock_read_sequence[quadrant];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Looked-up groups
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (table_clear) begin
      lookup_count <= '0;
    end else if (advance) begin
      lookup_count <= lookup_count + 16'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Fill state
  // ---------------------------------------------------------------------------

  logic fill_last;
  logic fill_finished;

  assign fill_finished = fill_valid && fill_ready && fill_last;

  for (genvar slot = 0; slot < 256; slot++) begin : g_fill
    logic emptied;
    logic filled;

    assign emptied = advance && allocate[slot / 64] && (compare_index[slot / 64] == 6'(slot % 64));
    assign filled  = fill_finished && (fill_slot == 8'(slot));

    always_ff @(posedge clk) begin
      if (table_clear || emptied) begin
        fill_done[slot] <= 1'b0;
      end else if (filled) begin
        fill_done[slot] <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Reads
  // ---------------------------------------------------------------------------

  logic             issue_valid;
  logic             issue_take;
  logic [1:0]       issue_quadrant;
  logic [15:0]      issue_tile;
  logic             retire_take;
  logic [1:0]       retire_quadrant;
  logic [15:0]      retire_tile;

  fetch_queue u_fetch_queue (
    .clk             (clk),
    .rst             (rst),
    .flush           (lookup_flush),
    .push            (advance ? allocate : 4'd0),
    .push_tile       (compare_tile),
    .room            (queue_room),
    .issue_valid     (issue_valid),
    .issue_take      (issue_take),
    .issue_quadrant  (issue_quadrant),
    .issue_tile      (issue_tile),
    .retire_take     (retire_take),
    .retire_quadrant (retire_quadrant),
    .retire_tile     (retire_tile)
  );

  source_reader u_source_reader (
    .clk             (clk),
    .rst             (rst),
    .flush           (lookup_flush),
    .abort           (abort),
    .cfg_src_base    (cfg_src_base),
    .cfg_src_pitch   (cfg_src_pitch),
    .height_last     (height_last[11:0]),
    .issue_valid     (issue_valid),
    .issue_take      (issue_take),
    .issue_quadrant  (issue_quadrant),
    .issue_tile      (issue_tile),
    .retire_take     (retire_take),
    .retire_quadrant (retire_quadrant),
    .retire_tile     (retire_tile),
    .araddr          (araddr),
    .arvalid         (arvalid),
    .arready         (arready),
    .rdata           (rdata),
    .rresp           (rresp),
    .rvalid          (rvalid),
    .rready          (rready),
    .fill_valid      (fill_valid),
    .fill_ready      (fill_ready),
    .fill_slot       (fill_slot),
    .fill_row        (fill_row),
    .fill_data       (fill_data),
    .fill_last       (fill_last),
    .idle            (idle),
    .rd_error        (rd_error)
  );

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  // Copy of the tag SRAM contents, read by the assertions only
  logic [3:0][63:0][16:0] tag_copy;
  logic                   in_pass;

  always_ff @(posedge clk) begin
    for (int quadrant = 0; quadrant < 4; quadrant++) begin
      if (tag_ce[quadrant] && tag_we[quadrant]) begin
        tag_copy[quadrant][tag_addr[6 * quadrant +: 6]] <= {tag_wdata[21 * quadrant + 20],
                                                            tag_wdata[21 * quadrant + 10 +: 8],
                                                            tag_wdata[21 * quadrant + 1 +: 8]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || sweep_start) begin
      in_pass <= 1'b0;
    end else if (pass_start) begin
      in_pass <= 1'b1;
    end
  end

  for (genvar quadrant = 0; quadrant < 4; quadrant++) begin : g_check
    logic [16:0] stored;
    logic        owner_holds;
    logic        check_locked;

    assign stored         = tag_copy[quadrant][compare_index[quadrant]];
    assign owner_holds    = g_view[quadrant].recent_match ? g_view[quadrant].recent_holds
                          : g_view[quadrant].prior_match ? g_view[quadrant].prior_holds
                          : (stored[16] && (stored[15:0] == compare_tile[quadrant]));
    assign check_locked   = lock_check_held[quadrant]
                            && (11'(lock_check_sequence[quadrant] - lane_count[10:0])
                                < 11'(lookup_count[10:0] - lane_count[10:0]));

    no_double_fetch : assert property (@(posedge clk) disable iff (rst !== 1'b0)
      advance && allocate[quadrant] |-> !owner_holds);

    current_tag_seen : assert property (@(posedge clk) disable iff (rst !== 1'b0)
      compare_valid && compare_entry.need[quadrant] |-> g_view[quadrant].hit == owner_holds);

    no_locked_allocation : assert property (@(posedge clk) disable iff (rst !== 1'b0)
      advance && allocate[quadrant] |-> !check_locked);

    prior_written_before_drop : assert property (@(posedge clk) disable iff (rst !== 1'b0)
      advance && allocate[quadrant] |-> !prior_valid[quadrant] || prior_written[quadrant] || forced[quadrant]);
  end

  window_kept : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    in_pass |-> 16'(lookup_count - lane_count) <= 16'd1024);

endmodule
