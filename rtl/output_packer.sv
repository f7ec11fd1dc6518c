// ===========================================================================
// output_packer.sv : output tile buffers and AXI4 write master
// ===========================================================================

module output_packer #(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                pass_start,
  input  logic                abort,
  output logic                idle,
  output logic                pass_done,
  output logic                wr_error,
  input  logic [31:0]         cfg_dst_base,
  input  logic [31:0]         cfg_dst_pitch,
  input  logic [12:0]         cfg_dst_width,
  input  logic [12:0]         cfg_dst_height,
  input  logic                in_valid,
  input  logic [LANES*10-1:0] in_samples,
  output logic                buffer_release,
  output logic [3:0]          awid,
  output logic [31:0]         awaddr,
  output logic [7:0]          awlen,
  output logic [2:0]          awsize,
  output logic [1:0]          awburst,
  output logic [3:0]          awcache,
  output logic [2:0]          awprot,
  output logic                awvalid,
  input  logic                awready,
  output logic [127:0]        wdata,
  output logic [15:0]         wstrb,
  output logic                wlast,
  output logic                wvalid,
  input  logic                wready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]          bid,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0]          bresp,
  input  logic                bvalid,
  output logic                bready
);

  localparam logic [4:0] MAX_OUTSTANDING = 5'd16;

  assign awid    = 4'd0;
  assign awsize  = 3'd4;
  assign awburst = 2'd1;
  assign awcache = 4'b0011;
  assign awprot  = 3'd0;
  assign bready  = ~rst;

  // =========================================================================
  // Filling
  // =========================================================================

  logic        word_valid;
  logic [39:0] word_data;
  logic [7:0]  fill_word;
  logic        fill_buffer;
  logic        tile_filled;

  output_stager #(
    .LANES (LANES)
  ) u_stager (
    .clk        (clk),
    .rst        (rst),
    .clear      (pass_start),
    .in_valid   (in_valid),
    .in_samples (in_samples),
    .word_valid (word_valid),
    .word_data  (word_data)
  );

  // Words arrive in order, so the word count is the buffer address (8*row + col div 4).
  always_ff @(posedge clk) begin
    if (rst || pass_start) begin
      fill_word   <= '0;
      fill_buffer <= 1'b0;
    end else if (word_valid) begin
      fill_word <= fill_word + 8'd1;
      if (fill_word == 8'hFF) begin
        fill_buffer <= ~fill_buffer;
      end
    end
  end

  assign tile_filled = word_valid & (fill_word == 8'hFF);

  // =========================================================================
  // Burst generator
  // =========================================================================

  typedef enum logic [1:0] {
    GEN_TILE,
    GEN_ROWS,
    GEN_DONE
  } gen_state_t;

  gen_state_t  gen_state;
  logic [1:0]  tiles_ready;
  logic        gen_buffer;
  logic [12:0] tile_x;
  logic [12:0] tile_y;
  logic [9:0]  tile_beat;
  logic [1:0]  tile_offset;
  logic [31:0] strip_addr;
  logic [4:0]  gen_row;
  logic [4:0]  last_row;
  logic [4:0]  last_column;
  logic        last_in_strip;
  logic        last_strip;
  logic [1:0]  burst_len;
  logic        finishing;
  logic [4:0]  outstanding;
  logic        desc_full;

  logic aw_fire;
  logic b_fire;
  logic tile_issued;

  assign aw_fire     = awvalid & awready;
  assign b_fire      = bvalid & bready;
  assign tile_issued = aw_fire & (gen_row == last_row);

  // -------------------------------------------------------------------------
  // Tile geometry
  // -------------------------------------------------------------------------

  // tile_offset is the tile's first column mod 12 in units of four samples
  // (0, 4 or 8), tile_beat its first beat along the row.
  logic [12:0] width_left;
  logic [12:0] height_left;
  logic [5:0]  row_span;
  logic [4:0]  next_last_column;
  logic [4:0]  next_last_row;

  assign width_left       = cfg_dst_width - tile_x;
  assign height_left      = cfg_dst_height - tile_y;
  assign next_last_column = (width_left >= 13'd32) ? 5'd31 : 5'(width_left - 13'd1);
  assign next_last_row    = (height_left >= 13'd32) ? 5'd31 : 5'(height_left - 13'd1);
  assign row_span         = {2'b00, tile_offset, 2'b00} + {1'b0, next_last_column};

  always_ff @(posedge clk) begin
    if (rst || pass_start) begin
      gen_state   <= GEN_TILE;
      tiles_ready <= '0;
      gen_buffer  <= 1'b0;
      tile_x      <= '0;
      tile_y      <= '0;
      tile_beat   <= '0;
      tile_offset <= '0;
      gen_row     <= '0;
      finishing   <= 1'b0;
    end else begin
      tiles_ready <= tiles_ready + {1'b0, tile_filled} - {1'b0, tile_issued};

      case (gen_state)
        // A plane of zero width or height has no tiles, so its pass ends at once
        GEN_TILE: begin
          gen_row <= '0;
          if (width_left == 13'd0 || height_left == 13'd0) begin
            finishing <= 1'b1;
            gen_state <= GEN_DONE;
          end else begin
            gen_state <= GEN_ROWS;
          end
        end

        GEN_ROWS: begin
          if (aw_fire) begin
            gen_row <= gen_row + 5'd1;
          end

          if (tile_issued) begin
            gen_buffer <= ~gen_buffer;
            if (last_in_strip && last_strip) begin
              finishing <= 1'b1;
              gen_state <= GEN_DONE;
            end else begin
              gen_state <= GEN_TILE;
            end

            if (last_in_strip) begin
              tile_x      <= '0;
              tile_beat   <= '0;
              tile_offset <= '0;
              tile_y      <= tile_y + 13'd32;
            end else begin
              tile_x      <= tile_x + 13'd32;
              tile_beat   <= tile_beat + ((tile_offset == 2'd0) ? 10'd2 : 10'd3);
              tile_offset <= (tile_offset == 2'd0) ? 2'd2 : tile_offset - 2'd1;
            end
          end
        end

        GEN_DONE: begin
          if (finishing && outstanding == 5'd0) begin
            finishing <= 1'b0;
          end
        end

        default: begin
          gen_state <= GEN_DONE;
        end
      endcase

      // An aborted pass stays parked until the next pass_start, because the
      // packer is still clocked with abort low during the next sweep.
      if (abort) begin
        finishing <= 1'b0;
        if (!awvalid) begin
          gen_state <= GEN_DONE;
        end
      end
    end
  end

  // Geometry of the tile being issued
  always_ff @(posedge clk) begin
    if (gen_state == GEN_TILE) begin
      last_column   <= next_last_column;
      last_row      <= next_last_row;
      last_in_strip <= width_left <= 13'd32;
      last_strip    <= height_left <= 13'd32;
      burst_len     <= (row_span >= 6'd36) ? 2'd3 :
                       (row_span >= 6'd24) ? 2'd2 :
                       (row_span >= 6'd12) ? 2'd1 : 2'd0;
    end
  end

  // -------------------------------------------------------------------------
  // Addresses
  // -------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (pass_start) begin
      strip_addr <= cfg_dst_base;
    end else if (tile_issued && last_in_strip) begin
      strip_addr <= strip_addr + {cfg_dst_pitch[26:0], 5'd0};
    end
  end

  always_ff @(posedge clk) begin
    if (gen_state == GEN_TILE) begin
      awaddr <= strip_addr + {18'd0, tile_beat, 4'd0};
    end else if (aw_fire) begin
      awaddr <= awaddr + cfg_dst_pitch;
    end
  end

  assign awlen = {6'd0, burst_len};

  // -------------------------------------------------------------------------
  // Address channel
  // -------------------------------------------------------------------------

  // The next tile's geometry is set up while its buffer still fills, and its
  // rows go out once the buffer is full. Once raised, awvalid holds until
  // accepted, also through an abort.
  always_ff @(posedge clk) begin
    if (rst) begin
      awvalid <= 1'b0;
    end else if (aw_fire) begin
      awvalid <= 1'b0;
    end else if (gen_state == GEN_ROWS && tiles_ready != 2'd0 && !abort && outstanding < MAX_OUTSTANDING &&
                 !desc_full) begin
      awvalid <= 1'b1;
    end
  end

  // =========================================================================
  // Row descriptors
  // =========================================================================

  // One entry per accepted burst, so every row that is read out belongs to an
  // address already accepted and wvalid needs no other condition.
  typedef struct packed {
    logic       buffer;
    logic [4:0] row;
    logic [1:0] offset;
    logic [4:0] last_column;
    logic       tile_end;
  } row_desc_t;

  row_desc_t desc       [2];
  logic      desc_valid [2];
  row_desc_t desc_new;
  logic      desc_pop;
  logic      desc_head_new;
  logic      desc_head_next;
  logic      desc_tail;

  assign desc_new.buffer      = gen_buffer;
  assign desc_new.row         = gen_row;
  assign desc_new.offset      = tile_offset;
  assign desc_new.last_column = last_column;
  assign desc_new.tile_end    = gen_row == last_row;
  assign desc_full            = desc_valid[1];

  assign desc_head_new  = aw_fire & (!desc_valid[0] | (desc_pop & !desc_valid[1]));
  assign desc_head_next = desc_pop & desc_valid[1];
  assign desc_tail      = aw_fire & !desc_head_new;

  always_ff @(posedge clk) begin
    if (rst) begin
      desc_valid[0] <= 1'b0;
      desc_valid[1] <= 1'b0;
    end else begin
      desc_valid[0] <= desc_head_new | desc_head_next | (desc_valid[0] & !desc_pop);
      desc_valid[1] <= desc_tail | (desc_valid[1] & !desc_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (desc_head_next) begin
      desc[0] <= desc[1];
    end else if (desc_head_new) begin
      desc[0] <= desc_new;
    end

    if (desc_tail) begin
      desc[1] <= desc_new;
    end
  end

  // =========================================================================
  // Buffer read
  // =========================================================================

  // A row is read one word a cycle. Word w lands in beat (w + offset) div 3,
  // slot (w + offset) mod 3, where offset is the row's first column mod 12 in
  // units of four samples.
  logic [2:0] read_word;
  logic [3:0] read_position;
  logic [1:0] read_slot;
  logic       read_last;
  logic       read_completes;
  logic       read_issue;
  logic [1:0] beats_queued;
  logic       beat_push;
  logic       beat_pop;
  logic       queue_valid [2];

  assign read_position  = {1'b0, read_word} + {2'b00, desc[0].offset};
  assign read_slot      = (read_position >= 4'd9) ? 2'(read_position - 4'd9) :
                          (read_position >= 4'd6) ? 2'(read_position - 4'd6) :
                          (read_position >= 4'd3) ? 2'(read_position - 4'd3) : 2'(read_position);
  assign read_last      = read_word == desc[0].last_column[4:2];
  assign read_completes = (read_slot == 2'd2) | read_last;

  // The read data lands two cycles on, so a read that ends a beat needs room
  // for it in the beat queue after the beat still in flight.
  assign beats_queued = 2'(queue_valid[0]) + 2'(queue_valid[1]) + 2'(beat_push) - 2'(beat_pop);
  assign read_issue   = desc_valid[0] & (!read_completes | (beats_queued < 2'd2));
  assign desc_pop     = read_issue & read_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_word <= '0;
    end else if (read_issue) begin
      read_word <= read_last ? 3'd0 : read_word + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_release <= 1'b0;
    end else begin
      buffer_release <= desc_pop & desc[0].tile_end;
    end
  end

  // -------------------------------------------------------------------------
  // Buffer ports
  // -------------------------------------------------------------------------

  logic [63:0] buffer_rdata [2];
  logic        buffer_ce    [2];
  logic        buffer_we    [2];
  logic [7:0]  buffer_addr  [2];

  for (genvar b = 0; b < 2; b++) begin : g_port
    logic fill_here;
    logic read_here;

    assign fill_here      = word_valid & (fill_buffer == 1'(b));
    assign read_here      = read_issue & (desc[0].buffer == 1'(b));
    assign buffer_ce[b]   = fill_here | read_here;
    assign buffer_we[b]   = fill_here;
    assign buffer_addr[b] = fill_here ? fill_word : {desc[0].row, read_word};

    one_user_per_buffer : assert property (@(posedge clk) disable iff (rst !== 1'b0) !(fill_here && read_here));
  end

  sram_256x64 u_outbuf_0 (
    .clk   (clk),
    .ce    (buffer_ce[0]),
    .we    (buffer_we[0]),
    .addr  (buffer_addr[0]),
    .wdata ({24'd0, word_data}),
    .rdata (buffer_rdata[0])
  );

  sram_256x64 u_outbuf_1 (
    .clk   (clk),
    .ce    (buffer_ce[1]),
    .we    (buffer_we[1]),
    .addr  (buffer_addr[1]),
    .wdata ({24'd0, word_data}),
    .rdata (buffer_rdata[1])
  );

  // =========================================================================
  // Beat assembly
  // =========================================================================

  logic       data_valid;
  logic       data_buffer;
  logic [1:0] data_slot;
  logic       data_first;
  logic       data_last;
  logic [1:0] data_offset;
  logic [4:0] data_last_column;

  always_ff @(posedge clk) begin
    if (rst) begin
      data_valid <= 1'b0;
    end else begin
      data_valid <= read_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      data_buffer      <= desc[0].buffer;
      data_slot        <= read_slot;
      data_first       <= read_position < 4'd3;
      data_last        <= read_last;
      data_offset      <= desc[0].offset;
      data_last_column <= desc[0].last_column;
    end
  end

  // -------------------------------------------------------------------------
  // Word masking
  // -------------------------------------------------------------------------

  // Samples past the plane's right edge read as zero.
  logic [39:0] read_data;
  logic [39:0] word_masked;

  assign read_data = data_buffer ? buffer_rdata[1][39:0] : buffer_rdata[0][39:0];

  logic [3:0] sample_keep;

  assign sample_keep = data_last ? 4'(4'b1111 >> (2'd3 - data_last_column[1:0])) : 4'b1111;

  for (genvar sample = 0; sample < 4; sample++) begin : g_mask
    assign word_masked[sample*10 +: 10] = read_data[sample*10 +: 10] & {10{sample_keep[sample]}};
  end

  // -------------------------------------------------------------------------
  // Partial beat
  // -------------------------------------------------------------------------

  // Slots that no word of this beat filled lie outside the strobes, so they
  // keep whatever they held.
  logic [39:0]  held_word [2];
  logic [119:0] beat_data;

  assign beat_push = data_valid & ((data_slot == 2'd2) | data_last);

  always_ff @(posedge clk) begin
    if (data_valid && !beat_push) begin
      held_word[data_slot[0]] <= word_masked;
    end
  end

  assign beat_data[39:0]   = (data_slot == 2'd0) ? word_masked : held_word[0];
  assign beat_data[79:40]  = (data_slot == 2'd1) ? word_masked : held_word[1];
  assign beat_data[119:80] = word_masked;

  // -------------------------------------------------------------------------
  // Strobes
  // -------------------------------------------------------------------------

  // A byte is strobed when it holds a bit of a written sample, and byte 15
  // goes with sample 11.
  logic [5:0]  row_end;
  logic [3:0]  end_sample;
  logic [3:0]  low_byte;
  logic [3:0]  high_byte;
  logic [15:0] beat_strobe;

  assign row_end    = {2'b00, data_offset, 2'b00} + {1'b0, data_last_column};
  assign end_sample = (row_end >= 6'd36) ? 4'(row_end - 6'd36) :
                      (row_end >= 6'd24) ? 4'(row_end - 6'd24) :
                      (row_end >= 6'd12) ? 4'(row_end - 6'd12) : 4'(row_end);

  always_comb begin
    case (end_sample)
      4'd0:    high_byte = 4'd1;
      4'd1:    high_byte = 4'd2;
      4'd2:    high_byte = 4'd3;
      4'd3:    high_byte = 4'd4;
      4'd4:    high_byte = 4'd6;
      4'd5:    high_byte = 4'd7;
      4'd6:    high_byte = 4'd8;
      4'd7:    high_byte = 4'd9;
      4'd8:    high_byte = 4'd11;
      4'd9:    high_byte = 4'd12;
      4'd10:   high_byte = 4'd13;
      default: high_byte = 4'd15;
    endcase
  end

  assign low_byte = !data_first          ? 4'd0 :
                    (data_offset == 2'd2) ? 4'd10 :
                    (data_offset == 2'd1) ? 4'd5 : 4'd0;

  assign beat_strobe = (16'hFFFF << low_byte) & (data_last ? (16'hFFFF >> (4'd15 - high_byte)) : 16'hFFFF);

  // =========================================================================
  // Write data channel
  // =========================================================================

  // Two-entry queue, entry 0 on the port. An entry that reaches the port
  // during an abort carries no strobes. One already on the port keeps its
  // strobes, because a presented beat must not change.
  logic [119:0] queue_data   [2];
  logic [15:0]  queue_strobe [2];
  logic         queue_last   [2];
  logic         load_head_new;
  logic         load_head_next;
  logic         load_tail;

  assign beat_pop       = queue_valid[0] & wready;
  assign load_head_new  = beat_push & (!queue_valid[0] | (beat_pop & !queue_valid[1]));
  assign load_head_next = beat_pop & queue_valid[1];
  assign load_tail      = beat_push & !load_head_new;

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_valid[0] <= 1'b0;
      queue_valid[1] <= 1'b0;
    end else begin
      queue_valid[0] <= load_head_new | load_head_next | (queue_valid[0] & !beat_pop);
      queue_valid[1] <= load_tail | (queue_valid[1] & !beat_pop);
    end
  end

  // The head's strobes and last flag reach the ports, so they are reset and
  // never show an unknown value after reset.
  always_ff @(posedge clk) begin
    if (rst) begin
      queue_strobe[0] <= 16'd0;
      queue_last[0]   <= 1'b0;
    end else if (load_head_next) begin
      queue_strobe[0] <= abort ? 16'd0 : queue_strobe[1];
      queue_last[0]   <= queue_last[1];
    end else if (load_head_new) begin
      queue_strobe[0] <= abort ? 16'd0 : beat_strobe;
      queue_last[0]   <= data_last;
    end
  end

  always_ff @(posedge clk) begin
    if (load_head_next) begin
      queue_data[0]   <= queue_data[1];
    end else if (load_head_new) begin
      queue_data[0]   <= beat_data;
    end

    if (load_tail) begin
      queue_data[1]   <= beat_data;
      queue_strobe[1] <= beat_strobe;
      queue_last[1]   <= data_last;
    end
  end

  assign wvalid = queue_valid[0];
  assign wdata  = {8'd0, queue_data[0]};
  assign wstrb  = queue_strobe[0];
  assign wlast  = queue_last[0];

  // =========================================================================
  // Responses and completion
  // =========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      outstanding <= '0;
      wr_error    <= 1'b0;
      pass_done   <= 1'b0;
    end else begin
      outstanding <= outstanding + 5'(aw_fire) - 5'(b_fire);
      wr_error    <= b_fire & (bresp != 2'b00);
      pass_done   <= (gen_state == GEN_DONE) & finishing & (outstanding == 5'd0);
    end
  end

  assign idle = (outstanding == 5'd0) & !awvalid;

  // -------------------------------------------------------------------------
  // Checks
  // -------------------------------------------------------------------------

  burst_limit : assert property (@(posedge clk) disable iff (rst !== 1'b0) outstanding <= MAX_OUTSTANDING);

  address_held : assert property (@(posedge clk) disable iff (rst !== 1'b0)
                                  awvalid && !awready |=> awvalid && $stable(awaddr) && $stable(awlen));

  beat_held : assert property (@(posedge clk) disable iff (rst !== 1'b0)
                               wvalid && !wready |=> wvalid && $stable(wstrb) && $stable(wlast));

  beat_data_held : assert property (@(posedge clk) disable iff (rst !== 1'b0)
                                    wvalid && !wready |-> !load_head_new && !load_head_next);

  queue_room : assert property (@(posedge clk) disable iff (rst !== 1'b0) !(load_tail && queue_valid[1] && !beat_pop));

endmodule
