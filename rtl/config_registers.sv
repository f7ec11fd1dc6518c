// ===========================================================================
// config_registers.sv : register map, status and shadow copies
// ===========================================================================

module config_registers #(
  parameter int LANES = 3
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        req_valid,
  input  logic        req_write,
  input  logic [4:0]  req_index,
  input  logic [31:0] req_wdata,
  output logic        ack,
  output logic [31:0] ack_rdata,
  output logic        start_cmd,
  output logic        abort_cmd,
  input  logic        start_accept,
  input  logic        busy,
  input  logic        sweeping,
  input  logic        aborting,
  input  logic        pass_done_pulse,
  input  logic        abort_done_pulse,
  input  logic        rd_error_pulse,
  input  logic        wr_error_pulse,
  input  logic [19:0] roll_current,
  output logic        roll_restart,
  output logic [15:0] cfg_alpha,
  output logic [15:0] cfg_gyro_k,
  output logic [15:0] cfg_rate_k,
  output logic [3:0]  cfg_hist_decimation,
  output logic [31:0] cfg_src_base,
  output logic [31:0] cfg_src_pitch,
  output logic [12:0] cfg_src_width,
  output logic [12:0] cfg_src_height,
  output logic [31:0] cfg_dst_base,
  output logic [31:0] cfg_dst_pitch,
  output logic [12:0] cfg_dst_width,
  output logic [12:0] cfg_dst_height,
  output logic [1:0]  cfg_plane,
  output logic [16:0] cfg_scale,
  output logic [31:0] cfg_center_x,
  output logic [31:0] cfg_center_y,
  output logic        cfg_roll_manual_en,
  output logic [19:0] cfg_roll_manual,
  output logic [19:0] cfg_roll_offset,
  output logic [31:0] cfg_frame_t0,
  output logic [23:0] cfg_row_time
);

  // -------------------------------------------------------------------------
  // Register indices
  // -------------------------------------------------------------------------

  localparam logic [4:0] INDEX_ID              = 5'd0;
  localparam logic [4:0] INDEX_CONTROL         = 5'd1;
  localparam logic [4:0] INDEX_STATUS          = 5'd2;
  localparam logic [4:0] INDEX_SRC_BASE        = 5'd3;
  localparam logic [4:0] INDEX_SRC_PITCH       = 5'd4;
  localparam logic [4:0] INDEX_SRC_SIZE        = 5'd5;
  localparam logic [4:0] INDEX_DST_BASE        = 5'd6;
  localparam logic [4:0] INDEX_DST_PITCH       = 5'd7;
  localparam logic [4:0] INDEX_DST_SIZE        = 5'd8;
  localparam logic [4:0] INDEX_PLANE           = 5'd9;
  localparam logic [4:0] INDEX_SCALE           = 5'd10;
  localparam logic [4:0] INDEX_CENTER_X        = 5'd11;
  localparam logic [4:0] INDEX_CENTER_Y        = 5'd12;
  localparam logic [4:0] INDEX_ROLL_CTRL       = 5'd13;
  localparam logic [4:0] INDEX_ROLL_MANUAL     = 5'd14;
  localparam logic [4:0] INDEX_ROLL_OFFSET     = 5'd15;
  localparam logic [4:0] INDEX_ALPHA           = 5'd16;
  localparam logic [4:0] INDEX_GYRO_K          = 5'd17;
  localparam logic [4:0] INDEX_RATE_K          = 5'd18;
  localparam logic [4:0] INDEX_HIST_DECIMATION = 5'd19;
  localparam logic [4:0] INDEX_FRAME_T0        = 5'd20;
  localparam logic [4:0] INDEX_ROW_TIME        = 5'd21;
  localparam logic [4:0] INDEX_ROLL            = 5'd22;
  localparam logic [4:0] INDEX_CAPABILITY      = 5'd23;

  localparam logic [23:0] BLOCK_CODE     = 24'h45_4953;
  localparam logic [3:0]  BASE_REVISION  = 4'd2;
  localparam logic [31:0] CAPABILITY     = {28'd0, 4'(LANES)};

  // ID bits 3:0 come from tie cells, so that a metal-only change can step them.
  logic [3:0]  metal_revision;
  logic [31:0] block_id;

  revision_cells u_revision_cells (
    .metal_revision (metal_revision)
  );

  assign block_id = {BLOCK_CODE, BASE_REVISION, metal_revision};

  // -------------------------------------------------------------------------
  // Programmed registers
  // -------------------------------------------------------------------------

  logic [31:4] src_base;
  logic [31:4] src_pitch;
  logic [12:0] src_width;
  logic [12:0] src_height;
  logic [31:4] dst_base;
  logic [31:4] dst_pitch;
  logic [12:0] dst_width;
  logic [12:0] dst_height;
  logic [1:0]  plane;
  logic [16:0] scale;
  logic [31:0] center_x;
  logic [31:0] center_y;
  logic        roll_manual_en;
  logic [19:0] roll_manual;
  logic [19:0] roll_offset;
  logic [15:0] alpha;
  logic [15:0] gyro_k;
  logic [15:0] rate_k;
  logic [3:0]  hist_decimation;
  logic [31:0] frame_t0;
  logic [23:0] row_time;

  logic status_done;
  logic status_rd_error;
  logic status_wr_error;
  logic status_aborted;

  // -------------------------------------------------------------------------
  // Request copy
  // -------------------------------------------------------------------------

  // The ring node holds the request fields in its ring_clk flops. They are copied into clk flops
  // before use, because a register enable that reads them lies on the crossing's max-delay path,
  // and synthesis gives such an enable no clock gate.
  logic        request;
  logic        request_write;
  logic [4:0]  request_index;
  logic [31:0] request_wdata;

  always_ff @(posedge clk) begin
    if (rst) begin
      request <= 1'b0;
    end else begin
      request <= req_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (req_valid) begin
      request_write <= req_write;
      request_index <= req_index;
      request_wdata <= req_wdata;
    end
  end

  logic write;

  assign write = request & request_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      src_base        <= '0;
      src_pitch       <= '0;
      src_width       <= '0;
      src_height      <= '0;
      dst_base        <= '0;
      dst_pitch       <= '0;
      dst_width       <= '0;
      dst_height      <= '0;
      plane           <= '0;
      scale           <= 17'h1_0000;
      center_x        <= '0;
      center_y        <= '0;
      roll_manual_en  <= 1'b0;
      roll_manual     <= '0;
      roll_offset     <= '0;
      alpha           <= 16'h0400;
      gyro_k          <= '0;
      rate_k          <= '0;
      hist_decimation <= '0;
      frame_t0        <= '0;
      row_time        <= '0;
    end else if (write) begin
      case (request_index)
        INDEX_SRC_BASE:        src_base        <= request_wdata[31:4];
        INDEX_SRC_PITCH:       src_pitch       <= request_wdata[31:4];
        INDEX_SRC_SIZE: begin
          src_width  <= request_wdata[12:0];
          src_height <= request_wdata[28:16];
        end
        INDEX_DST_BASE:        dst_base        <= request_wdata[31:4];
        INDEX_DST_PITCH:       dst_pitch       <= request_wdata[31:4];
        INDEX_DST_SIZE: begin
          dst_width  <= request_wdata[12:0];
          dst_height <= request_wdata[28:16];
        end
        INDEX_PLANE:           plane           <= request_wdata[1:0];
        INDEX_SCALE:           scale           <= request_wdata[16:0];
        INDEX_CENTER_X:        center_x        <= request_wdata;
        INDEX_CENTER_Y:        center_y        <= request_wdata;
        INDEX_ROLL_CTRL:       roll_manual_en  <= request_wdata[0];
        INDEX_ROLL_MANUAL:     roll_manual     <= request_wdata[19:0];
        INDEX_ROLL_OFFSET:     roll_offset     <= request_wdata[19:0];
        INDEX_ALPHA:           alpha           <= request_wdata[15:0];
        INDEX_GYRO_K:          gyro_k          <= request_wdata[15:0];
        INDEX_RATE_K:          rate_k          <= request_wdata[15:0];
        INDEX_HIST_DECIMATION: hist_decimation <= request_wdata[3:0];
        INDEX_FRAME_T0:        frame_t0        <= request_wdata;
        INDEX_ROW_TIME:        row_time        <= request_wdata[23:0];
        default: ;
      endcase
    end
  end

  // -------------------------------------------------------------------------
  // Commands
  // -------------------------------------------------------------------------

  logic control_write;
  logic status_write;

  assign control_write = write & (request_index == INDEX_CONTROL);
  assign status_write  = write & (request_index == INDEX_STATUS);

  // START and ABORT written together act as ABORT alone.
  always_ff @(posedge clk) begin
    if (rst) begin
      start_cmd    <= 1'b0;
      abort_cmd    <= 1'b0;
      roll_restart <= 1'b0;
    end else begin
      start_cmd    <= control_write & request_wdata[0] & ~request_wdata[1];
      abort_cmd    <= control_write & request_wdata[1];
      roll_restart <= write & (request_index == INDEX_ROLL_CTRL) & request_wdata[1];
    end
  end

  // -------------------------------------------------------------------------
  // Sticky status bits
  // -------------------------------------------------------------------------

  // An event in the cycle of a clearing write or START wins, so it is never lost.
  always_ff @(posedge clk) begin
    if (rst) begin
      status_done     <= 1'b0;
      status_rd_error <= 1'b0;
      status_wr_error <= 1'b0;
      status_aborted  <= 1'b0;
    end else begin
      if (pass_done_pulse) begin
        status_done <= 1'b1;
      end else if (start_accept || (status_write && request_wdata[3])) begin
        status_done <= 1'b0;
      end

      if (rd_error_pulse) begin
        status_rd_error <= 1'b1;
      end else if (start_accept || (status_write && request_wdata[4])) begin
        status_rd_error <= 1'b0;
      end

      if (wr_error_pulse) begin
        status_wr_error <= 1'b1;
      end else if (start_accept || (status_write && request_wdata[5])) begin
        status_wr_error <= 1'b0;
      end

      if (abort_done_pulse) begin
        status_aborted <= 1'b1;
      end else if (start_accept || (status_write && request_wdata[7])) begin
        status_aborted <= 1'b0;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Read and answer
  // -------------------------------------------------------------------------

  logic [31:0] read_value;
  logic [7:0]  status;

  assign status = {status_aborted, ~(busy | sweeping | aborting), status_wr_error,
                   status_rd_error, status_done, aborting, sweeping, busy};

  always_comb begin
    case (request_index)
      INDEX_ID:              read_value = block_id;
      INDEX_STATUS:          read_value = {24'd0, status};
      INDEX_SRC_BASE:        read_value = {src_base, 4'd0};
      INDEX_SRC_PITCH:       read_value = {src_pitch, 4'd0};
      INDEX_SRC_SIZE:        read_value = {3'd0, src_height, 3'd0, src_width};
      INDEX_DST_BASE:        read_value = {dst_base, 4'd0};
      INDEX_DST_PITCH:       read_value = {dst_pitch, 4'd0};
      INDEX_DST_SIZE:        read_value = {3'd0, dst_height, 3'd0, dst_width};
      INDEX_PLANE:           read_value = {30'd0, plane};
      INDEX_SCALE:           read_value = {15'd0, scale};
      INDEX_CENTER_X:        read_value = center_x;
      INDEX_CENTER_Y:        read_value = center_y;
      INDEX_ROLL_CTRL:       read_value = {31'd0, roll_manual_en};
      INDEX_ROLL_MANUAL:     read_value = {12'd0, roll_manual};
      INDEX_ROLL_OFFSET:     read_value = {12'd0, roll_offset};
      INDEX_ALPHA:           read_value = {16'd0, alpha};
      INDEX_GYRO_K:          read_value = {16'd0, gyro_k};
      INDEX_RATE_K:          read_value = {16'd0, rate_k};
      INDEX_HIST_DECIMATION: read_value = {28'd0, hist_decimation};
      INDEX_FRAME_T0:        read_value = frame_t0;
      INDEX_ROW_TIME:        read_value = {8'd0, row_time};
      INDEX_ROLL:            read_value = {12'd0, roll_current};
      INDEX_CAPABILITY:      read_value = CAPABILITY;
      default:               read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ack <= 1'b0;
    end else begin
      ack <= request;
    end
  end

  always_ff @(posedge clk) begin
    if (request) begin
      ack_rdata <= request_write ? request_wdata : read_value;
    end
  end

  // -------------------------------------------------------------------------
  // Shadow copies
  // -------------------------------------------------------------------------

  // The pass registers are copied on START. Loading during reset as well gives
  // the copies the reset values once reset has lasted two cycles, so no unit
  // sees an unknown setting after power-up.
  logic shadow_load;

  assign shadow_load = start_accept | rst;

  always_ff @(posedge clk) begin
    if (shadow_load) begin
      cfg_src_base       <= {src_base, 4'd0};
      cfg_src_pitch      <= {src_pitch, 4'd0};
      cfg_src_width      <= src_width;
      cfg_src_height     <= src_height;
      cfg_dst_base       <= {dst_base, 4'd0};
      cfg_dst_pitch      <= {dst_pitch, 4'd0};
      cfg_dst_width      <= dst_width;
      cfg_dst_height     <= dst_height;
      cfg_plane          <= plane;
      cfg_scale          <= scale;
      cfg_center_x       <= center_x;
      cfg_center_y       <= center_y;
      cfg_roll_manual_en <= roll_manual_en;
      cfg_roll_manual    <= roll_manual;
      cfg_roll_offset    <= roll_offset;
      cfg_frame_t0       <= frame_t0;
      cfg_row_time       <= row_time;
    end
  end

  // The estimator runs between passes, so its settings act at once.
  assign cfg_alpha           = alpha;
  assign cfg_gyro_k          = gyro_k;
  assign cfg_rate_k          = rate_k;
  assign cfg_hist_decimation = hist_decimation;

  request_copied : assert property (@(posedge clk) disable iff (rst !== 1'b0) req_valid |=> request);
  answer_follows_request : assert property (@(posedge clk) disable iff (rst !== 1'b0) request |=> ack);

endmodule
