// ===========================================================================
// islander_eis.sv : Islander-EIS image stabilizer top level
// ===========================================================================

module islander_eis #(
  parameter int         LANES        = 3,
  parameter logic [7:0] RING_NODE_ID = 8'h5A
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  output logic [3:0]   rd_axi_arid,
  output logic [31:0]  rd_axi_araddr,
  output logic [7:0]   rd_axi_arlen,
  output logic [2:0]   rd_axi_arsize,
  output logic [1:0]   rd_axi_arburst,
  output logic [3:0]   rd_axi_arcache,
  output logic [2:0]   rd_axi_arprot,
  output logic         rd_axi_arvalid,
  input  logic         rd_axi_arready,
  input  logic [3:0]   rd_axi_rid,
  input  logic [127:0] rd_axi_rdata,
  input  logic [1:0]   rd_axi_rresp,
  input  logic         rd_axi_rlast,
  input  logic         rd_axi_rvalid,
  output logic         rd_axi_rready,

  output logic [3:0]   wr_axi_awid,
  output logic [31:0]  wr_axi_awaddr,
  output logic [7:0]   wr_axi_awlen,
  output logic [2:0]   wr_axi_awsize,
  output logic [1:0]   wr_axi_awburst,
  output logic [3:0]   wr_axi_awcache,
  output logic [2:0]   wr_axi_awprot,
  output logic         wr_axi_awvalid,
  input  logic         wr_axi_awready,
  output logic [127:0] wr_axi_wdata,
  output logic [15:0]  wr_axi_wstrb,
  output logic         wr_axi_wlast,
  output logic         wr_axi_wvalid,
  input  logic         wr_axi_wready,
  input  logic [3:0]   wr_axi_bid,
  input  logic [1:0]   wr_axi_bresp,
  input  logic         wr_axi_bvalid,
  output logic         wr_axi_bready,

  input  logic         imu_valid,
  output logic         imu_ready,
  input  logic [127:0] imu_data,

  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data,

  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam int POS_BITS = 32 * LANES;

  // -------------------------------------------------------------------------
  // Resets and clock gates
  // -------------------------------------------------------------------------

  logic rst;
  logic ring_rst;
  logic front_clk;
  logic cache_clk;
  logic packer_clk;
  logic front_clk_en;
  logic cache_clk_en;
  logic packer_clk_en;

  reset_sync u_clk_reset (
    .clk         (clk),
    .reset_n_pin (rst_n),
    .rst         (rst)
  );

  reset_sync u_ring_reset (
    .clk         (ring_clk),
    .reset_n_pin (ring_rst_n),
    .rst         (ring_rst)
  );

  clock_gate u_front_gate (
    .clk         (clk),
    .enable      (front_clk_en),
    .test_enable (scan_en),
    .gated_clk   (front_clk)
  );

  clock_gate u_cache_gate (
    .clk         (clk),
    .enable      (cache_clk_en),
    .test_enable (scan_en),
    .gated_clk   (cache_clk)
  );

  clock_gate u_packer_gate (
    .clk         (clk),
    .enable      (packer_clk_en),
    .test_enable (scan_en),
    .gated_clk   (packer_clk)
  );

  // Scan chains are stitched in the layout
  assign scan_out = 8'h00;

  // -------------------------------------------------------------------------
  // Register ring and registers
  // -------------------------------------------------------------------------

  logic        reg_req_valid;
  logic        reg_req_write;
  logic [4:0]  reg_req_index;
  logic [31:0] reg_req_wdata;
  logic        reg_ack;
  logic [31:0] reg_ack_rdata;

  register_ring #(
    .NODE_ID (RING_NODE_ID)
  ) u_register_ring (
    .ring_clk       (ring_clk),
    .ring_rst       (ring_rst),
    .clk            (clk),
    .rst            (rst),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .req_valid      (reg_req_valid),
    .req_write      (reg_req_write),
    .req_index      (reg_req_index),
    .req_wdata      (reg_req_wdata),
    .ack            (reg_ack),
    .ack_rdata      (reg_ack_rdata)
  );

  logic        start_cmd;
  logic        abort_cmd;
  logic        start_accept;
  logic        busy;
  logic        sweeping;
  logic        aborting;
  logic        pass_done_pulse;
  logic        abort_done_pulse;
  logic        rd_error_pulse;
  logic        wr_error_pulse;
  logic [19:0] roll_current;
  logic        roll_restart;
  logic [15:0] cfg_alpha;
  logic [15:0] cfg_gyro_k;
  logic [15:0] cfg_rate_k;
  logic [3:0]  cfg_hist_decimation;
  logic [31:0] cfg_src_base;
  logic [31:0] cfg_src_pitch;
  logic [12:0] cfg_src_width;
  logic [12:0] cfg_src_height;
  logic [31:0] cfg_dst_base;
  logic [31:0] cfg_dst_pitch;
  logic [12:0] cfg_dst_width;
  logic [12:0] cfg_dst_height;
  logic [1:0]  cfg_plane;
  logic [16:0] cfg_scale;
  logic [31:0] cfg_center_x;
  logic [31:0] cfg_center_y;
  logic        cfg_roll_manual_en;
  logic [19:0] cfg_roll_manual;
  logic [19:0] cfg_roll_offset;
  logic [31:0] cfg_frame_t0;
  logic [23:0] cfg_row_time;

  config_registers #(
    .LANES (LANES)
  ) u_config_registers (
    .clk                 (clk),
    .rst                 (rst),
    .req_valid           (reg_req_valid),
    .req_write           (reg_req_write),
    .req_index           (reg_req_index),
    .req_wdata           (reg_req_wdata),
    .ack                 (reg_ack),
    .ack_rdata           (reg_ack_rdata),
    .start_cmd           (start_cmd),
    .abort_cmd           (abort_cmd),
    .start_accept        (start_accept),
    .busy                (busy),
    .sweeping            (sweeping),
    .aborting            (aborting),
    .pass_done_pulse     (pass_done_pulse),
    .abort_done_pulse    (abort_done_pulse),
    .rd_error_pulse      (rd_error_pulse),
    .wr_error_pulse      (wr_error_pulse),
    .roll_current        (roll_current),
    .roll_restart        (roll_restart),
    .cfg_alpha           (cfg_alpha),
    .cfg_gyro_k          (cfg_gyro_k),
    .cfg_rate_k          (cfg_rate_k),
    .cfg_hist_decimation (cfg_hist_decimation),
    .cfg_src_base        (cfg_src_base),
    .cfg_src_pitch       (cfg_src_pitch),
    .cfg_src_width       (cfg_src_width),
    .cfg_src_height      (cfg_src_height),
    .cfg_dst_base        (cfg_dst_base),
    .cfg_dst_pitch       (cfg_dst_pitch),
    .cfg_dst_width       (cfg_dst_width),
    .cfg_dst_height      (cfg_dst_height),
    .cfg_plane           (cfg_plane),
    .cfg_scale           (cfg_scale),
    .cfg_center_x        (cfg_center_x),
    .cfg_center_y        (cfg_center_y),
    .cfg_roll_manual_en  (cfg_roll_manual_en),
    .cfg_roll_manual     (cfg_roll_manual),
    .cfg_roll_offset     (cfg_roll_offset),
    .cfg_frame_t0        (cfg_frame_t0),
    .cfg_row_time        (cfg_row_time)
  );

  // -------------------------------------------------------------------------
  // Pass sequencing
  // -------------------------------------------------------------------------

  logic sweep_start;
  logic sweep_done;
  logic roll_query_open;
  logic pass_start;
  logic pass_done;
  logic prefetch_idle;
  logic packer_idle;

  pass_controller u_pass_controller (
    .clk              (clk),
    .rst              (rst),
    .start_cmd        (start_cmd),
    .abort_cmd        (abort_cmd),
    .start_accept     (start_accept),
    .sweep_start      (sweep_start),
    .sweep_done       (sweep_done),
    .pass_start       (pass_start),
    .pass_done        (pass_done),
    .prefetch_idle    (prefetch_idle),
    .packer_idle      (packer_idle),
    .roll_query_open  (roll_query_open),
    .busy             (busy),
    .sweeping         (sweeping),
    .aborting         (aborting),
    .pass_done_pulse  (pass_done_pulse),
    .abort_done_pulse (abort_done_pulse),
    .front_clk_en     (front_clk_en),
    .cache_clk_en     (cache_clk_en),
    .packer_clk_en    (packer_clk_en)
  );

  // -------------------------------------------------------------------------
  // IMU and roll
  // -------------------------------------------------------------------------

  logic         imu_beat_valid;
  logic         imu_beat_ready;
  logic [127:0] imu_beat_data;
  logic         roll_query_valid;
  logic         roll_query_ready;
  logic [31:0]  roll_query_time;
  logic         roll_answer_valid;
  logic [19:0]  roll_answer;

  imu_ingress u_imu_ingress (
    .clk        (clk),
    .rst        (rst),
    .imu_valid  (imu_valid),
    .imu_ready  (imu_ready),
    .imu_data   (imu_data),
    .out_valid  (imu_beat_valid),
    .out_ready  (imu_beat_ready),
    .out_data   (imu_beat_data)
  );

  roll_estimator u_roll_estimator (
    .clk                 (clk),
    .rst                 (rst),
    .beat_valid          (imu_beat_valid),
    .beat_ready          (imu_beat_ready),
    .beat_data           (imu_beat_data),
    .restart             (roll_restart),
    .cfg_alpha           (cfg_alpha),
    .cfg_gyro_k          (cfg_gyro_k),
    .cfg_rate_k          (cfg_rate_k),
    .cfg_hist_decimation (cfg_hist_decimation),
    .query_valid         (roll_query_valid),
    .query_ready         (roll_query_ready),
    .query_time          (roll_query_time),
    .answer_valid        (roll_answer_valid),
    .answer_roll         (roll_answer),
    .roll_current        (roll_current)
  );

  // -------------------------------------------------------------------------
  // Source positions, two streams of groups
  // -------------------------------------------------------------------------

  logic                pf_group_valid;
  logic                pf_group_ready;
  logic [POS_BITS-1:0] pf_group_sx;
  logic [POS_BITS-1:0] pf_group_sy;
  logic                pf_group_last;
  logic                ln_group_valid;
  logic                ln_group_ready;
  logic [POS_BITS-1:0] ln_group_sx;
  logic [POS_BITS-1:0] ln_group_sy;
  logic                ln_group_last;

  coordinate_generator #(
    .LANES (LANES)
  ) u_coordinate_generator (
    .clk                (front_clk),
    .rst                (rst),
    .pass_start         (pass_start),
    .abort              (aborting),
    .cfg_src_width      (cfg_src_width),
    .cfg_src_height     (cfg_src_height),
    .cfg_dst_width      (cfg_dst_width),
    .cfg_dst_height     (cfg_dst_height),
    .cfg_plane          (cfg_plane),
    .cfg_scale          (cfg_scale),
    .cfg_center_x       (cfg_center_x),
    .cfg_center_y       (cfg_center_y),
    .cfg_roll_manual_en (cfg_roll_manual_en),
    .cfg_roll_manual    (cfg_roll_manual),
    .cfg_roll_offset    (cfg_roll_offset),
    .cfg_frame_t0       (cfg_frame_t0),
    .cfg_row_time       (cfg_row_time),
    .query_valid        (roll_query_valid),
    .query_ready        (roll_query_ready),
    .query_time         (roll_query_time),
    .answer_valid       (roll_answer_valid),
    .answer_roll        (roll_answer),
    .query_open         (roll_query_open),
    .pf_valid           (pf_group_valid),
    .pf_ready           (pf_group_ready),
    .pf_sx              (pf_group_sx),
    .pf_sy              (pf_group_sy),
    .pf_last            (pf_group_last),
    .ln_valid           (ln_group_valid),
    .ln_ready           (ln_group_ready),
    .ln_sx              (ln_group_sx),
    .ln_sy              (ln_group_sy),
    .ln_last            (ln_group_last)
  );

  // A roll answer is only taken through an open front gate.
  answer_through_front_gate : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    roll_answer_valid |-> front_clk_en);

  // -------------------------------------------------------------------------
  // Prefetcher, tile cache and lanes
  // -------------------------------------------------------------------------

  logic [3:0]   tag_ce;
  logic [3:0]   tag_we;
  logic [23:0]  tag_addr;
  logic [83:0]  tag_wdata;
  logic [83:0]  tag_rdata;
  logic         fill_valid;
  logic         fill_ready;
  logic [7:0]   fill_slot;
  logic [2:0]   fill_row;
  logic [119:0] fill_data;
  logic [255:0] fill_done;
  logic [15:0]  lookup_count;
  logic [15:0]  lane_count;

  tile_prefetcher #(
    .LANES (LANES)
  ) u_tile_prefetcher (
    .clk            (front_clk),
    .rst            (rst),
    .sweep_start    (sweep_start),
    .sweep_done     (sweep_done),
    .pass_start     (pass_start),
    .abort          (aborting),
    .idle           (prefetch_idle),
    .rd_error       (rd_error_pulse),
    .cfg_src_base   (cfg_src_base),
    .cfg_src_pitch  (cfg_src_pitch),
    .cfg_src_width  (cfg_src_width),
    .cfg_src_height (cfg_src_height),
    .cfg_plane      (cfg_plane),
    .group_valid    (pf_group_valid),
    .group_ready    (pf_group_ready),
    .group_sx       (pf_group_sx),
    .group_sy       (pf_group_sy),
    .group_last     (pf_group_last),
    .arid           (rd_axi_arid),
    .araddr         (rd_axi_araddr),
    .arlen          (rd_axi_arlen),
    .arsize         (rd_axi_arsize),
    .arburst        (rd_axi_arburst),
    .arcache        (rd_axi_arcache),
    .arprot         (rd_axi_arprot),
    .arvalid        (rd_axi_arvalid),
    .arready        (rd_axi_arready),
    .rid            (rd_axi_rid),
    .rdata          (rd_axi_rdata),
    .rresp          (rd_axi_rresp),
    .rlast          (rd_axi_rlast),
    .rvalid         (rd_axi_rvalid),
    .rready         (rd_axi_rready),
    .tag_ce         (tag_ce),
    .tag_we         (tag_we),
    .tag_addr       (tag_addr),
    .tag_wdata      (tag_wdata),
    .tag_rdata      (tag_rdata),
    .fill_valid     (fill_valid),
    .fill_ready     (fill_ready),
    .fill_slot      (fill_slot),
    .fill_row       (fill_row),
    .fill_data      (fill_data),
    .fill_done      (fill_done),
    .lookup_count   (lookup_count),
    .lane_count     (lane_count)
  );

  logic [LANES-1:0]     lane_start;
  logic [LANES*104-1:0] lane_select;
  logic [959:0]         bank_rdata;
  logic                 buffer_release;

  tile_cache #(
    .LANES (LANES)
  ) u_tile_cache (
    .clk            (cache_clk),
    .rst            (rst),
    .pass_start     (pass_start),
    .abort          (aborting),
    .cfg_src_width  (cfg_src_width),
    .cfg_src_height (cfg_src_height),
    .group_valid    (ln_group_valid),
    .group_ready    (ln_group_ready),
    .group_sx       (ln_group_sx),
    .group_sy       (ln_group_sy),
    .group_last     (ln_group_last),
    .tag_ce         (tag_ce),
    .tag_we         (tag_we),
    .tag_addr       (tag_addr),
    .tag_wdata      (tag_wdata),
    .tag_rdata      (tag_rdata),
    .fill_valid     (fill_valid),
    .fill_ready     (fill_ready),
    .fill_slot      (fill_slot),
    .fill_row       (fill_row),
    .fill_data      (fill_data),
    .fill_done      (fill_done),
    .lookup_count   (lookup_count),
    .lane_count     (lane_count),
    .buffer_release (buffer_release),
    .lane_start     (lane_start),
    .lane_select    (lane_select),
    .bank_rdata     (bank_rdata)
  );

  logic [LANES-1:0]    lane_out_valid;
  logic [LANES*10-1:0] lane_out_sample;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    bilinear_lane u_lane (
      .clk        (cache_clk),
      .rst        (rst),
      .start      (lane_start[lane]),
      .select     (lane_select[lane*104 +: 104]),
      .bank_rdata (bank_rdata),
      .out_valid  (lane_out_valid[lane]),
      .out_sample (lane_out_sample[lane*10 +: 10])
    );
  end

  // -------------------------------------------------------------------------
  // Output packer
  // -------------------------------------------------------------------------

  output_packer #(
    .LANES (LANES)
  ) u_output_packer (
    .clk            (packer_clk),
    .rst            (rst),
    .pass_start     (pass_start),
    .abort          (aborting),
    .idle           (packer_idle),
    .pass_done      (pass_done),
    .wr_error       (wr_error_pulse),
    .cfg_dst_base   (cfg_dst_base),
    .cfg_dst_pitch  (cfg_dst_pitch),
    .cfg_dst_width  (cfg_dst_width),
    .cfg_dst_height (cfg_dst_height),
    .in_valid       (lane_out_valid[0]),
    .in_samples     (lane_out_sample),
    .buffer_release (buffer_release),
    .awid           (wr_axi_awid),
    .awaddr         (wr_axi_awaddr),
    .awlen          (wr_axi_awlen),
    .awsize         (wr_axi_awsize),
    .awburst        (wr_axi_awburst),
    .awcache        (wr_axi_awcache),
    .awprot         (wr_axi_awprot),
    .awvalid        (wr_axi_awvalid),
    .awready        (wr_axi_awready),
    .wdata          (wr_axi_wdata),
    .wstrb          (wr_axi_wstrb),
    .wlast          (wr_axi_wlast),
    .wvalid         (wr_axi_wvalid),
    .wready         (wr_axi_wready),
    .bid            (wr_axi_bid),
    .bresp          (wr_axi_bresp),
    .bvalid         (wr_axi_bvalid),
    .bready         (wr_axi_bready)
  );

endmodule
