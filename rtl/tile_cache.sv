// ===========================================================================
// tile_cache.sv : source tile banks, bank reads and lane selects
// ===========================================================================

module tile_cache #(
  parameter int LANES = 4
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 pass_start,
  input  logic                 abort,
  input  logic [12:0]          cfg_src_width,
  input  logic [12:0]          cfg_src_height,

  input  logic                 group_valid,
  output logic                 group_ready,
  // Position bits below the 8-bit weights are not used.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [32*LANES-1:0]  group_sx,
  input  logic [32*LANES-1:0]  group_sy,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                 group_last,

  input  logic [3:0]           tag_ce,
  input  logic [3:0]           tag_we,
  input  logic [23:0]          tag_addr,
  input  logic [83:0]          tag_wdata,
  output logic [83:0]          tag_rdata,

  input  logic                 fill_valid,
  output logic                 fill_ready,
  input  logic [7:0]           fill_slot,
  input  logic [2:0]           fill_row,
  input  logic [119:0]         fill_data,
  input  logic [255:0]         fill_done,
  input  logic [15:0]          lookup_count,
  output logic [15:0]          lane_count,

  input  logic                 buffer_release,

  output logic [LANES-1:0]     lane_start,
  output logic [LANES*104-1:0] lane_select,
  output logic [959:0]         bank_rdata
);

  localparam int ROW_GROUPS  = (32 + LANES - 1) / LANES;
  localparam int COLUMN_BITS = $clog2(ROW_GROUPS);
  localparam int PAIRS       = LANES * (LANES - 1) / 2;

  function automatic int pair_index(input int first, input int second);
    return first * LANES - first * (first + 1) / 2 + second - first - 1;
  endfunction

  typedef struct packed {
    logic       in_plane;
    logic       x_edge;
    logic       y_edge;
    logic [3:0] x_mod12;
    logic [2:0] row_bank;
    logic [7:0] weight_x;
    logic [7:0] weight_y;
  } lane_code_t;

  logic flush;
  logic issue;

  assign flush = rst || pass_start || abort;

  // ---------------------------------------------------------------------------
  // Plane size
  // ---------------------------------------------------------------------------

  // The shadow registers hold still through a pass, so the last column and row
  // are registered once here for every lane.
  logic [12:0] width_last;
  logic [12:0] height_last;

  always_ff @(posedge clk) begin
    width_last  <= cfg_src_width - 13'd1;
    height_last <= cfg_src_height - 13'd1;
  end

  // ---------------------------------------------------------------------------
  // Pipeline flow
  // ---------------------------------------------------------------------------

  logic accept_valid;
  logic locate_valid;
  logic plan_valid;
  logic wait_valid;
  logic wait_filled;
  logic accept_free;
  logic locate_free;
  logic plan_free;
  logic wait_free;
  logic take;
  logic tiles_ready;

  assign wait_free   = !wait_valid || issue;
  assign plan_free   = !plan_valid || wait_free;
  assign locate_free = !locate_valid || plan_free;
  assign accept_free = !accept_valid || locate_free;

  // An abort takes and drops every offered group.
  assign group_ready = accept_free || abort;
  assign take        = group_valid && accept_free && !abort;

  always_ff @(posedge clk) begin
    if (flush) begin
      accept_valid <= 1'b0;
      locate_valid <= 1'b0;
      plan_valid   <= 1'b0;
      wait_valid   <= 1'b0;
      wait_filled  <= 1'b0;
    end else begin
      if (accept_free) begin
        accept_valid <= group_valid;
      end
      if (locate_free) begin
        locate_valid <= accept_valid;
      end
      if (plan_free) begin
        plan_valid <= locate_valid;
      end
      if (wait_free) begin
        wait_valid  <= plan_valid;
        wait_filled <= plan_valid && tiles_ready;
      end else begin
        wait_filled <= wait_filled || tiles_ready;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Accept stage
  // ---------------------------------------------------------------------------

  logic [COLUMN_BITS-1:0] group_column;
  logic [4:0]             group_row;

  always_ff @(posedge clk) begin
    if (rst || pass_start) begin
      group_column <= '0;
      group_row    <= '0;
    end else if (take) begin
      if (group_column == COLUMN_BITS'(ROW_GROUPS - 1)) begin
        group_column <= '0;
        group_row    <= group_row + 5'd1;
      end else begin
        group_column <= group_column + 1'b1;
      end
    end
  end

  logic                   accept_first;
  logic [LANES-1:0][12:0] accept_x;
  logic [LANES-1:0][12:0] accept_y;
  logic [LANES-1:0]       accept_x_far;
  logic [LANES-1:0]       accept_y_far;
  logic [LANES-1:0][7:0]  accept_weight_x;
  logic [LANES-1:0][7:0]  accept_weight_y;

  always_ff @(posedge clk) begin
    if (take) begin
      accept_first <= (group_column == '0) && (group_row == '0);
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_accept
    always_ff @(posedge clk) begin
      if (take) begin
        accept_x[lane]        <= group_sx[32 * lane + 16 +: 13];
        accept_x_far[lane]    <= |group_sx[32 * lane + 29 +: 3];
        accept_weight_x[lane] <= group_sx[32 * lane + 8 +: 8];
        accept_y[lane]        <= group_sy[32 * lane + 16 +: 13];
        accept_y_far[lane]    <= |group_sy[32 * lane + 29 +: 3];
        accept_weight_y[lane] <= group_sy[32 * lane + 8 +: 8];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Locate stage
  // ---------------------------------------------------------------------------

  lane_code_t [LANES-1:0] position_code;
  logic [LANES-1:0][3:0]  position_tile_x;
  logic [LANES-1:0][3:0]  position_tile_y;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_position
    lane_position u_lane_position (
      .x           (accept_x[lane]),
      .x_far       (accept_x_far[lane]),
      .y           (accept_y[lane]),
      .y_far       (accept_y_far[lane]),
      .width       (cfg_src_width),
      .height      (cfg_src_height),
      .width_last  (width_last),
      .height_last (height_last),
      .in_plane    (position_code[lane].in_plane),
      .x_edge      (position_code[lane].x_edge),
      .y_edge      (position_code[lane].y_edge),
      .x_mod12     (position_code[lane].x_mod12),
      .tile_x      (position_tile_x[lane]),
      .tile_y      (position_tile_y[lane]),
      .row_bank    (position_code[lane].row_bank)
    );

    assign position_code[lane].weight_x = accept_weight_x[lane];
    assign position_code[lane].weight_y = accept_weight_y[lane];
  end

  // Each pair of lanes is compared once, and the orders are registered per pair.
  logic [PAIRS-1:0] position_x_lower;
  logic [PAIRS-1:0] position_x_higher;
  logic [PAIRS-1:0] position_y_lower;
  logic [PAIRS-1:0] position_y_higher;

  for (genvar first = 0; first < LANES; first++) begin : g_first
    for (genvar second = first + 1; second < LANES; second++) begin : g_second
      localparam int PAIR = pair_index(first, second);

      assign position_x_lower[PAIR]  = accept_x[first] < accept_x[second];
      assign position_x_higher[PAIR] = !position_x_lower[PAIR] && (accept_x[first] != accept_x[second]);
      assign position_y_lower[PAIR]  = accept_y[first] < accept_y[second];
      assign position_y_higher[PAIR] = !position_y_lower[PAIR] && (accept_y[first] != accept_y[second]);
    end
  end

  logic                        locate_first;
  lane_code_t [LANES-1:0]      locate_code;
  logic [LANES-1:0][3:0]       locate_tile_x;
  logic [LANES-1:0][3:0]       locate_tile_y;
  logic [PAIRS-1:0]            locate_x_lower;
  logic [PAIRS-1:0]            locate_x_higher;
  logic [PAIRS-1:0]            locate_y_lower;
  logic [PAIRS-1:0]            locate_y_higher;

  // Whole positions, read only by the bank address assertions
  logic [LANES-1:0][12:0]      locate_x;
  logic [LANES-1:0][12:0]      locate_y;

  always_ff @(posedge clk) begin
    if (locate_free && accept_valid) begin
      locate_x       <= accept_x;
      locate_y       <= accept_y;
      locate_first   <= accept_first;
      locate_code    <= position_code;
      locate_tile_x  <= position_tile_x;
      locate_tile_y  <= position_tile_y;
      locate_x_lower  <= position_x_lower;
      locate_x_higher <= position_x_higher;
      locate_y_lower  <= position_y_lower;
      locate_y_higher <= position_y_higher;
    end
  end

  // ---------------------------------------------------------------------------
  // Plan stage
  // ---------------------------------------------------------------------------

  logic [LANES-1:0]      locate_in_plane;
  logic [LANES-1:0]      locate_x_edge;
  logic [LANES-1:0]      locate_y_edge;
  logic [LANES-1:0][3:0] locate_x_mod12;
  logic [LANES-1:0][2:0] locate_row_bank;
  logic [LANES-1:0][LANES-1:0] locate_x_order;
  logic [LANES-1:0][LANES-1:0] locate_y_order;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_locate
    assign locate_in_plane[lane] = locate_code[lane].in_plane;
    assign locate_x_edge[lane]   = locate_code[lane].x_edge;
    assign locate_y_edge[lane]   = locate_code[lane].y_edge;
    assign locate_x_mod12[lane]  = locate_code[lane].x_mod12;
    assign locate_row_bank[lane] = locate_code[lane].row_bank;

    for (genvar other = 0; other < LANES; other++) begin : g_order
      if (other == lane) begin : g_self
        assign locate_x_order[lane][other] = 1'b1;
        assign locate_y_order[lane][other] = 1'b1;
      end else if (other > lane) begin : g_after
        assign locate_x_order[lane][other] = !locate_x_higher[pair_index(lane, other)];
        assign locate_y_order[lane][other] = !locate_y_higher[pair_index(lane, other)];
      end else begin : g_before
        assign locate_x_order[lane][other] = !locate_x_lower[pair_index(other, lane)];
        assign locate_y_order[lane][other] = !locate_y_lower[pair_index(other, lane)];
      end
    end
  end

  logic [3:0]      footprint_need;
  logic [3:0][5:0] footprint_index;
  logic [3:0]      footprint_tile_x;
  logic            footprint_carry;
  logic [3:0]      footprint_tile_y;
  logic [2:0]      footprint_row;
  logic [15:0]     footprint_bank_enable;

  group_footprint #(
    .LANES (LANES)
  ) u_group_footprint (
    .in_plane     (locate_in_plane),
    .x_edge       (locate_x_edge),
    .y_edge       (locate_y_edge),
    .x_mod12      (locate_x_mod12),
    .tile_x       (locate_tile_x),
    .tile_y       (locate_tile_y),
    .row_bank     (locate_row_bank),
    .x_order      (locate_x_order),
    .y_order      (locate_y_order),
    .tile_need    (footprint_need),
    .tile_index   (footprint_index),
    .low_tile_x   (footprint_tile_x),
    .column_carry (footprint_carry),
    .low_tile_y   (footprint_tile_y),
    .low_row      (footprint_row),
    .bank_enable  (footprint_bank_enable)
  );

  logic                   plan_first;
  lane_code_t [LANES-1:0] plan_code;
  logic [3:0]             plan_need;
  logic [3:0][5:0]        plan_index;
  logic [3:0]             plan_tile_x;
  logic                   plan_carry;
  logic [3:0]             plan_tile_y;
  logic [2:0]             plan_row;
  logic [15:0]            plan_bank_enable;

  always_ff @(posedge clk) begin
    if (plan_free && locate_valid) begin
      plan_first       <= locate_first;
      plan_code        <= locate_code;
      plan_need        <= footprint_need;
      plan_index       <= footprint_index;
      plan_tile_x      <= footprint_tile_x;
      plan_carry       <= footprint_carry;
      plan_tile_y      <= footprint_tile_y;
      plan_row         <= footprint_row;
      plan_bank_enable <= footprint_bank_enable;
    end
  end

  // ---------------------------------------------------------------------------
  // Wait stage
  // ---------------------------------------------------------------------------

  logic                   wait_first;
  lane_code_t [LANES-1:0] wait_code;
  logic [3:0]             wait_need;
  logic [3:0][5:0]        wait_index;
  logic [3:0]             wait_tile_x;
  logic                   wait_carry;
  logic [3:0]             wait_tile_y;
  logic [2:0]             wait_row;
  logic [15:0]            wait_bank_enable;

  always_ff @(posedge clk) begin
    if (wait_free && plan_valid) begin
      wait_first       <= plan_first;
      wait_code        <= plan_code;
      wait_need        <= plan_need;
      wait_index       <= plan_index;
      wait_tile_x      <= plan_tile_x;
      wait_carry       <= plan_carry;
      wait_tile_y      <= plan_tile_y;
      wait_row         <= plan_row;
      wait_bank_enable <= plan_bank_enable;
    end
  end

  // One check a cycle serves the waiting group, or else the group behind it.
  // A group enters only on fill state seen together with a lookup count that
  // covers it. Its lookup locks the slots, so that state then holds until the
  // group is read.
  logic            check_wait;
  logic            check_behind;
  logic [3:0]      check_need;
  logic [3:0][5:0] check_index;
  logic [15:0]     looked_up_groups;
  logic            looked_up;
  logic [3:0]      slot_filled;

  assign check_wait       = wait_valid && !wait_filled;
  assign check_behind     = wait_valid && wait_filled;
  assign check_need       = check_wait ? wait_need : plan_need;
  assign check_index      = check_wait ? wait_index : plan_index;
  assign looked_up_groups = lookup_count - lane_count;
  assign looked_up        = (looked_up_groups != 16'd0) && !(check_behind && looked_up_groups == 16'd1);

  for (genvar quadrant = 0; quadrant < 4; quadrant++) begin : g_check
    assign slot_filled[quadrant] = !check_need[quadrant] || fill_done[64 * quadrant + check_index[quadrant]];
  end

  assign tiles_ready = looked_up && (&slot_filled);

  // ---------------------------------------------------------------------------
  // Buffer credits and issue
  // ---------------------------------------------------------------------------

  logic [1:0] credits;
  logic       wanted;
  logic [7:0] wait_rows;
  logic       fill_conflict;
  logic       fill_waited;
  logic       fill_taken;

  for (genvar row = 0; row < 8; row++) begin : g_wait_row
    assign wait_rows[row] = wait_bank_enable[2 * row] || wait_bank_enable[2 * row + 1];
  end

  // A fill beat yields its row bank to the group once, then wins it.
  assign wanted        = wait_valid && wait_filled && (!wait_first || credits != 2'd0) && !abort;
  assign fill_conflict = wait_rows[fill_row];
  assign issue         = wanted && !(fill_valid && fill_waited && fill_conflict);
  assign fill_ready    = fill_waited || !(wanted && fill_conflict);
  assign fill_taken    = fill_valid && fill_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_waited <= 1'b0;
    end else begin
      fill_waited <= fill_valid && !fill_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || pass_start) begin
      credits    <= 2'd2;
      lane_count <= '0;
    end else begin
      credits <= credits - {1'b0, issue && wait_first} + {1'b0, buffer_release};
      if (issue) begin
        lane_count <= lane_count + 16'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Bank ports
  // ---------------------------------------------------------------------------

  logic [15:0]       bank_ce;
  logic [15:0]       bank_we;
  logic [15:0][7:0]  bank_address;
  logic [15:0][7:0]  read_address;
  // Bits 63 to 60 of a bank word are written zero and never read.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0][63:0] bank_word;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [119:0]      fill_word;
  logic [1:0][63:0]  fill_column_word;

  always_ff @(posedge clk) begin
    if (fill_taken) begin
      fill_word <= fill_data;
    end
  end

  bank_address u_bank_address (
    .low_tile_x   (wait_tile_x),
    .column_carry (wait_carry),
    .low_tile_y   (wait_tile_y),
    .low_row      (wait_row),
    .address      (read_address)
  );

  assign fill_column_word[0] = {4'b0000, fill_word[59:0]};
  assign fill_column_word[1] = {4'b0000, fill_word[119:60]};

  for (genvar row = 0; row < 8; row++) begin : g_bank_row
    for (genvar column = 0; column < 2; column++) begin : g_bank_column
      localparam int BANK = 2 * row + column;

      logic bank_fill;
      logic bank_read;

      assign bank_fill = fill_taken && (fill_row == 3'(row));
      assign bank_read = issue && wait_bank_enable[BANK];

      always_ff @(posedge clk) begin
        if (rst) begin
          bank_ce[BANK] <= 1'b0;
          bank_we[BANK] <= 1'b0;
        end else begin
          bank_ce[BANK] <= bank_fill || bank_read;
          bank_we[BANK] <= bank_fill;
        end
      end

      always_ff @(posedge clk) begin
        if (bank_fill) begin
          bank_address[BANK] <= fill_slot;
        end else if (bank_read) begin
          bank_address[BANK] <= read_address[BANK];
        end
      end

      assign bank_rdata[60 * BANK +: 60] = bank_word[BANK][59:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Banks
  // ---------------------------------------------------------------------------

  sram_256x64 u_bank_r0_c0 (.clk(clk), .ce(bank_ce[0]),  .we(bank_we[0]),  .addr(bank_address[0]),  .wdata(fill_column_word[0]), .rdata(bank_word[0]));
  sram_256x64 u_bank_r0_c1 (.clk(clk), .ce(bank_ce[1]),  .we(bank_we[1]),  .addr(bank_address[1]),  .wdata(fill_column_word[1]), .rdata(bank_word[1]));
  sram_256x64 u_bank_r1_c0 (.clk(clk), .ce(bank_ce[2]),  .we(bank_we[2]),  .addr(bank_address[2]),  .wdata(fill_column_word[0]), .rdata(bank_word[2]));
  sram_256x64 u_bank_r1_c1 (.clk(clk), .ce(bank_ce[3]),  .we(bank_we[3]),  .addr(bank_address[3]),  .wdata(fill_column_word[1]), .rdata(bank_word[3]));
  sram_256x64 u_bank_r2_c0 (.clk(clk), .ce(bank_ce[4]),  .we(bank_we[4]),  .addr(bank_address[4]),  .wdata(fill_column_word[0]), .rdata(bank_word[4]));
  sram_256x64 u_bank_r2_c1 (.clk(clk), .ce(bank_ce[5]),  .we(bank_we[5]),  .addr(bank_address[5]),  .wdata(fill_column_word[1]), .rdata(bank_word[5]));
  sram_256x64 u_bank_r3_c0 (.clk(clk), .ce(bank_ce[6]),  .we(bank_we[6]),  .addr(bank_address[6]),  .wdata(fill_column_word[0]), .rdata(bank_word[6]));
  sram_256x64 u_bank_r3_c1 (.clk(clk), .ce(bank_ce[7]),  .we(bank_we[7]),  .addr(bank_address[7]),  .wdata(fill_column_word[1]), .rdata(bank_word[7]));
  sram_256x64 u_bank_r4_c0 (.clk(clk), .ce(bank_ce[8]),  .we(bank_we[8]),  .addr(bank_address[8]),  .wdata(fill_column_word[0]), .rdata(bank_word[8]));
  sram_256x64 u_bank_r4_c1 (.clk(clk), .ce(bank_ce[9]),  .we(bank_we[9]),  .addr(bank_address[9]),  .wdata(fill_column_word[1]), .rdata(bank_word[9]));
  sram_256x64 u_bank_r5_c0 (.clk(clk), .ce(bank_ce[10]), .we(bank_we[10]), .addr(bank_address[10]), .wdata(fill_column_word[0]), .rdata(bank_word[10]));
  sram_256x64 u_bank_r5_c1 (.clk(clk), .ce(bank_ce[11]), .we(bank_we[11]), .addr(bank_address[11]), .wdata(fill_column_word[1]), .rdata(bank_word[11]));
  sram_256x64 u_bank_r6_c0 (.clk(clk), .ce(bank_ce[12]), .we(bank_we[12]), .addr(bank_address[12]), .wdata(fill_column_word[0]), .rdata(bank_word[12]));
  sram_256x64 u_bank_r6_c1 (.clk(clk), .ce(bank_ce[13]), .we(bank_we[13]), .addr(bank_address[13]), .wdata(fill_column_word[1]), .rdata(bank_word[13]));
  sram_256x64 u_bank_r7_c0 (.clk(clk), .ce(bank_ce[14]), .we(bank_we[14]), .addr(bank_address[14]), .wdata(fill_column_word[0]), .rdata(bank_word[14]));
  sram_256x64 u_bank_r7_c1 (.clk(clk), .ce(bank_ce[15]), .we(bank_we[15]), .addr(bank_address[15]), .wdata(fill_column_word[1]), .rdata(bank_word[15]));

  // ---------------------------------------------------------------------------
  // Tag SRAMs
  // ---------------------------------------------------------------------------

  sram_64x21 u_tag_q0 (.clk(clk), .ce(tag_ce[0]), .we(tag_we[0]), .addr(tag_addr[5:0]),   .wdata(tag_wdata[20:0]),  .rdata(tag_rdata[20:0]));
  sram_64x21 u_tag_q1 (.clk(clk), .ce(tag_ce[1]), .we(tag_we[1]), .addr(tag_addr[11:6]),  .wdata(tag_wdata[41:21]), .rdata(tag_rdata[41:21]));
  sram_64x21 u_tag_q2 (.clk(clk), .ce(tag_ce[2]), .we(tag_we[2]), .addr(tag_addr[17:12]), .wdata(tag_wdata[62:42]), .rdata(tag_rdata[62:42]));
  sram_64x21 u_tag_q3 (.clk(clk), .ce(tag_ce[3]), .we(tag_we[3]), .addr(tag_addr[23:18]), .wdata(tag_wdata[83:63]), .rdata(tag_rdata[83:63]));

  // ---------------------------------------------------------------------------
  // Read stage and lane selects
  // ---------------------------------------------------------------------------

  // The selects are decoded in the cycle of the bank access and registered for
  // the cycle that carries the read data, so that only data bits ride the
  // lane select.
  logic                   read_start;
  lane_code_t [LANES-1:0] read_code;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_start <= 1'b0;
      lane_start <= '0;
    end else begin
      read_start <= issue;
      lane_start <= {LANES{read_start}};
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      read_code <= wait_code;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_select
    logic [103:0] decoded;

    lane_select_decode u_lane_select_decode (
      .in_plane (read_code[lane].in_plane),
      .x_edge   (read_code[lane].x_edge),
      .y_edge   (read_code[lane].y_edge),
      .x_mod12  (read_code[lane].x_mod12),
      .row_bank (read_code[lane].row_bank),
      .weight_x (read_code[lane].weight_x),
      .weight_y (read_code[lane].weight_y),
      .select   (decoded)
    );

    always_ff @(posedge clk) begin
      if (read_start) begin
        lane_select[104 * lane +: 104] <= decoded;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  // The lanes never pass the lookups. The prefetcher may clear its count in
  // the sweep ahead of pass_start, so the rule is checked where lane_count
  // moves.
  assert property (@(posedge clk) disable iff (rst !== 1'b0) issue |-> looked_up_groups != 16'd0 && !looked_up_groups[15]);

  // The last group of a pass ends a tile.
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    take && group_last |-> group_column == COLUMN_BITS'(ROW_GROUPS - 1) && group_row == 5'd31);

  // A buffer is released only after a tile has spent its credit.
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    buffer_release |-> credits != 2'd2 || (issue && wait_first));

  // A fill beat holds until it is taken.
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    fill_valid && !fill_ready |=> fill_valid && $stable(fill_slot) && $stable(fill_row) && $stable(fill_data));

  // Every sample that a group reads lies in a needed tile, and at the one
  // address that its bank gets for the group.
  logic [15:0][7:0] footprint_address;

  bank_address u_bank_address_check (
    .low_tile_x   (footprint_tile_x),
    .column_carry (footprint_carry),
    .low_tile_y   (footprint_tile_y),
    .low_row      (footprint_row),
    .address      (footprint_address)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_address_check
    for (genvar neighbour = 0; neighbour < 4; neighbour++) begin : g_neighbour
      logic [13:0] sample_x;
      logic [13:0] sample_y;
      logic        present;
      logic [3:0]  sample_tile_x;
      logic [3:0]  sample_tile_y;
      logic [2:0]  sample_row;
      logic        sample_column;
      logic [1:0]  sample_quadrant;

      assign sample_x        = {1'b0, locate_x[lane]} + 14'(neighbour % 2);
      assign sample_y        = {1'b0, locate_y[lane]} + 14'(neighbour / 2);
      assign present         = locate_in_plane[lane] && !(neighbour % 2 == 1 && locate_x_edge[lane])
                                                   && !(neighbour / 2 == 1 && locate_y_edge[lane]);
      assign sample_tile_x   = 4'(sample_x / 14'd12);
      assign sample_tile_y   = 4'(sample_y / 14'd8);
      assign sample_row      = sample_y[2:0];
      assign sample_column   = (sample_x % 14'd12) >= 14'd6;
      assign sample_quadrant = {sample_tile_y[0], sample_tile_x[0]};

      assert property (@(posedge clk) disable iff (rst !== 1'b0)
        locate_valid && present |-> footprint_bank_enable[{sample_row, sample_column}]
                                    && footprint_address[{sample_row, sample_column}]
                                       == {sample_tile_y[0], sample_tile_x[0], sample_tile_y[3:1], sample_tile_x[3:1]});

      assert property (@(posedge clk) disable iff (rst !== 1'b0)
        locate_valid && present |-> footprint_need[sample_quadrant]
                                    && footprint_index[sample_quadrant] == {sample_tile_y[3:1], sample_tile_x[3:1]});
    end
  end

endmodule
