// ===========================================================================
// islander_eis_tb.sv : self-checking top-level testbench of Islander-EIS
// ===========================================================================

`timescale 1ns / 1ps

module islander_eis_tb;

  // The level's LANES, at which tests/make_cases.py generates its cases.
  // One write port per output buffer caps the peak at four samples a cycle.
`ifdef ISLANDER_EIS_L4
  localparam int LANES = 4;
`else
  localparam int LANES = 3;
`endif
  // A row of 32 outputs takes ceil(32 / LANES) groups, one a cycle, and the
  // packer's write port takes at most four samples a cycle.
  localparam int ROW_GROUPS = (32 + LANES - 1) / LANES;
  localparam real PEAK_RATE = LANES < 4 ? 32.0 / ROW_GROUPS : 4.0;
  localparam logic [7:0] NODE_ID = 8'h5A;

  // Register indices
  localparam int ID              = 0;
  localparam int CONTROL         = 1;
  localparam int STATUS          = 2;
  localparam int SRC_BASE        = 3;
  localparam int SRC_PITCH       = 4;
  localparam int DST_BASE        = 6;
  localparam int DST_PITCH       = 7;
  localparam int DST_SIZE        = 8;
  localparam int ROLL_CTRL       = 13;
  localparam int ROLL            = 22;
  localparam int CAPABILITY      = 23;

  // STATUS bits
  localparam logic [31:0] BUSY     = 32'h01;
  localparam logic [31:0] SWEEP    = 32'h02;
  localparam logic [31:0] ABORTING = 32'h04;
  localparam logic [31:0] DONE     = 32'h08;
  localparam logic [31:0] RD_ERROR = 32'h10;
  localparam logic [31:0] WR_ERROR = 32'h20;
  localparam logic [31:0] IDLE     = 32'h40;
  localparam logic [31:0] ABORTED  = 32'h80;
  localparam logic [31:0] STICKY   = DONE | RD_ERROR | WR_ERROR | ABORTED;

  // CONTROL commands
  localparam logic [31:0] START = 32'h1;
  localparam logic [31:0] ABORT = 32'h2;

  // =========================================================================
  // Design and bench parts
  // =========================================================================

  logic         clk;
  logic         ring_clk;
  logic         rst_n;
  logic         ring_rst_n;

  logic [3:0]   rd_axi_arid;
  logic [31:0]  rd_axi_araddr;
  logic [7:0]   rd_axi_arlen;
  logic [2:0]   rd_axi_arsize;
  logic [1:0]   rd_axi_arburst;
  logic [3:0]   rd_axi_arcache;
  logic [2:0]   rd_axi_arprot;
  logic         rd_axi_arvalid;
  logic         rd_axi_arready;
  logic [3:0]   rd_axi_rid;
  logic [127:0] rd_axi_rdata;
  logic [1:0]   rd_axi_rresp;
  logic         rd_axi_rlast;
  logic         rd_axi_rvalid;
  logic         rd_axi_rready;

  logic [3:0]   wr_axi_awid;
  logic [31:0]  wr_axi_awaddr;
  logic [7:0]   wr_axi_awlen;
  logic [2:0]   wr_axi_awsize;
  logic [1:0]   wr_axi_awburst;
  logic [3:0]   wr_axi_awcache;
  logic [2:0]   wr_axi_awprot;
  logic         wr_axi_awvalid;
  logic         wr_axi_awready;
  logic [127:0] wr_axi_wdata;
  logic [15:0]  wr_axi_wstrb;
  logic         wr_axi_wlast;
  logic         wr_axi_wvalid;
  logic         wr_axi_wready;
  logic [3:0]   wr_axi_bid;
  logic [1:0]   wr_axi_bresp;
  logic         wr_axi_bvalid;
  logic         wr_axi_bready;

  logic         imu_valid;
  logic         imu_ready;
  logic [127:0] imu_data;

  logic         ring_in_valid;
  logic [7:0]   ring_in_data;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;

  logic [7:0]   scan_out;

  bench_clocks u_clocks (
    .clk      (clk),
    .ring_clk (ring_clk)
  );

`ifdef ISLANDER_EIS_L4
  islander_eis_l4 dut (
`else
  islander_eis dut (
`endif
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .rd_axi_arid    (rd_axi_arid),
    .rd_axi_araddr  (rd_axi_araddr),
    .rd_axi_arlen   (rd_axi_arlen),
    .rd_axi_arsize  (rd_axi_arsize),
    .rd_axi_arburst (rd_axi_arburst),
    .rd_axi_arcache (rd_axi_arcache),
    .rd_axi_arprot  (rd_axi_arprot),
    .rd_axi_arvalid (rd_axi_arvalid),
    .rd_axi_arready (rd_axi_arready),
    .rd_axi_rid     (rd_axi_rid),
    .rd_axi_rdata   (rd_axi_rdata),
    .rd_axi_rresp   (rd_axi_rresp),
    .rd_axi_rlast   (rd_axi_rlast),
    .rd_axi_rvalid  (rd_axi_rvalid),
    .rd_axi_rready  (rd_axi_rready),
    .wr_axi_awid    (wr_axi_awid),
    .wr_axi_awaddr  (wr_axi_awaddr),
    .wr_axi_awlen   (wr_axi_awlen),
    .wr_axi_awsize  (wr_axi_awsize),
    .wr_axi_awburst (wr_axi_awburst),
    .wr_axi_awcache (wr_axi_awcache),
    .wr_axi_awprot  (wr_axi_awprot),
    .wr_axi_awvalid (wr_axi_awvalid),
    .wr_axi_awready (wr_axi_awready),
    .wr_axi_wdata   (wr_axi_wdata),
    .wr_axi_wstrb   (wr_axi_wstrb),
    .wr_axi_wlast   (wr_axi_wlast),
    .wr_axi_wvalid  (wr_axi_wvalid),
    .wr_axi_wready  (wr_axi_wready),
    .wr_axi_bid     (wr_axi_bid),
    .wr_axi_bresp   (wr_axi_bresp),
    .wr_axi_bvalid  (wr_axi_bvalid),
    .wr_axi_bready  (wr_axi_bready),
    .imu_valid      (imu_valid),
    .imu_ready      (imu_ready),
    .imu_data       (imu_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_in        (8'h00),
    .scan_out       (scan_out)
  );

  // -------------------------------------------------------------------------
  // Reset windows as the ports see them
  // -------------------------------------------------------------------------

  // reset_quiet marks the cycles in which the ports must show reset, allowing
  // for the two-flop synchronizer on entry and the two cycles after release.
  // reset_any also covers the synchronizer delay, in which handshakes may drop.
  logic clk_reset_quiet;
  logic clk_reset_any;
  logic ring_reset_quiet;
  int   clk_low_edges = 0;
  int   clk_high_edges = 100;
  int   clk_low_run = 0;
  int   ring_low_edges = 0;
  int   ring_high_edges = 100;
  int   ring_low_run = 0;
  longint unsigned clk_cycle = 0;

  initial begin
    clk_reset_quiet = 1'b0;
    clk_reset_any = 1'b1;
    ring_reset_quiet = 1'b0;
  end

  always @(posedge clk) begin
    clk_cycle <= clk_cycle + 1;
    if (!rst_n) begin
      clk_low_edges = clk_low_edges + 1;
      clk_high_edges = 0;
      clk_low_run = clk_low_edges;
    end else begin
      clk_low_edges = 0;
      clk_high_edges = clk_high_edges + 1;
    end
    clk_reset_quiet <= (!rst_n && clk_low_edges >= 4) || (rst_n && clk_high_edges <= 1
                                                         && clk_low_run >= 4);
    clk_reset_any <= !rst_n || clk_high_edges <= 3;
  end

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_low_edges = ring_low_edges + 1;
      ring_high_edges = 0;
      ring_low_run = ring_low_edges;
    end else begin
      ring_low_edges = 0;
      ring_high_edges = ring_high_edges + 1;
    end
    ring_reset_quiet <= (!ring_rst_n && ring_low_edges >= 4)
                        || (ring_rst_n && ring_high_edges <= 1 && ring_low_run >= 4);
  end

  // -------------------------------------------------------------------------
  // Memory, checkers and drivers
  // -------------------------------------------------------------------------

  // rst_n also resets the memory network's ports, as the integration requires
  axi_memory u_memory (
    .clk     (clk),
    .rst_n   (rst_n),
    .araddr  (rd_axi_araddr),
    .arvalid (rd_axi_arvalid),
    .arready (rd_axi_arready),
    .rid     (rd_axi_rid),
    .rdata   (rd_axi_rdata),
    .rresp   (rd_axi_rresp),
    .rlast   (rd_axi_rlast),
    .rvalid  (rd_axi_rvalid),
    .rready  (rd_axi_rready),
    .awaddr  (wr_axi_awaddr),
    .awlen   (wr_axi_awlen),
    .awvalid (wr_axi_awvalid),
    .awready (wr_axi_awready),
    .wdata   (wr_axi_wdata),
    .wstrb   (wr_axi_wstrb),
    .wlast   (wr_axi_wlast),
    .wvalid  (wr_axi_wvalid),
    .wready  (wr_axi_wready),
    .bid     (wr_axi_bid),
    .bresp   (wr_axi_bresp),
    .bvalid  (wr_axi_bvalid),
    .bready  (wr_axi_bready)
  );

  axi_read_checker u_read_checker (
    .clk         (clk),
    .reset_any   (clk_reset_any),
    .reset_quiet (clk_reset_quiet),
    .arid        (rd_axi_arid),
    .araddr      (rd_axi_araddr),
    .arlen       (rd_axi_arlen),
    .arsize      (rd_axi_arsize),
    .arburst     (rd_axi_arburst),
    .arcache     (rd_axi_arcache),
    .arprot      (rd_axi_arprot),
    .arvalid     (rd_axi_arvalid),
    .arready     (rd_axi_arready),
    .rvalid      (rd_axi_rvalid),
    .rready      (rd_axi_rready)
  );

  axi_write_checker u_write_checker (
    .clk         (clk),
    .reset_any   (clk_reset_any),
    .reset_quiet (clk_reset_quiet),
    .awid        (wr_axi_awid),
    .awaddr      (wr_axi_awaddr),
    .awlen       (wr_axi_awlen),
    .awsize      (wr_axi_awsize),
    .awburst     (wr_axi_awburst),
    .awcache     (wr_axi_awcache),
    .awprot      (wr_axi_awprot),
    .awvalid     (wr_axi_awvalid),
    .awready     (wr_axi_awready),
    .wdata       (wr_axi_wdata),
    .wstrb       (wr_axi_wstrb),
    .wlast       (wr_axi_wlast),
    .wvalid      (wr_axi_wvalid),
    .wready      (wr_axi_wready),
    .bvalid      (wr_axi_bvalid),
    .bready      (wr_axi_bready)
  );

  imu_driver u_imu (
    .clk         (clk),
    .reset_quiet (clk_reset_quiet),
    .imu_valid   (imu_valid),
    .imu_ready   (imu_ready),
    .imu_data    (imu_data)
  );

  ring_master #(
    .NODE_ID (NODE_ID)
  ) u_ring (
    .ring_clk       (ring_clk),
    .reset_quiet    (ring_reset_quiet),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // =========================================================================
  // Common steps
  // =========================================================================

  string test = "";
  int seed = 1;
  int errors = 0;
  real clk_period_ns;

  function automatic void fail(input string message);
    errors++;
    $display("ERROR %0d ns %s: %s", $time, test, message);
  endfunction

  task automatic clocks(input int count);
    repeat (count) @(posedge clk);
  endtask

  // Reset pins change a quarter period after an edge, clear of the sampling edges
  task automatic drive_rst_n(input logic level);
    #(clk_period_ns / 4.0);
    rst_n = level;
  endtask

  task automatic drive_ring_rst_n(input logic level);
    #2.5;
    ring_rst_n = level;
  endtask

  // +cases=FOLDER reads the cases from a copy, as the reach fault target does
`ifdef ISLANDER_EIS_L4
  string case_root = "tests/cases/l4";
`else
  string case_root = "tests/cases";
`endif

  function automatic string case_file(input string name, input string file);
    return $sformatf("%s/%s/%s", case_root, name, file);
  endfunction

  // -------------------------------------------------------------------------
  // Register access
  // -------------------------------------------------------------------------

  logic [31:0] written [32];     // what the bench last wrote, for skipping repeats

  function automatic logic [31:0] reset_value(input int index);
    case (index)
      ID:      return 32'h45495320;
      CAPABILITY: return 32'(LANES);
      STATUS:  return 32'h00000040;
      10:      return 32'h00010000;
      16:      return 32'h00000400;
      default: return 32'h00000000;
    endcase
  endfunction

  function automatic void forget_registers();
    foreach (written[i]) written[i] = reset_value(i);
  endfunction

  task automatic reg_write(input int index, input logic [31:0] value);
    logic [31:0] rdata;
    bit refused;
    bit answered;
    u_ring.access(1'b1, 5'(index), value, rdata, refused, answered);
    if (answered && refused)
      fail($sformatf("write of %h to register %0d refused", value, index));
    written[index] = value;
  endtask

  task automatic reg_read(input int index, output logic [31:0] value);
    bit refused;
    bit answered;
    u_ring.access(1'b0, 5'(index), 32'h0, value, refused, answered);
    if (answered && refused)
      fail($sformatf("read of register %0d refused", index));
  endtask

  task automatic reg_expect(input int index, input logic [31:0] value, input string what);
    logic [31:0] seen;
    reg_read(index, seen);
    if (seen !== value)
      fail($sformatf("%s: register %0d reads %h, expected %h", what, index, seen, value));
  endtask

  // Retries while the node refuses, as after a reset of clk
  task automatic reg_read_settled(input int index, output logic [31:0] value);
    bit refused;
    bit answered;
    for (int attempt = 0; attempt < 8; attempt++) begin
      u_ring.access(1'b0, 5'(index), 32'h0, value, refused, answered);
      if (!refused || !answered) return;
      clocks(50);
    end
    fail($sformatf("register %0d still refused after eight reads", index));
  endtask

  task automatic status_expect(input logic [31:0] value, input string what);
    reg_expect(STATUS, value, $sformatf("%s, STATUS", what));
  endtask

  // -------------------------------------------------------------------------
  // Plane passes
  // -------------------------------------------------------------------------

  logic [39:0] case_regs [64];
  logic [31:0] case_info [8];
  string       case_name = "";
  realtime     start_time = 0;

  // Source tiles of the pass in allocation order, with the count read while writes were held
  int          tile_read_x [$];
  int          tile_read_y [$];
  int          held_tiles = 0;
  bit          held_stopped = 1'b0;
  bit          held_reached = 1'b0;

  function automatic logic [31:0] case_register(input int index);
    for (int n = 1; n <= int'(case_regs[0]); n++)
      if (int'(case_regs[n][39:32]) == index) return case_regs[n][31:0];
    return reset_value(index);
  endfunction

  // Loads a case's files and expectations
  function automatic void load_case(input string name);
    case_name = name;
    tile_read_x.delete();
    tile_read_y.delete();
    case_regs[0] = '0;
    case_info[0] = '0;
    $readmemh(case_file(name, "regs.hex"), case_regs);
    $readmemh(case_file(name, "info.hex"), case_info);
    u_memory.load_source(case_file(name, "source.hex"));
    u_read_checker.expect_reads(case_file(name, "reads.hex"));
    u_write_checker.expect_bursts(case_file(name, "bursts.hex"));
    u_imu.load(case_file(name, "imu.hex"));
  endfunction

  // A tile's rows are read together, row 0 first, and tiles in the order of
  // their allocation, so each read of a row 0 is one allocation.
  always @(posedge clk) begin
    if (rd_axi_arvalid === 1'b1 && rd_axi_arready === 1'b1 && case_name != "") begin
      automatic longint offset = longint'(rd_axi_araddr) - longint'(case_register(SRC_BASE));
      automatic longint pitch = longint'(case_register(SRC_PITCH));
      if (offset >= 0 && pitch > 0 && (offset / pitch) % 8 == 0) begin
        tile_read_x.push_back(int'((offset % pitch) / 16));
        tile_read_y.push_back(int'(offset / pitch / 8));
      end
    end
  end

  // Expectations of the loaded case again, for a second pass on it
  function automatic void expect_case_again();
    u_read_checker.expect_reads(case_file(case_name, "reads.hex"));
    u_write_checker.expect_bursts(case_file(case_name, "bursts.hex"));
  endfunction

  task automatic program_case(input bit all = 1'b0);
    for (int n = 1; n <= int'(case_regs[0]); n++) begin
      automatic int index = int'(case_regs[n][39:32]);
      if (all || written[index] !== case_regs[n][31:0])
        reg_write(index, case_regs[n][31:0]);
    end
  endtask

  // Restarts the filter, sends the case's IMU beats and waits for the roll
  task automatic settle_imu();
    logic [31:0] roll;
    int waited;
    if (u_imu.count == 0) return;
    reg_write(ROLL_CTRL, case_register(ROLL_CTRL) | 32'h2);
    u_imu.send_through(u_imu.count);
    waited = 0;
    while (!u_imu.all_sent() && waited < 200 * u_imu.count) begin
      clocks(1);
      waited++;
    end
    if (!u_imu.all_sent())
      fail($sformatf("%s: IMU took %0d of %0d beats", case_name, u_imu.accepted, u_imu.count));
    clocks(200);
    reg_read(ROLL, roll);
    if (roll !== {12'h0, u_imu.roll_after(u_imu.accepted)})
      fail($sformatf("%s: ROLL %h after %0d beats, expected %h", case_name, roll,
                     u_imu.accepted, u_imu.roll_after(u_imu.accepted)));
  endtask

  task automatic start_pass();
    reg_write(CONTROL, START);
    start_time = u_ring.sent_time;
  endtask

  // Polls STATUS until IDLE
  task automatic wait_idle(output logic [31:0] status, input int limit_cycles = 100000);
    longint unsigned deadline = clk_cycle + longint'(limit_cycles);
    do begin
      reg_read(STATUS, status);
    end while (!(status & IDLE) && clk_cycle < deadline);
    if (!(status & IDLE))
      fail($sformatf("%s: not idle after %0d cycles, STATUS %h", case_name, limit_cycles,
                     status));
  endtask

  task automatic check_memory(input string what);
    int mismatches;
    u_memory.compare(what, mismatches);
  endtask

  // Checks a completed pass against the model
  task automatic check_pass(input logic [31:0] status, input logic [31:0] errors_expected = 0);
    if (status !== (IDLE | DONE | errors_expected))
      fail($sformatf("%s: STATUS %h at the end of the pass, expected %h", case_name, status,
                     IDLE | DONE | errors_expected));
    u_read_checker.reads_complete(case_name);
    u_write_checker.bursts_complete(case_name);
    if (u_memory.outstanding_reads() != 0 || u_memory.open_bursts() != 0)
      fail($sformatf("%s: %0d reads and %0d bursts still open when idle", case_name,
                     u_memory.outstanding_reads(), u_memory.open_bursts()));
    u_memory.expect_writes(case_file(case_name, "expect.hex"), 1'b0);
    check_memory(case_name);
  endtask

  // Passes run in one serving process, so that their steps exist once
  string       pass_name;
  logic [31:0] pass_errors;
  bit          pass_pending = 1'b0;

  task automatic run_pass(input string name, input logic [31:0] errors_expected = 0);
    pass_name = name;
    pass_errors = errors_expected;
    pass_pending = 1'b1;
    wait (!pass_pending);
  endtask

  initial begin
    forever begin
      logic [31:0] status;
      wait (pass_pending);
      load_case(pass_name);
      program_case();
      settle_imu();
      start_pass();
      wait_idle(status);
      check_pass(status, pass_errors);
      $display("%0d ns %s: pass %s done, %0d reads, %0d bursts", $time, test, pass_name,
               u_read_checker.reads, u_write_checker.bursts_sent);
      pass_pending = 1'b0;
    end
  end

  // Marks the loaded case's bytes as either old or new after a cut pass
  task automatic cut_pass();
    u_memory.expect_writes(case_file(case_name, "expect.hex"), 1'b1);
    u_read_checker.stop_expecting();
    u_write_checker.stop_expecting();
  endtask

  // Waits a bounded time for the pass to issue count reads
  task automatic wait_reads(input int count, input int limit_cycles);
    int waited = 0;
    while (u_read_checker.reads < count && waited < limit_cycles) begin
      clocks(1);
      waited++;
    end
    if (u_read_checker.reads < count)
      fail($sformatf("%s: %0d reads after %0d cycles, waited for %0d", case_name,
                     u_read_checker.reads, limit_cycles, count));
  endtask

  task automatic pulse_clk_reset(input int cycles);
    @(posedge clk);
    drive_rst_n(1'b0);
    clocks(cycles);
    drive_rst_n(1'b1);
    forget_registers();
  endtask

  // -------------------------------------------------------------------------
  // Commands a set number of clk edges apart
  // -------------------------------------------------------------------------

  // At 100 ns a ring packet ends within one clk period and an access takes
  // about eight edges, so two commands can land early in the 64-cycle sweep.
  localparam real SLOW_PERIOD_NS = 100.0;

  task automatic set_clk_period(input real period_ns);
    @(posedge clk);
    u_clocks.clk_period_ns = period_ns;
    clk_period_ns = period_ns;
  endtask

  // Writes a register and returns the clk edge count at its packet's last byte
  task automatic write_counted(input int index, input logic [31:0] value,
                               output longint unsigned last_byte_cycle);
    fork
      reg_write(index, value);
      begin
        @(posedge u_ring.sending_last);
        last_byte_cycle = clk_cycle;
      end
    join
  endtask

  // -------------------------------------------------------------------------
  // Destination plane samples
  // -------------------------------------------------------------------------

  function automatic int output_sample(input int ox, input int oy);
    logic [31:0] address;
    logic [127:0] word;
    address = case_register(DST_BASE) + 32'(oy) * case_register(DST_PITCH) + 32'(16 * (ox / 12));
    word = u_memory.mem[int'(address >> 4)];
    return int'(word[10 * (ox % 12) +: 10]);
  endfunction

  // Slope of the bright line in the upper half of the output plane
  function automatic real line_slope();
    int width = int'(case_register(DST_SIZE) & 32'h1FFF);
    int height = int'(case_register(DST_SIZE) >> 16);
    real sum_x = 0, sum_c = 0, sum_xx = 0, sum_xc = 0;
    int columns = 0;
    for (int ox = 8; ox < width - 8; ox++) begin
      real weight = 0, moment = 0;
      for (int oy = 0; oy < height / 2; oy++) begin
        int value = output_sample(ox, oy) - 200;
        if (value > 0) begin
          weight += value;
          moment += value * oy;
        end
      end
      if (weight > 0) begin
        real centre = moment / weight;
        sum_x += ox;
        sum_c += centre;
        sum_xx += ox * ox;
        sum_xc += ox * centre;
        columns++;
      end
    end
    if (columns < 2) return 1.0;
    return (columns * sum_xc - sum_x * sum_c) / (columns * sum_xx - sum_x * sum_x);
  endfunction

  // =========================================================================
  // Runs
  // =========================================================================

  // -------------------------------------------------------------------------
  // workload: sustained rate on the 45 degree strip, then idle
  // -------------------------------------------------------------------------

  task automatic run_workload();
    logic [31:0] status;
    longint unsigned start_cycle;
    realtime end_time;
    real cycles;
    int rate;
    int idle_beats;
    realtime idle_start;

    load_case("strip45");
    program_case();
    reg_write(ROLL_CTRL, 32'h3);
    u_imu.send_through(u_imu.count);
    start_pass();

    // rate from the START packet's last byte on the ring to the last write response
    start_cycle = clk_cycle;
    while (u_write_checker.responses < u_write_checker.expected_bursts
           && clk_cycle < start_cycle + 200000)
      clocks(1);
    end_time = $realtime;
    cycles = (end_time - start_time) / clk_period_ns;
    wait_idle(status);
    check_pass(status);

    rate = int'(1000.0 * real'(case_info[1]) / cycles);
    $display("FIGURE strip45_samples_per_kcycle %0d", rate);
    $display("FIGURE cycles %0d", int'(cycles));
    if (rate < 1420)
      fail($sformatf("strip45: %0d samples per thousand cycles, at least 1420 needed", rate));

    // DR-1: eight beats per distinct tile, none fetched twice
    if (u_read_checker.reads != 8 * int'(case_info[2]))
      fail($sformatf("strip45: %0d read beats for %0d distinct tiles", u_read_checker.reads,
                     case_info[2]));
    $display("%0d ns workload: %0d read beats for %0d tiles, peak %0d outstanding", $time,
             u_read_checker.reads, case_info[2], u_read_checker.peak_outstanding);

    // idle tail with the IMU still streaming
    idle_start = $realtime;
    idle_beats = u_imu.accepted;
    clocks(6000);
    $display("FIGURE load_start_ns %0d", int'(start_time));
    $display("FIGURE load_end_ns %0d", int'(end_time));
    $display("FIGURE idle_start_ns %0d", int'(idle_start));
    $display("FIGURE idle_end_ns %0d", int'($realtime));
    if (u_imu.accepted - idle_beats < 60)
      fail($sformatf("only %0d IMU beats taken in 6000 idle cycles", u_imu.accepted - idle_beats));

    // roll of the last beat taken
    u_imu.send_through(u_imu.accepted + (u_imu.imu_valid ? 1 : 0));
    while (!u_imu.all_sent()) clocks(1);
    clocks(200);
    reg_expect(ROLL, {12'h0, u_imu.roll_after(u_imu.accepted)}, "ROLL after the stream");
    status_expect(IDLE | DONE, "after the idle tail");
  endtask

  // -------------------------------------------------------------------------
  // angles: rotations, wrap, scale, the DR-10 start fraction and a first absent tile
  // -------------------------------------------------------------------------

  task automatic run_angles();
    string names [] = '{"rot000", "rot090", "rot180", "rot270", "rot_odd", "rot_wrap",
                        "rot_scale", "dr10_000", "dr10_090", "first_tile"};
    foreach (names[i]) run_pass(names[i]);
    run_pass("more/slot_return");
    expect_tile_again();
  endtask

  // -------------------------------------------------------------------------
  // shutter: DR-7 rolling shutter at four rolls
  // -------------------------------------------------------------------------

  task automatic run_shutter();
    real slope [4];
    string names [] = '{"rs000", "rs090", "rs180", "rs270"};
    foreach (names[i]) begin
      run_pass(names[i]);
      slope[i] = line_slope();
      $display("%0d ns shutter: %s line slope %f", $time, names[i], slope[i]);
    end
    if ((slope[2] < 0 ? -slope[2] : slope[2]) > (slope[0] < 0 ? -slope[0] : slope[0]) + 0.01)
      fail($sformatf("residual tilt %f at 180 degrees, %f at 0", slope[2], slope[0]));
  endtask

  // -------------------------------------------------------------------------
  // frame: three planes on one roll history, then tiles past row 2048 and column 3072
  // -------------------------------------------------------------------------

  task automatic run_frame();
    run_pass("frame_y");
    run_pass("frame_cb");
    run_pass("frame_cr");
    run_pass("deep_rows");
    run_pass("far_columns");
    run_pass("more/mid_columns");
    run_pass("more/end_columns");
  endtask

  // -------------------------------------------------------------------------
  // stress: back-pressure on every port, error responses, DR-2, reads ahead of held writes
  // -------------------------------------------------------------------------

  task automatic run_stress();
    logic [31:0] status;

    // random gaps everywhere, the IMU streaming through the pass
    u_memory.ar_stall = 40;
    u_memory.r_stall = 40;
    u_memory.aw_stall = 40;
    u_memory.w_stall = 40;
    u_memory.b_stall = 40;
    u_memory.read_latency = 40;
    u_memory.write_latency = 30;
    u_imu.jitter = 60;
    load_case("stall45");
    program_case();
    reg_write(ROLL_CTRL, case_register(ROLL_CTRL) | 32'h2);
    u_imu.send_through(u_imu.count - 10);
    start_pass();
    wait_idle(status);
    check_pass(status);
    u_imu.send_through(u_imu.accepted + (u_imu.imu_valid ? 1 : 0));
    while (!u_imu.all_sent()) clocks(1);
    clocks(200);
    reg_expect(ROLL, {12'h0, u_imu.roll_after(u_imu.accepted)}, "ROLL after the stream");

    // ten beats back to back, past the two-entry buffer
    u_imu.spacing = 1;
    u_imu.jitter = 0;
    u_imu.send_through(u_imu.count);
    while (!u_imu.all_sent()) clocks(1);
    clocks(600);
    reg_expect(ROLL, {12'h0, u_imu.roll_after(u_imu.count)}, "ROLL after a burst of beats");
    u_imu.spacing = 64;

    // lanes held by the write side while reads return fast
    u_memory.ar_stall = 0;
    u_memory.r_stall = 0;
    u_memory.b_stall = 0;
    u_memory.aw_stall = 50;
    u_memory.w_stall = 75;
    u_memory.read_latency = 16;
    run_pass("lock090");

    // slower writes still, so that the prefetch keeps its full window ahead
    u_memory.w_stall = 90;
    run_pass("lock_slot37");
    u_memory.aw_stall = 40;
    u_memory.w_stall = 40;
    u_memory.b_stall = 40;
    u_memory.read_latency = 40;

    // error responses on reads and writes, R every other cycle
    u_memory.read_interval = 2;
    load_case("errors");
    u_memory.read_error.push_back(u_memory.reads_accepted + 3);
    u_memory.read_error.push_back(u_memory.reads_accepted + 90);
    u_memory.write_error.push_back(u_memory.bursts_written + 7);
    program_case();
    start_pass();
    wait_idle(status);
    check_pass(status, RD_ERROR | WR_ERROR);
    u_memory.read_error.delete();
    u_memory.write_error.delete();

    // error bits clear one at a time
    reg_write(STATUS, RD_ERROR);
    status_expect(IDLE | DONE | WR_ERROR, "RD_ERROR cleared");
    reg_write(STATUS, WR_ERROR | DONE);
    status_expect(IDLE, "WR_ERROR and DONE cleared");

    // DR-2: 16 reads outstanding at 256 cycles
    u_memory.ar_stall = 0;
    u_memory.r_stall = 0;
    u_memory.aw_stall = 0;
    u_memory.w_stall = 0;
    u_memory.b_stall = 0;
    u_memory.read_interval = 1;
    u_memory.read_latency = 256;
    u_memory.read_limit = 16;
    run_pass("dr2_45");
    run_pass("dr2_000");

    // With every write held, the lanes stop at the first group of the third
    // tile for want of a buffer. The prefetcher must still look up 1,024 groups
    // past them, as no slot of those groups is locked, and read their tiles.
    u_memory.read_limit = 64;
    u_memory.read_latency = 64;
    u_memory.hold_w = 1'b1;
    load_case("held_writes");
    program_case();
    start_pass();
    begin
      int seen = -1;
      int waited = 0;
      while (u_read_checker.reads != seen && waited < 40000) begin
        seen = u_read_checker.reads;
        clocks(2000);
        waited += 2000;
      end
    end
    if (u_read_checker.reads != int'(case_info[5]))
      fail($sformatf("held_writes: %0d read beats while writes are held, %0d expected",
                     u_read_checker.reads, case_info[5]));
    u_memory.hold_w = 1'b0;
    wait_idle(status);
    check_pass(status);

    // Writes held until the prefetcher stops, at its window or on a locked
    // slot, and then slower than the groups.
    u_memory.aw_stall = 50;
    u_memory.w_stall = 75;
    u_memory.read_latency = 16;
    pass_after_held_writes("more/window_row128");
    expect_window_stop(128);
    pass_after_held_writes("more/lock_held");

    // At three lanes this pass outlasts the window, which stops the prefetcher
    // before the slots of (4, 8) and (5, 8) come round, so the lock wait is a
    // four-lane case.
    if (LANES >= 4)
      expect_lock_wait();
    else if (held_reached)
      $display("%0d ns %s: more/lock_held stopped after %0d of %0d tiles, lock wait judged at four lanes",
               $time, test, held_tiles, tile_read_x.size());
  endtask

  // Holds the writes until the reads stop, then lets them go on. The stop is
  // asserted here for every caller, because the three-lane lock_held pass judges
  // nothing after it.
  task automatic pass_after_held_writes(input string name);
    logic [31:0] status;
    int seen = -1;
    int waited = 0;
    u_memory.hold_w = 1'b1;
    load_case(name);
    program_case();
    start_pass();
    while (u_read_checker.reads != seen && waited < 40000) begin
      seen = u_read_checker.reads;
      clocks(1000);
      waited += 1000;
    end
    held_stopped = u_read_checker.reads == seen;
    held_tiles = tile_read_x.size();
    u_memory.hold_w = 1'b0;
    wait_idle(status);
    check_pass(status);
    held_reached = held_reads_stopped();
  endtask

  // -------------------------------------------------------------------------
  // Conditions that the prefetch cases must reach, seen in the read order
  // -------------------------------------------------------------------------

  function automatic int tile_slot(input int x, input int y);
    return (y % 2) * 128 + (x % 2) * 64 + ((y / 2) % 8) * 8 + (x / 2) % 8;
  endfunction

  function automatic int tile_quadrant(input int x, input int y);
    return (y % 2) * 2 + x % 2;
  endfunction

  function automatic string tile_text(input int index);
    return $sformatf("(%0d, %0d)", tile_read_x[index], tile_read_y[index]);
  endfunction

  // Index of the last tile before index that holds the same slot, or -1
  function automatic int slot_holder(input int index);
    for (int earlier = index - 1; earlier >= 0; earlier--)
      if (tile_slot(tile_read_x[earlier], tile_read_y[earlier])
          == tile_slot(tile_read_x[index], tile_read_y[index]))
        return earlier;
    return -1;
  endfunction

  // A tile is read again while the newest allocation of its quadrant is the
  // tile that took its slot, and the one before that is the tile itself.
  function automatic void expect_tile_again();
    int recent [4][$];
    for (int index = 0; index < tile_read_x.size(); index++) begin
      int quadrant = tile_quadrant(tile_read_x[index], tile_read_y[index]);
      int count = recent[quadrant].size();
      if (count >= 2) begin
        int newest = recent[quadrant][count - 1];
        int older = recent[quadrant][count - 2];
        if (tile_read_x[older] == tile_read_x[index] && tile_read_y[older] == tile_read_y[index]
            && slot_holder(index) == newest) begin
          $display("%0d ns %s: %s: %s read again after %s took its slot", $time, test, case_name,
                   tile_text(index), tile_text(newest));
          return;
        end
      end
      recent[quadrant].push_back(index);
    end
    fail($sformatf("%s: not reached, no tile of %0d read again right after the tile that took its slot",
                   case_name, tile_read_x.size()));
  endfunction

  // Groups of the first strip, past whose end the prefetcher does not run
  // before the lanes, and the strips of the pass
  function automatic int strip_groups();
    return ((int'(case_register(DST_SIZE) & 32'h1FFF) + 31) / 32) * 32 * ROW_GROUPS;
  endfunction

  function automatic int pass_strips();
    return (int'((case_register(DST_SIZE) >> 16) & 32'h1FFF) + 31) / 32;
  endfunction

  // With writes held the lanes stop at the first group of the third output
  // tile, for want of a buffer.
  localparam int HELD_LANE_GROUPS = 2 * 32 * ROW_GROUPS;
  localparam int PREFETCH_WINDOW  = 1024;

  function automatic bit held_reads_stopped();
    if (!held_stopped) begin
      fail($sformatf("%s: not reached, reads went on for 40000 cycles of held writes", case_name));
      return 1'b0;
    end
    if (held_tiles == 0 || held_tiles >= int'(case_info[4]) || held_tiles >= tile_read_x.size()) begin
      fail($sformatf("%s: not reached, %0d of %0d tiles read while writes were held", case_name,
                     held_tiles, tile_read_x.size()));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // Held writes stop the prefetcher at its window, and the strip crosses source
  // row at_row only after they go on.
  function automatic void expect_window_stop(input int at_row);
    bit start_side;
    int crossing = -1;
    if (!held_reached) return;
    if (strip_groups() <= HELD_LANE_GROUPS + PREFETCH_WINDOW) begin
      fail($sformatf("%s: not reached, the window holds all %0d groups of the strip", case_name,
                     strip_groups()));
      return;
    end
    start_side = 8 * tile_read_y[0] >= at_row;
    for (int index = 0; index < tile_read_x.size() && crossing < 0; index++)
      if ((8 * tile_read_y[index] >= at_row) != start_side) crossing = index;
    if (crossing < 0 || crossing < held_tiles) begin
      fail($sformatf("%s: not reached, row %0d crossed at tile %0d, %0d tiles read while writes were held",
                     case_name, at_row, crossing, held_tiles));
      return;
    end
    $display("%0d ns %s: %s: reads stopped after %0d tiles, row %0d crossed at %s", $time, test,
             case_name, held_tiles, at_row, tile_text(crossing));
  endfunction

  // Held writes stop the prefetcher on a locked slot. The pass is one strip
  // whose every group the window holds, so only a lock can stop the reads, and
  // the next tile read takes the slot of a tile read before.
  function automatic void expect_lock_wait();
    int holder;
    if (!held_reached) return;
    if (pass_strips() != 1 || strip_groups() > HELD_LANE_GROUPS + PREFETCH_WINDOW) begin
      fail($sformatf("%s: not reached, %0d strips of %0d groups, the window reaches group %0d",
                     case_name, pass_strips(), strip_groups(), HELD_LANE_GROUPS + PREFETCH_WINDOW));
      return;
    end
    holder = slot_holder(held_tiles);
    if (holder < 0) begin
      fail($sformatf("%s: not reached, %s read next after the writes went on took a free slot",
                     case_name, tile_text(held_tiles)));
      return;
    end
    $display("%0d ns %s: %s: reads stopped after %0d tiles, %s waited on the slot of %s", $time,
             test, case_name, held_tiles, tile_text(held_tiles), tile_text(holder));
  endfunction

  // -------------------------------------------------------------------------
  // abort: DR-4 abort mid-burst, abort and restart, DR-3 new frames
  // -------------------------------------------------------------------------

  // Starts the loaded pass with R held, aborts after its first tile's reads
  task automatic abort_after_first_reads();
    logic [31:0] status;
    u_memory.hold_r = 1'b1;
    start_pass();
    wait_reads(8, 20000);
    reg_write(CONTROL, ABORT);
    u_memory.hold_r = 1'b0;
    wait_idle(status);
    if (status !== (IDLE | ABORTED))
      fail($sformatf("%s: STATUS %h after the abort", case_name, status));
    cut_pass();
    reg_write(STATUS, STICKY);
  endtask

  task automatic run_abort();
    logic [31:0] status;
    int waited;

    // write burst held at its second beat and R held until 64 reads wait
    u_memory.read_latency = 256;
    u_memory.hold_w_next = 1'b1;
    load_case("abort45");
    program_case();
    start_pass();
    waited = 0;
    while (!u_memory.hold_w && waited < 100000) begin
      clocks(1);
      waited++;
    end
    u_memory.hold_r = 1'b1;
    if (!u_memory.hold_w)
      fail("abort45: no write burst of three or more beats began");
    waited = 0;
    while (u_read_checker.outstanding < 64 && waited < 4000) begin
      clocks(1);
      waited++;
    end
    $display("%0d ns abort: %0d reads outstanding, beat %0d of a %0d-beat burst held", $time,
             u_read_checker.outstanding, u_write_checker.beat,
             u_write_checker.burst_length.size() > 0 ? u_write_checker.burst_length[0] : 0);
    reg_write(CONTROL, ABORT);
    u_write_checker.mark_abort();
    u_read_checker.quiet = 1'b1;
    clocks(20);
    u_memory.hold_w = 1'b0;
    u_memory.hold_r = 1'b0;
    wait_idle(status);
    if (status !== (IDLE | ABORTED))
      fail($sformatf("abort45: STATUS %h after the abort, expected %h", status, IDLE | ABORTED));
    if (u_memory.outstanding_reads() != 0 || u_memory.open_bursts() != 0
        || u_read_checker.outstanding != 0)
      fail($sformatf("abort45: %0d reads and %0d bursts open after the abort",
                     u_memory.outstanding_reads(), u_memory.open_bursts()));
    if (u_write_checker.zero_strobe_beats == 0)
      fail("abort45: the open burst did not end with beats of zero strobes");
    if (u_write_checker.burst_length.size() != 0 || u_write_checker.beat != 0)
      fail("abort45: a write burst was left open");
    u_read_checker.quiet = 1'b0;
    cut_pass();
    check_memory("abort45");
    reg_write(STATUS, ABORTED);

    // start at a new base
    u_memory.read_latency = 128;
    run_pass("abort_next");

    // abort just after the first tile's reads with every read beat held, then
    // the same pass on a new frame, without a reset
    load_case("restart");
    program_case();
    abort_after_first_reads();
    load_case("restart_b");
    program_case();
    start_pass();
    wait_idle(status);
    check_pass(status);

    // again, then a pass whose first tile maps onto the aborted tile's slot
    expect_case_again();
    abort_after_first_reads();
    load_case("restart_far");
    program_case();
    start_pass();
    wait_idle(status, 20000);
    check_pass(status);

    // DR-3: a second frame on the same geometry must not hit old tiles
    run_pass("dr3_a");
    run_pass("dr3_b");
    run_pass("geo_a");
    run_pass("geo_b");

    run_fill_aborts();
  endtask

  // Starts the loaded pass and writes ABORT so that its packet ends delay clk
  // edges after START's, at the slow clock. A delay of zero sends ABORT right
  // behind START at the nominal clock. Where the abort fell is read from the
  // ports: SWEEP in the STATUS read that follows it, and whether any read was
  // issued. The next pass, on other bases, is then checked in full.
  task automatic abort_and_start(input string next, input int delay, input bit in_sweep);
    logic [31:0] status;
    logic [31:0] after_abort;
    longint unsigned start_cycle;
    longint unsigned abort_cycle;
    real nominal_ns = clk_period_ns;
    int reads = u_memory.reads_accepted;
    string aborted = case_name;
    string place;

    u_read_checker.quiet = 1'b1;
    u_write_checker.quiet = 1'b1;
    if (delay > 0) set_clk_period(SLOW_PERIOD_NS);
    write_counted(CONTROL, START, start_cycle);
    if (delay > 0 && clk_cycle < start_cycle + longint'(delay))
      clocks(int'(start_cycle + longint'(delay) - clk_cycle));
    write_counted(CONTROL, ABORT, abort_cycle);
    reg_read(STATUS, after_abort);
    wait_idle(status, 20000);
    if (delay > 0) begin
      if (abort_cycle - start_cycle != longint'(delay))
        fail($sformatf("%s: ABORT packet ended %0d edges after START's, %0d intended", aborted,
                       abort_cycle - start_cycle, delay));
      set_clk_period(nominal_ns);
    end

    if (after_abort & SWEEP) place = "the sweep";
    else if (u_memory.reads_accepted != reads) place = "the pass after the fill";
    else place = "the table fill";
    $display("%0d ns abort: %s, ABORT %0d edges after START, STATUS %h, in %s, then %s",
             $time, aborted, abort_cycle - start_cycle, after_abort, place, next);
    if (status !== (IDLE | ABORTED))
      fail($sformatf("%s: STATUS %h after the abort, expected %h", aborted, status,
                     IDLE | ABORTED));
    if (!(after_abort & (ABORTING | ABORTED)))
      fail($sformatf("%s: STATUS %h just after ABORT", aborted, after_abort));
    if (in_sweep && !(after_abort & SWEEP))
      fail($sformatf("%s: ABORT %0d edges after START missed the sweep", aborted, delay));
    if (!in_sweep && (after_abort & SWEEP))
      fail($sformatf("%s: ABORT %0d edges after START fell in the sweep", aborted, delay));
    if (u_memory.reads_accepted != reads)
      fail($sformatf("%s: %0d reads issued before the abort, none expected in the table fill",
                     aborted, u_memory.reads_accepted - reads));

    load_case(next);
    program_case();
    u_read_checker.quiet = 1'b0;
    u_write_checker.quiet = 1'b0;
    start_pass();
    wait_idle(status);
    check_pass(status);
  endtask

  // Aborts in the sweep and in the first strip's table fill. The pass is
  // deterministic for a given clock ratio, so each point is a fixed edge count.
  // At 67 edges ABORT meets the pass start and at 79 the first roll query is open.
  task automatic run_fill_aborts();
    int delays [] = '{8, 40, 67, 79, 150, 400, 900, 0};
    bit in_sweep [] = '{1, 1, 0, 0, 0, 0, 0, 0};
    string names [2] = '{"fill_a", "fill_b"};

    u_memory.read_latency = 40;
    load_case("fill_a");
    program_case();
    settle_imu();
    foreach (delays[i]) abort_and_start(names[(i + 1) % 2], delays[i], in_sweep[i]);

    // earliest ABORT the ring handshake allows, then the same pass again
    abort_and_start(case_name, 6, 1'b1);
  endtask

  // -------------------------------------------------------------------------
  // clk_reset: reset of clk alone in mid-traffic and with no frame, access right after
  // -------------------------------------------------------------------------

  task automatic run_clk_reset();
    logic [31:0] status;
    logic [31:0] value;
    logic [31:0] rdata;
    bit refused;
    bit answered;
    logic [7:0] bytes [];

    // IMU state before the reset
    load_case("reset_mid");
    u_imu.load(case_file("hist_span", "imu.hex"));
    u_imu.send_through(20);
    program_case();
    start_pass();
    while (u_write_checker.responses < 10) clocks(1);
    while (!u_imu.all_sent()) clocks(1);
    $display("%0d ns reset: clk reset with %0d reads outstanding, %0d bursts written", $time,
             u_read_checker.outstanding, u_write_checker.responses);

    // reset of clk alone in mid-traffic; no valid may follow without a frame
    fork
      pulse_clk_reset(100);
      begin
        // access whose last byte meets the end of the reset
        clocks(100 - int'(62.0 / clk_period_ns));
        u_ring.access(1'b1, 5'(SRC_BASE), 32'h0000_5550, rdata, refused, answered);
      end
    join
    cut_pass();
    u_read_checker.quiet = 1'b1;
    u_write_checker.quiet = 1'b1;
    clocks(100);
    reg_read_settled(SRC_BASE, value);
    $display("%0d ns reset: access at the end of the reset %s, SRC_BASE %h", $time,
             refused ? "refused" : "accepted", value);
    if (refused && value !== 32'h0)
      fail($sformatf("refused write at the end of the reset left SRC_BASE %h", value));
    if (!refused && value !== 32'h0000_5550 && value !== 32'h0)
      fail($sformatf("SRC_BASE %h after an accepted write of 5550", value));

    // registers at their reset values
    reg_write(SRC_BASE, 32'h0);
    for (int index = 0; index < 32; index++)
      reg_expect(index, reset_value(index), "after a reset of clk");
    check_memory("after the reset of clk");

    // the filter starts again from the next beat
    u_imu.load(case_file("hist_span", "imu.hex"));
    u_imu.send_through(1);
    while (!u_imu.all_sent()) clocks(1);
    clocks(200);
    reg_expect(ROLL, {12'h0, u_imu.roll_after(1)}, "ROLL of the first beat after reset");

    // a new frame after the reset
    load_case("reset_next");
    program_case();
    u_read_checker.quiet = 1'b0;
    u_write_checker.quiet = 1'b0;
    start_pass();
    wait_idle(status);
    check_pass(status);

    // reset with no frame in flight, then a start right after
    u_read_checker.quiet = 1'b1;
    u_write_checker.quiet = 1'b1;
    pulse_clk_reset(20);
    reg_read_settled(STATUS, status);
    load_case("reset_idle");
    program_case();
    u_read_checker.quiet = 1'b0;
    u_write_checker.quiet = 1'b0;
    start_pass();
    wait_idle(status);
    check_pass(status);

    reset_with_query_open();

    // STATUS in the sweep after a reset. At the nominal clock the 64-cycle
    // sweep ends before the ring node takes its first access, so the sweep is
    // also read with clk slowed to 3 ns, where it outlasts the node's refusal.
    u_read_checker.quiet = 1'b1;
    u_write_checker.quiet = 1'b1;
    begin
      int sweeps;
      int idles;
      status_in_reset_sweep(clk_period_ns, 12, 6.0, sweeps, idles);
      if (idles == 0)
        fail("no STATUS read answered after the resets at the nominal clock");
      status_in_reset_sweep(3.0, 12, 6.0, sweeps, idles);
      if (sweeps == 0)
        fail("no STATUS read answered in the sweep after a reset");
    end
    u_read_checker.quiet = 1'b0;
    u_write_checker.quiet = 1'b0;
  endtask

  // Resets clk alone in the second strip's table fill while a roll query is
  // open, then runs a full pass on a new roll history. The pass is
  // deterministic, and 340 edges after its first write response the domain
  // enters reset 7 cycles after the strip's first query was accepted.
  localparam int QUERY_CUT_EDGES = 340;

  task automatic reset_with_query_open();
    logic [31:0] status;

    load_case("query_cut");
    program_case();
    settle_imu();
    start_pass();
    while (u_write_checker.responses < 1) clocks(1);
    clocks(QUERY_CUT_EDGES);
    if (u_write_checker.responses >= u_write_checker.expected_bursts)
      fail("query_cut: the pass ended before the reset");
    drive_rst_n(1'b0);
    $display("%0d ns reset: clk reset %0d edges after the first write response", $time,
             QUERY_CUT_EDGES);
    clocks(3);
    cut_pass();
    u_read_checker.quiet = 1'b1;
    u_write_checker.quiet = 1'b1;
    clocks(97);
    drive_rst_n(1'b1);
    forget_registers();

    clocks(200);
    reg_read_settled(STATUS, status);
    if (status !== IDLE)
      fail($sformatf("query_cut: STATUS %h after the reset, expected %h", status, IDLE));
    check_memory("query_cut after the reset");

    load_case("query_next");
    program_case();
    settle_imu();
    u_read_checker.quiet = 1'b0;
    u_write_checker.quiet = 1'b0;
    start_pass();
    wait_idle(status);
    check_pass(status);
  endtask

  // Reads STATUS around the end of a reset of clk, whose 20 ns pulse moves by
  // step_ns a trial against the read's packet. An answered read must show the
  // sweep (0x02) or idle (0x40), and STATUS must read 0x40 after the trial.
  task automatic status_in_reset_sweep(input real period_ns, input int steps, input real step_ns,
                                       output int sweeps, output int idles);
    logic [31:0] value;
    bit refused;
    bit answered;
    int refusals = 0;
    real nominal_ns = clk_period_ns;

    sweeps = 0;
    idles = 0;
    u_clocks.clk_period_ns = period_ns;
    clk_period_ns = period_ns;
    for (int step = 0; step < steps; step++) begin
      realtime rise;
      @(posedge ring_clk);
      fork
        begin
          repeat (6) @(posedge ring_clk);
          u_ring.access(1'b0, 5'(STATUS), 32'h0, value, refused, answered);
        end
        begin
          #(1.1 + step_ns * step);
          rst_n = 1'b0;
          #20.0;
          rst_n = 1'b1;
          rise = $realtime;
        end
      join
      forget_registers();
      if (!answered)
        fail($sformatf("STATUS read %0.1f ns after the reset unanswered", u_ring.sent_time - rise));
      else if (refused)
        refusals++;
      else if (value === SWEEP)
        sweeps++;
      else if (value === IDLE)
        idles++;
      else
        fail($sformatf("STATUS reads %h with its packet %0.1f ns after the reset, %h or %h expected",
                       value, u_ring.sent_time - rise, SWEEP, IDLE));
      clocks(100);
      reg_read_settled(STATUS, value);
      if (value !== IDLE)
        fail($sformatf("STATUS %h once idle after the reset, %h expected", value, IDLE));
    end
    u_clocks.clk_period_ns = nominal_ns;
    clk_period_ns = nominal_ns;
    $display("%0d ns reset: STATUS at a clk period of %0.3f ns, %0d refused, %0d in the sweep, %0d idle",
             $time, period_ns, refusals, sweeps, idles);
  endtask

  // -------------------------------------------------------------------------
  // ring_reset: reset of ring_clk alone, mid-packet and under a pass
  // -------------------------------------------------------------------------

  task automatic run_ring_reset();
    logic [31:0] status;
    logic [7:0] bytes [];

    // a pass, slowed by the read side, runs in the clk domain through the ring resets
    u_memory.read_interval = 6;
    load_case("reset_mid");
    program_case();
    start_pass();

    // reset of ring_clk alone in mid-packet, whose tail is a valid write command
    reg_write(SRC_PITCH, 32'h0000_0AB0);
    bytes = '{NODE_ID, 8'h84, 8'hEE, 8'hEE, 8'hEE, 8'hEE, 8'hEE, 8'hEE,
              NODE_ID, 8'h83, 8'h40, 8'h33, 8'h22, 8'h11};
    fork
      u_ring.send_bytes(bytes);
      begin
        repeat (2) @(posedge ring_clk);
        drive_ring_rst_n(1'b0);
        repeat (4) @(posedge ring_clk);
        drive_ring_rst_n(1'b1);
      end
    join
    u_ring.idle(300);
    u_ring.expect_no_stray();
    reg_expect(SRC_PITCH, 32'h0000_0AB0, "SRC_PITCH kept through the ring reset");
    reg_expect(SRC_BASE, case_register(SRC_BASE), "SRC_BASE after the cut packet's tail");

    // access in the first cycle after a ring reset, valid low in its last cycle
    @(posedge ring_clk);
    drive_ring_rst_n(1'b0);
    repeat (5) @(posedge ring_clk);
    drive_ring_rst_n(1'b1);
    @(posedge ring_clk);
    begin
      logic [47:0] answer;
      bit timed_out;
      u_ring.send_packet(u_ring.packet(NODE_ID, 8'h80 | 8'(SRC_PITCH), 32'h0000_0CD0));
      u_ring.take_answer(answer, timed_out);
      if (timed_out || answer !== {32'h0000_0CD0, 8'hC0 | 8'(SRC_PITCH), NODE_ID})
        fail($sformatf("answer %h to the access in the first cycle after the ring reset",
                       answer));
    end
    reg_expect(SRC_PITCH, 32'h0000_0CD0, "SRC_PITCH written right after the ring reset");
    reg_write(SRC_PITCH, 32'h0000_0EF0);
    reg_expect(SRC_PITCH, 32'h0000_0EF0, "SRC_PITCH after the ring reset");

    wait_idle(status);
    check_pass(status);
  endtask

  // -------------------------------------------------------------------------
  // ring_handshake: DR-6 clk resets across the ring handshake
  // -------------------------------------------------------------------------

  task automatic run_ring_handshake();
    int targets [] = '{CONTROL, SRC_BASE};
    int widths [] = '{2, 5, 50};
    logic [31:0] rdata;
    logic [31:0] value;
    bit refused;
    bit answered;
    realtime sent;
    realtime window;
    int since_reset = 0;
    int refused_count = 0;
    int trials = 0;

    // no read or write may be issued in this run
    u_read_checker.quiet = 1'b1;
    u_write_checker.quiet = 1'b1;

    // handshake window: from the request's last byte to its answer
    u_ring.access(1'b1, 5'(SRC_BASE), 32'h0000_0100, rdata, refused, answered);
    sent = u_ring.sent_time;
    window = $realtime - sent;
    $display("%0d ns handshake: window %0.1f ns", $time, window);
    reg_write(SRC_BASE, 32'h0);

    foreach (targets[t]) begin
      foreach (widths[w]) begin
        for (int parity = 0; parity < 2; parity++) begin
          for (int step = 0; step < 6; step++) begin
            automatic logic [31:0] data = targets[t] == CONTROL ? START : 32'h0000_1230;
            automatic realtime offset = window * step / 6.0;

            // odd or even count of accesses since the last reset
            while ((since_reset % 2) != parity) begin
              reg_expect(ID, 32'h45495320, "ID before a trial");
              since_reset++;
            end

            fork
              u_ring.access(1'b1, 5'(targets[t]), data, rdata, refused, answered);
              begin
                wait (u_ring.sending_last);
                #(offset);
                pulse_clk_reset(widths[w]);
              end
            join
            trials++;
            if (refused) refused_count++;

            // the node raised the request before it could see the reset
            if (step == 0 && !refused)
              fail($sformatf("%0d-cycle reset just after the write of %0d, answer not refused",
                             widths[w], targets[t]));

            // registers at reset values and no pass, whatever the answer
            clocks(200);
            reg_read_settled(STATUS, value);
            if (value !== IDLE)
              fail($sformatf("%0d-cycle reset %0.1f ns into the write of %0d: STATUS %h",
                             widths[w], offset, targets[t], value));
            reg_read_settled(SRC_BASE, value);
            if (value !== 32'h0)
              fail($sformatf("%0d-cycle reset %0.1f ns into the write of %0d (%s): SRC_BASE %h",
                             widths[w], offset, targets[t], refused ? "refused" : "accepted",
                             value));
            since_reset = 2;
          end
        end
      end
    end
    $display("%0d ns handshake: %0d trials, %0d refused", $time, trials, refused_count);
  endtask

  // -------------------------------------------------------------------------
  // registers: reset values, access types and command rules
  // -------------------------------------------------------------------------

  task automatic run_registers();
    logic [31:0] status;
    logic [31:0] masks [32];
    logic [31:0] value;

    foreach (masks[i]) masks[i] = 32'h0;
    masks[3] = 32'hFFFF_FFF0;
    masks[4] = 32'hFFFF_FFF0;
    masks[5] = 32'h1FFF_1FFF;
    masks[6] = 32'hFFFF_FFF0;
    masks[7] = 32'hFFFF_FFF0;
    masks[8] = 32'h1FFF_1FFF;
    masks[9] = 32'h0000_0003;
    masks[10] = 32'h0001_FFFF;
    masks[11] = 32'h1FFF_FFFF;
    masks[12] = 32'h1FFF_FFFF;
    masks[13] = 32'h0000_0001;
    masks[14] = 32'h000F_FFFF;
    masks[15] = 32'h000F_FFFF;
    masks[16] = 32'h0000_FFFF;
    masks[17] = 32'h0000_FFFF;
    masks[18] = 32'h0000_FFFF;
    masks[19] = 32'h0000_000F;
    masks[20] = 32'hFFFF_FFFF;
    masks[21] = 32'h00FF_FFFF;

    // reset values, indices past the map read zero
    for (int index = 0; index < 32; index++)
      reg_expect(index, reset_value(index), "reset value");

    // read and write; CENTER_X and CENTER_Y keep to their stated range
    for (int index = 3; index <= 21; index++) begin
      automatic logic [31:0] ones = (index == 11 || index == 12) ? 32'h1FFF_FFFF : 32'hFFFF_FFFF;
      reg_write(index, ones);
      reg_expect(index, ones & masks[index], "all ones written");
      reg_write(index, 32'h0A5A_C3C5 & ones);
      reg_expect(index, 32'h0A5A_C3C5 & masks[index], "pattern written");
      reg_write(index, reset_value(index));
      reg_expect(index, reset_value(index), "reset value written back");
    end

    // read-only and unused indices take writes and keep their value
    reg_write(ID, 32'h0);
    reg_write(ROLL, 32'hFFFF_FFFF);
    reg_write(STATUS, 32'hFFFF_FFFF);
    for (int index = 23; index < 32; index++) reg_write(index, 32'hFFFF_FFFF);
    reg_expect(ID, 32'h45495320, "ID after a write");
    reg_expect(CAPABILITY, 32'(LANES), "CAPABILITY after a write");
    reg_expect(ROLL, 32'h0, "ROLL after a write");
    reg_expect(CONTROL, 32'h0, "CONTROL reads zero");
    status_expect(IDLE, "after writes to STATUS");
    for (int index = 24; index < 32; index++) reg_expect(index, 32'h0, "unused index");

    // ABORT, and START with ABORT, while idle change nothing
    u_read_checker.quiet = 1'b1;
    u_write_checker.quiet = 1'b1;
    reg_write(CONTROL, ABORT);
    status_expect(IDLE, "ABORT while idle");
    reg_write(CONTROL, START | ABORT);
    clocks(300);
    status_expect(IDLE, "START with ABORT while idle");
    u_read_checker.quiet = 1'b0;
    u_write_checker.quiet = 1'b0;

    // DONE is sticky and clears when 1 is written
    run_pass("reg_pass");
    reg_write(STATUS, IDLE | BUSY | SWEEP | ABORTING);
    status_expect(IDLE | DONE, "DONE kept after writing other bits");
    reg_write(STATUS, DONE);
    status_expect(IDLE, "DONE cleared");

    // START while busy is ignored, and the pass keeps its shadow copy
    load_case("reg_pass");
    program_case();
    start_pass();
    reg_read(STATUS, status);
    if (!(status & (BUSY | SWEEP)))
      fail($sformatf("STATUS %h just after START", status));
    reg_write(DST_BASE, 32'h000F_0000);
    reg_write(CONTROL, START);
    wait_idle(status);
    check_pass(status);
    u_read_checker.quiet = 1'b1;
    u_write_checker.quiet = 1'b1;
    clocks(3000);
    u_read_checker.quiet = 1'b0;
    u_write_checker.quiet = 1'b0;

    // START clears every sticky bit; errors set them again
    u_memory.read_error.push_back(u_memory.reads_accepted + 1);
    u_memory.write_error.push_back(u_memory.bursts_written + 2);
    run_pass("reg_pass", RD_ERROR | WR_ERROR);
    u_memory.read_error.delete();
    u_memory.write_error.delete();
    load_case("reg_pass");
    program_case();
    start_pass();
    reg_read(STATUS, status);
    if (status & STICKY)
      fail($sformatf("STATUS %h after START, sticky bits not cleared", status));
    wait_idle(status);
    check_pass(status);

    // START with ABORT while busy acts as ABORT
    load_case("reg_pass");
    program_case();
    start_pass();
    reg_write(CONTROL, START | ABORT);
    wait_idle(status);
    if (status !== (IDLE | ABORTED))
      fail($sformatf("STATUS %h after START with ABORT while busy", status));
    cut_pass();
    check_memory("START with ABORT while busy");
    reg_write(STATUS, ABORTED);
    status_expect(IDLE, "ABORTED cleared");

    // OW or OH zero ends with DONE and no bus traffic, then a normal pass
    zero_size_pass(32'h0020_0000, 1'b1);
    zero_size_pass(32'h0000_0030, 1'b1);
    zero_size_pass(32'h0020_0000, 1'b0);
    run_pass("reg_pass");

    // packets for other nodes, and answers, pass unchanged
    u_ring.pass_through(u_ring.packet(8'h33, 8'h80 | 8'(SRC_BASE), 32'h1234_5670));
    u_ring.pass_through(u_ring.packet(8'h5B, 8'h00 | 8'(ID), 32'h0));
    u_ring.pass_through(u_ring.packet(NODE_ID, 8'hC0 | 8'(SRC_BASE), 32'h7654_3210));
    u_ring.pass_through(u_ring.packet(NODE_ID, 8'h60 | 8'(ID), 32'h0));
    reg_expect(SRC_BASE, case_register(SRC_BASE), "SRC_BASE after passing packets");

    // a short packet is dropped, bytes past the sixth are ignored
    begin
      logic [7:0] bytes [];
      logic [47:0] answer;
      bit timed_out;
      bytes = '{NODE_ID, 8'h80 | 8'(SRC_PITCH), 8'h10, 8'h20};
      u_ring.send_bytes(bytes);
      u_ring.idle(200);
      u_ring.expect_no_stray();
      bytes = '{NODE_ID, 8'h00 | 8'(ID), 8'h0, 8'h0, 8'h0, 8'h0, NODE_ID, 8'h80 | 8'(SRC_BASE),
                8'h0, 8'h0, 8'h0, 8'h0};
      u_ring.send_bytes(bytes);
      u_ring.take_answer(answer, timed_out);
      if (timed_out || answer !== {32'h45495320, 8'h40 | 8'(ID), NODE_ID})
        fail($sformatf("answer %h to a read of ID with six extra bytes", answer));
      u_ring.idle(200);
      u_ring.expect_no_stray();
      reg_expect(SRC_PITCH, case_register(SRC_PITCH), "SRC_PITCH after a short packet");
      reg_expect(SRC_BASE, case_register(SRC_BASE), "SRC_BASE after extra bytes");
    end

    // the data bytes of a read are ignored
    for (int index = 0; index < 32; index++) begin
      logic [31:0] seen;
      logic [31:0] answer;
      logic [31:0] again;
      bit refused;
      bit answered;
      reg_read(index, seen);
      u_ring.access(1'b0, 5'(index), ~seen, answer, refused, answered);
      reg_read(index, again);
      if (refused || answer !== seen || again !== seen)
        fail($sformatf("register %0d reads %h, then %h with data bytes %h, then %h", index,
                       seen, answer, ~seen, again));
    end
  endtask

  task automatic zero_size_pass(input logic [31:0] size, input bit manual);
    logic [31:0] status;
    int reads = u_memory.reads_accepted;
    int bursts = u_memory.bursts_written;
    string what = $sformatf("DST_SIZE %h, ROLL_CTRL %0d", size, manual);

    load_case("reg_pass");
    program_case();
    reg_write(DST_SIZE, size);
    reg_write(ROLL_CTRL, {31'h0, manual});
    u_read_checker.quiet = 1'b1;
    u_write_checker.quiet = 1'b1;
    start_pass();
    wait_idle(status, 5000);
    if (status !== (IDLE | DONE))
      fail($sformatf("%s: STATUS %h at the end of the pass, expected %h", what, status,
                     IDLE | DONE));
    clocks(500);
    if (u_memory.reads_accepted != reads || u_memory.bursts_written != bursts
        || u_memory.outstanding_reads() != 0 || u_memory.open_bursts() != 0)
      fail($sformatf("%s: %0d reads and %0d bursts issued", what, u_memory.reads_accepted - reads,
                     u_memory.bursts_written - bursts));
    check_memory(what);
    u_read_checker.quiet = 1'b0;
    u_write_checker.quiet = 1'b0;
    reg_write(STATUS, DONE);
  endtask

  // -------------------------------------------------------------------------
  // history: roll queries around and beyond the history
  // -------------------------------------------------------------------------

  task automatic run_history();
    run_pass("hist_span");
    run_pass("hist_before");
    run_pass("hist_after");
    run_pass("hist_chroma180");
    run_pass("hist_rate");
  endtask

  // -------------------------------------------------------------------------
  // warm: DR-9, 0 degree tiles from a warm cache at LANES samples a cycle
  // -------------------------------------------------------------------------

  task automatic run_warm();
    longint unsigned first;
    longint unsigned last;
    real rate;
    u_memory.read_latency = 16;
    run_pass("warm0");

    // tiles 1 to 7 each open with a burst for their row 0
    if (u_write_checker.address_cycle.size() <= 32 * 7) begin
      fail("warm0: too few bursts to time the tiles");
      return;
    end
    first = u_write_checker.address_cycle[32];
    last = u_write_checker.address_cycle[32 * 7];
    rate = 6.0 * 1024.0 / real'(last - first);
    $display("FIGURE warm_samples_per_kcycle %0d", int'(1000.0 * rate));
    if (rate < 0.97 * PEAK_RATE)
      fail($sformatf("warm 0 degree tiles at %f samples a cycle, %f expected", rate,
                     PEAK_RATE));
  endtask

  // =========================================================================
  // Sequence
  // =========================================================================

  // Watchdog limits, about four times each run's length
  function automatic realtime watchdog_ns(input string name);
    case (name)
      "workload":       return 60.0e3;
      "angles":         return 120.0e3;
      "shutter":        return 160.0e3;
      "stress":         return 350.0e3;
      "ring_handshake": return 250.0e3;
      "registers":      return 220.0e3;
      "history":        return 200.0e3;
      "warm":           return 40.0e3;
      "abort":          return 1000.0e3;
      default:          return 100.0e3;
    endcase
  endfunction

  initial begin
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    clk_period_ns = 0.943;
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", case_root));
    void'($urandom(seed));
    forget_registers();

    // a run that hangs ends here
    fork
      begin
        #(watchdog_ns(test));
        $display("ERROR %0d ns %s: watchdog expired in case %s", $time, test, case_name);
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    // both resets, long enough for the synchronizers and the tag sweep
    repeat (4) @(posedge ring_clk);
    drive_ring_rst_n(1'b1);
    clocks(20);
    drive_rst_n(1'b1);
    clocks(100);
    repeat (8) @(posedge ring_clk);

    $display("%0d ns %s: start, clk period %0.3f ns, seed %0d", $time, test, clk_period_ns, seed);
    case (test)
      "workload":       run_workload();
      "angles":         run_angles();
      "shutter":        run_shutter();
      "frame":          run_frame();
      "stress":         run_stress();
      "abort":          run_abort();
      "clk_reset":      run_clk_reset();
      "ring_reset":     run_ring_reset();
      "ring_handshake": run_ring_handshake();
      "registers":      run_registers();
      "history":        run_history();
      "warm":           run_warm();
      default:          fail($sformatf("unknown test '%s'", test));
    endcase

    finish();
  end

  task automatic finish();
    int total;
    u_ring.idle(20);
    u_ring.expect_no_stray();
    total = errors + u_ring.errors + u_memory.errors + u_read_checker.errors
            + u_write_checker.errors + u_imu.errors;
    $display("%0d ns %s: %0d ring accesses, %0d errors", $time, test, u_ring.accesses, total);
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

endmodule
