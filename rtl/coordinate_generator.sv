// ===========================================================================
// coordinate_generator.sv : per-row table and two source position streams
// ===========================================================================

module coordinate_generator #(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                pass_start,
  input  logic                abort,
  // The source width plays no part in the positions.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [12:0]         cfg_src_width,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [12:0]         cfg_src_height,
  input  logic [12:0]         cfg_dst_width,
  input  logic [12:0]         cfg_dst_height,
  input  logic [1:0]          cfg_plane,
  input  logic [16:0]         cfg_scale,
  input  logic [31:0]         cfg_center_x,
  input  logic [31:0]         cfg_center_y,
  input  logic                cfg_roll_manual_en,
  input  logic [19:0]         cfg_roll_manual,
  input  logic [19:0]         cfg_roll_offset,
  input  logic [31:0]         cfg_frame_t0,
  input  logic [23:0]         cfg_row_time,
  output logic                query_valid,
  input  logic                query_ready,
  output logic [31:0]         query_time,
  input  logic                answer_valid,
  input  logic [19:0]         answer_roll,
  output logic                query_open,
  output logic                pf_valid,
  input  logic                pf_ready,
  output logic [32*LANES-1:0] pf_sx,
  output logic [32*LANES-1:0] pf_sy,
  output logic                pf_last,
  output logic                ln_valid,
  input  logic                ln_ready,
  output logic [32*LANES-1:0] ln_sx,
  output logic [32*LANES-1:0] ln_sy,
  output logic                ln_last
);

  // -------------------------------------------------------------------------
  // Declarations
  // -------------------------------------------------------------------------

  typedef enum logic [2:0] {
    FILL_IDLE,
    FILL_LEAD,
    FILL_QUERY,
    FILL_CORDIC,
    FILL_CENTRE,
    FILL_ROW
  } fill_state_t;

  typedef enum logic [3:0] {
    TO_NONE,
    TO_SOURCE_ROW,
    TO_TIME,
    TO_STEP_X,
    TO_STEP_Y,
    TO_ROW_X_WIDTH,
    TO_ROW_X_SPAN,
    TO_ROW_Y_WIDTH,
    TO_ROW_Y_SPAN
  } destination_t;

  fill_state_t        fill_state;
  logic [3:0]         phase;
  logic               manual;
  logic               centre;
  logic [4:0]         fill_row;
  logic               fill_last_row;
  logic signed [15:0] span;
  logic signed [15:0] next_span;
  logic [7:0]         table_strip;
  logic               table_ready;
  logic [7:0]         last_strip;
  logic [7:0]         last_tile;
  logic               plane_empty;
  logic               pf_strip_done;
  logic               ln_strip_done;
  logic               pf_strip_flag;
  logic               ln_strip_flag;
  logic               refill;

  logic [12:0]        source_row;
  logic [13:0]        exposure_rows;
  logic               query_request;
  logic               answer_pending;
  logic               answer_live;
  logic               theta_ready;
  logic [19:0]        theta;
  logic [19:0]        manual_theta;
  logic               cordic_start;
  logic               cordic_done;
  logic signed [17:0] cos_q;
  logic signed [17:0] sin_q;

  logic signed [17:0] step_x;
  logic signed [17:0] step_y;
  logic signed [31:0] row_x;
  logic signed [31:0] row_y;
  logic               table_write;

  destination_t       issue;
  logic signed [24:0] issue_a;
  logic signed [17:0] issue_b;
  logic signed [24:0] operand_a;
  logic signed [17:0] operand_b;
  logic signed [42:0] product;
  destination_t       destination_1;
  destination_t       destination_2;

  assign manual        = cfg_roll_manual_en;
  assign plane_empty   = (cfg_dst_width == 13'd0) || (cfg_dst_height == 13'd0);
  assign manual_theta  = cfg_roll_manual + cfg_roll_offset;
  assign fill_last_row = (fill_row == 5'd31);
  assign next_span     = span + 16'sd2;
  assign exposure_rows = (cfg_plane == 2'd0) ? {1'b0, source_row} : {source_row, 1'b0};

  // -------------------------------------------------------------------------
  // Pass geometry
  // -------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (pass_start) begin
      last_strip <= 8'((cfg_dst_height - 13'd1) >> 5);
      last_tile  <= 8'((cfg_dst_width - 13'd1) >> 5);
    end
  end

  // -------------------------------------------------------------------------
  // Fill sequencer
  // -------------------------------------------------------------------------

  // A strip is refilled once both streams have delivered its last group.
  assign refill = (fill_state == FILL_IDLE) && table_ready && pf_strip_flag && ln_strip_flag && (table_strip != last_strip);

  assign cordic_start = ((fill_state == FILL_QUERY) && theta_ready) ||
                        (pass_start && !abort && manual && !plane_empty);

  always_ff @(posedge clk) begin
    if (rst || abort) begin
      fill_state <= FILL_IDLE;
      phase      <= 4'd0;
    end else if (pass_start) begin
      phase <= 4'd0;
      if (plane_empty) begin
        fill_state <= FILL_IDLE;
      end else if (manual) begin
        fill_state <= FILL_CORDIC;
      end else begin
        fill_state <= FILL_LEAD;
      end
    end else begin
      phase <= phase + 4'd1;
      case (fill_state)
        FILL_IDLE: begin
          phase <= 4'd0;
          if (refill) begin
            fill_state <= manual ? FILL_ROW : FILL_LEAD;
          end
        end
        FILL_LEAD: begin
          if (phase == 4'd5) begin
            fill_state <= FILL_QUERY;
          end
        end
        FILL_QUERY: begin
          phase <= 4'd0;
          if (theta_ready) begin
            fill_state <= FILL_CORDIC;
          end
        end
        FILL_CORDIC: begin
          phase <= 4'd0;
          if (cordic_done) begin
            fill_state <= centre ? FILL_CENTRE : FILL_ROW;
          end
        end
        FILL_CENTRE: begin
          if (phase == 4'd2) begin
            fill_state <= FILL_LEAD;
            phase      <= 4'd0;
          end
        end
        default: begin
          if (phase == 4'd11) begin
            phase <= 4'd0;
            if (fill_last_row) begin
              fill_state <= FILL_IDLE;
            end else if (manual) begin
              fill_state <= FILL_ROW;
            end else begin
              fill_state <= FILL_QUERY;
            end
          end
        end
      endcase
    end
  end

  // The centre row sets the step of row -1 for the first row of a pass.
  always_ff @(posedge clk) begin
    if (pass_start) begin
      centre <= !manual;
    end else if (fill_state == FILL_CENTRE && phase == 4'd2) begin
      centre <= 1'b0;
    end
  end

  assign table_write = (fill_state == FILL_ROW) && (phase == 4'd11);

  always_ff @(posedge clk) begin
    if (pass_start) begin
      fill_row <= 5'd0;
      span     <= -16'(signed'({3'b000, cfg_dst_height}));
    end else if (table_write) begin
      fill_row <= fill_row + 5'd1;
      span     <= next_span;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || abort || pass_start) begin
      table_ready <= 1'b0;
    end else if (table_write && fill_last_row) begin
      table_ready <= 1'b1;
    end else if (refill) begin
      table_ready <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pass_start) begin
      table_strip <= 8'd0;
    end else if (refill) begin
      table_strip <= table_strip + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || abort || pass_start || refill) begin
      pf_strip_flag <= 1'b0;
      ln_strip_flag <= 1'b0;
    end else begin
      if (pf_strip_done) begin
        pf_strip_flag <= 1'b1;
      end
      if (ln_strip_done) begin
        ln_strip_flag <= 1'b1;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Roll query
  // -------------------------------------------------------------------------

  // An answer that was requested before an abort is still awaited, but it is
  // dropped, and no new request leaves until it has come.
  assign query_valid = query_request && !answer_pending;

  // The front clock gate stays open while a query is requested or awaited, so that an answer
  // that comes after the pass has ended or been aborted is still seen.
  assign query_open = query_request | answer_pending;

  always_ff @(posedge clk) begin
    if (rst || abort || pass_start) begin
      query_request <= 1'b0;
    end else if (destination_2 == TO_TIME) begin
      query_request <= 1'b1;
    end else if (query_valid && query_ready) begin
      query_request <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      answer_pending <= 1'b0;
    end else if (query_valid && query_ready) begin
      answer_pending <= 1'b1;
    end else if (answer_valid) begin
      answer_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || abort || pass_start) begin
      answer_live <= 1'b0;
    end else if (query_valid && query_ready) begin
      answer_live <= 1'b1;
    end else if (answer_valid) begin
      answer_live <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || abort || pass_start) begin
      theta_ready <= 1'b0;
    end else if (answer_valid && answer_live) begin
      theta_ready <= 1'b1;
    end else if (cordic_start) begin
      theta_ready <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (answer_valid) begin
      theta <= answer_roll + cfg_roll_offset;
    end
  end

  // -------------------------------------------------------------------------
  // Sine and cosine
  // -------------------------------------------------------------------------

  cordic_rotate u_cordic_rotate (
    .clk   (clk),
    .rst   (rst),
    .start (cordic_start),
    .theta (manual ? manual_theta : theta),
    .done  (cordic_done),
    .cos_q (cos_q),
    .sin_q (sin_q)
  );

  // -------------------------------------------------------------------------
  // Multiplier schedule
  // -------------------------------------------------------------------------

  // Products retire two cycles after issue. The next row's source row and
  // exposure time are issued between the products of the current row.
  always_comb begin
    issue   = TO_NONE;
    issue_a = 25'(cfg_scale);
    issue_b = cos_q;
    case (fill_state)
      FILL_LEAD: begin
        if (phase == 4'd0) begin
          // Both operands are zero for the centre row, because step_x holds
          // no value yet after a reset.
          issue   = TO_SOURCE_ROW;
          issue_a = centre ? 25'sd0 : 25'(span);
          issue_b = centre ? 18'sd0 : step_x;
        end else if (phase == 4'd3) begin
          issue   = TO_TIME;
          issue_a = 25'(cfg_row_time);
          issue_b = 18'(exposure_rows);
        end
      end
      FILL_CENTRE: begin
        if (phase == 4'd0) begin
          issue = TO_STEP_X;
        end
      end
      FILL_ROW: begin
        case (phase)
          4'd0: begin
            issue = TO_STEP_X;
          end
          4'd1: begin
            issue   = TO_STEP_Y;
            issue_b = sin_q;
          end
          4'd3: begin
            if (!manual && !fill_last_row) begin
              issue   = TO_SOURCE_ROW;
              issue_a = 25'(next_span);
              issue_b = step_x;
            end
          end
          4'd4: begin
            issue   = TO_ROW_X_WIDTH;
            issue_a = 25'(cfg_dst_width);
            issue_b = step_x;
          end
          4'd5: begin
            issue   = TO_ROW_X_SPAN;
            issue_a = 25'(span);
            issue_b = step_y;
          end
          4'd6: begin
            if (!manual && !fill_last_row) begin
              issue   = TO_TIME;
              issue_a = 25'(cfg_row_time);
              issue_b = 18'(exposure_rows);
            end
          end
          4'd7: begin
            issue   = TO_ROW_Y_WIDTH;
            issue_a = 25'(cfg_dst_width);
            issue_b = step_y;
          end
          4'd8: begin
            issue   = TO_ROW_Y_SPAN;
            issue_a = 25'(span);
            issue_b = step_x;
          end
          default: begin
          end
        endcase
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    operand_a <= issue_a;
    operand_b <= issue_b;
    product   <= operand_a * operand_b;
  end

  always_ff @(posedge clk) begin
    if (rst || abort) begin
      destination_1 <= TO_NONE;
      destination_2 <= TO_NONE;
    end else begin
      destination_1 <= issue;
      destination_2 <= destination_1;
    end
  end

  // -------------------------------------------------------------------------
  // Retirement
  // -------------------------------------------------------------------------

  logic signed [34:0] half_product;
  logic signed [34:0] centre_offset;
  logic signed [18:0] source_row_raw;
  logic signed [18:0] height_limit;
  logic [12:0]        source_row_clamped;
  logic signed [18:0] step_raw;
  logic signed [17:0] step_clamped;

  assign half_product = 35'(product >>> 1);
  assign height_limit = 19'(signed'({1'b0, cfg_src_height})) - 19'sd1;
  assign step_raw     = 19'(product >>> 16);

  // The upper clamp comes first, so that a plane of height zero gives row 0.
  always_comb begin
    centre_offset  = 35'(signed'(cfg_center_y)) + half_product;
    source_row_raw = 19'(centre_offset >>> 16);
    if (source_row_raw > height_limit) begin
      source_row_clamped = (cfg_src_height == 13'd0) ? 13'd0 : 13'(height_limit);
    end else if (source_row_raw < 0) begin
      source_row_clamped = 13'd0;
    end else begin
      source_row_clamped = 13'(source_row_raw);
    end
    if (step_raw > 19'sd65536) begin
      step_clamped = 18'sd65536;
    end else if (step_raw < -19'sd65536) begin
      step_clamped = -18'sd65536;
    end else begin
      step_clamped = 18'(step_raw);
    end
  end

  always_ff @(posedge clk) begin
    case (destination_2)
      TO_SOURCE_ROW: source_row <= source_row_clamped;
      TO_TIME:       query_time <= cfg_frame_t0 + 32'(product >>> 8);
      TO_STEP_X:     step_x     <= step_clamped;
      TO_STEP_Y:     step_y     <= step_clamped;
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    case (destination_2)
      TO_ROW_X_WIDTH: row_x <= cfg_center_x - 32'(half_product);
      TO_ROW_X_SPAN:  row_x <= row_x - 32'(half_product);
      TO_ROW_Y_WIDTH: row_y <= cfg_center_y - 32'(half_product);
      TO_ROW_Y_SPAN:  row_y <= row_y + 32'(half_product);
      default: begin
      end
    endcase
  end

  // -------------------------------------------------------------------------
  // Row fetch for the streams
  // -------------------------------------------------------------------------

  // The two streams take turns, one cycle each, at a three-stage pipeline:
  // steps are read, multiplied by 32 times the tile index, and added to the
  // row start. The row's first group then needs no multiplier of its own.
  logic               slot;
  logic               pf_request;
  logic               ln_request;
  logic [7:0]         pf_request_tile;
  logic [7:0]         ln_request_tile;
  logic [4:0]         pf_request_row;
  logic [4:0]         ln_request_row;
  logic               fetch_1_valid;
  logic               fetch_1_owner;
  logic [7:0]         fetch_1_tile;
  logic [4:0]         fetch_1_row;
  logic signed [17:0] fetch_1_step_x;
  logic signed [17:0] fetch_1_step_y;
  logic               fetch_2_valid;
  logic               fetch_2_owner;
  logic [4:0]         fetch_2_row;
  logic signed [17:0] fetch_2_step_x;
  logic signed [17:0] fetch_2_step_y;
  logic signed [25:0] fetch_2_offset_x;
  logic signed [25:0] fetch_2_offset_y;
  logic signed [31:0] fetch_base_x;
  logic signed [31:0] fetch_base_y;
  logic [4:0]         step_read_row;
  logic signed [17:0] read_step_x;
  logic signed [17:0] read_step_y;
  logic signed [31:0] read_row_x;
  logic signed [31:0] read_row_y;

  assign step_read_row = slot ? ln_request_row : pf_request_row;
  assign fetch_base_x  = read_row_x + 32'(signed'({fetch_2_offset_x, 5'd0}));
  assign fetch_base_y  = read_row_y + 32'(signed'({fetch_2_offset_y, 5'd0}));

  always_ff @(posedge clk) begin
    if (rst) begin
      slot <= 1'b0;
    end else begin
      slot <= !slot;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || abort || pass_start) begin
      fetch_1_valid <= 1'b0;
      fetch_2_valid <= 1'b0;
    end else begin
      fetch_1_valid <= pf_request || ln_request;
      fetch_2_valid <= fetch_1_valid;
    end
  end

  always_ff @(posedge clk) begin
    fetch_1_owner    <= slot;
    fetch_1_tile     <= slot ? ln_request_tile : pf_request_tile;
    fetch_1_row      <= step_read_row;
    fetch_1_step_x   <= read_step_x;
    fetch_1_step_y   <= read_step_y;
    fetch_2_owner    <= fetch_1_owner;
    fetch_2_row      <= fetch_1_row;
    fetch_2_step_x   <= fetch_1_step_x;
    fetch_2_step_y   <= fetch_1_step_y;
    fetch_2_offset_x <= 26'(signed'({1'b0, fetch_1_tile})) * 26'(fetch_1_step_x);
    fetch_2_offset_y <= 26'(signed'({1'b0, fetch_1_tile})) * 26'(fetch_1_step_y);
  end

  // -------------------------------------------------------------------------
  // Row table
  // -------------------------------------------------------------------------

  row_table u_row_table (
    .clk          (clk),
    .write_enable (table_write),
    .write_row    (fill_row),
    .write_row_x  (row_x),
    .write_row_y  (row_y),
    .write_step_x (step_x),
    .write_step_y (step_y),
    .step_row     (step_read_row),
    .step_x       (read_step_x),
    .step_y       (read_step_y),
    .start_row    (fetch_2_row),
    .row_x        (read_row_x),
    .row_y        (read_row_y)
  );

  // -------------------------------------------------------------------------
  // Streams
  // -------------------------------------------------------------------------

  position_stepper #(
    .LANES (LANES)
  ) u_prefetch_stepper (
    .clk            (clk),
    .rst            (rst),
    .start          (pass_start),
    .flush          (abort),
    .pass_empty     (plane_empty),
    .last_strip     (last_strip),
    .last_tile      (last_tile),
    .table_strip    (table_strip),
    .table_ready    (table_ready),
    .slot           (!slot),
    .request        (pf_request),
    .request_tile   (pf_request_tile),
    .request_row    (pf_request_row),
    .deliver        (fetch_2_valid && !fetch_2_owner),
    .deliver_base_x (fetch_base_x),
    .deliver_base_y (fetch_base_y),
    .deliver_step_x (fetch_2_step_x),
    .deliver_step_y (fetch_2_step_y),
    .out_valid      (pf_valid),
    .out_ready      (pf_ready),
    .out_sx         (pf_sx),
    .out_sy         (pf_sy),
    .out_last       (pf_last),
    .strip_done     (pf_strip_done)
  );

  position_stepper #(
    .LANES (LANES)
  ) u_lane_stepper (
    .clk            (clk),
    .rst            (rst),
    .start          (pass_start),
    .flush          (abort),
    .pass_empty     (plane_empty),
    .last_strip     (last_strip),
    .last_tile      (last_tile),
    .table_strip    (table_strip),
    .table_ready    (table_ready),
    .slot           (slot),
    .request        (ln_request),
    .request_tile   (ln_request_tile),
    .request_row    (ln_request_row),
    .deliver        (fetch_2_valid && fetch_2_owner),
    .deliver_base_x (fetch_base_x),
    .deliver_base_y (fetch_base_y),
    .deliver_step_x (fetch_2_step_x),
    .deliver_step_y (fetch_2_step_y),
    .out_valid      (ln_valid),
    .out_ready      (ln_ready),
    .out_sx         (ln_sx),
    .out_sy         (ln_sy),
    .out_last       (ln_last),
    .strip_done     (ln_strip_done)
  );

  // -------------------------------------------------------------------------
  // Checks
  // -------------------------------------------------------------------------

  a_step_bounded : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    table_write |-> step_x >= -18'sd65536 && step_x <= 18'sd65536 && step_y >= -18'sd65536 && step_y <= 18'sd65536);

  a_query_held : assert property (@(posedge clk) disable iff (rst !== 1'b0 || abort || pass_start)
    query_valid && !query_ready |=> query_valid && $stable(query_time));

  a_fill_between_strips : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    fetch_1_valid |-> table_ready);

  // Both streams must deliver the same groups. Each strip's group count and a
  // running checksum of its positions are kept per stream and compared once
  // both streams have finished the strip. These registers feed the checks
  // alone, so synthesis removes them.
  localparam int GROUPS_PER_ROW = (32 + LANES - 1) / LANES;

  logic [31:0] pf_group_count;
  logic [31:0] ln_group_count;
  logic [31:0] pf_checksum;
  logic [31:0] ln_checksum;
  logic [31:0] pf_strip_count;
  logic [31:0] ln_strip_count;
  logic [31:0] pf_strip_checksum;
  logic [31:0] ln_strip_checksum;

  function automatic logic [31:0] fold(input logic [31:0] checksum, input logic [32*LANES-1:0] sx,
                                       input logic [32*LANES-1:0] sy);
    logic [31:0] value;
    value = {checksum[30:0], checksum[31]};
    for (int lane = 0; lane < LANES; lane++) begin
      value = value + (sx[32*lane +: 32] ^ {sy[32*lane +: 16], sy[32*lane+16 +: 16]});
    end
    return value;
  endfunction

  always_ff @(posedge clk) begin
    if (pass_start) begin
      pf_group_count <= 32'd0;
      pf_checksum    <= 32'd0;
    end else if (pf_valid && pf_ready) begin
      if (pf_strip_done) begin
        pf_group_count    <= 32'd0;
        pf_checksum       <= 32'd0;
        pf_strip_count    <= pf_group_count + 32'd1;
        pf_strip_checksum <= fold(pf_checksum, pf_sx, pf_sy);
      end else begin
        pf_group_count <= pf_group_count + 32'd1;
        pf_checksum    <= fold(pf_checksum, pf_sx, pf_sy);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pass_start) begin
      ln_group_count <= 32'd0;
      ln_checksum    <= 32'd0;
    end else if (ln_valid && ln_ready) begin
      if (ln_strip_done) begin
        ln_group_count    <= 32'd0;
        ln_checksum       <= 32'd0;
        ln_strip_count    <= ln_group_count + 32'd1;
        ln_strip_checksum <= fold(ln_checksum, ln_sx, ln_sy);
      end else begin
        ln_group_count <= ln_group_count + 32'd1;
        ln_checksum    <= fold(ln_checksum, ln_sx, ln_sy);
      end
    end
  end

  a_strip_groups : assert property (@(posedge clk) disable iff (rst !== 1'b0 || abort)
    pf_strip_flag && ln_strip_flag |-> pf_strip_count == ln_strip_count &&
                                       pf_strip_count == 32'(last_tile + 9'd1) * 32'(32 * GROUPS_PER_ROW));

  a_strip_positions : assert property (@(posedge clk) disable iff (rst !== 1'b0 || abort)
    pf_strip_flag && ln_strip_flag |-> pf_strip_checksum == ln_strip_checksum);

endmodule
