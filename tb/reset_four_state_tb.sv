// ===========================================================================
// reset_four_state_tb.sv : control outputs known after reset
// ===========================================================================

`timescale 1ns / 1ps

// Path to the block's units, which the derivative's wrapper holds as u_core
`ifdef ISLANDER_EIS_L4
  `define CORE dut.u_core
`else
  `define CORE dut
`endif

module reset_four_state_tb;

  localparam int RESET_CYCLES = 24;
  localparam int CHECK_CYCLES = 400;
  localparam int GATE_CYCLES  = 200;

  logic         clk;
  logic         ring_clk;
  logic         rst_n;
  logic         ring_rst_n;

  logic         rd_axi_arvalid;
  logic         rd_axi_rready;
  logic         wr_axi_awvalid;
  logic [15:0]  wr_axi_wstrb;
  logic         wr_axi_wlast;
  logic         wr_axi_wvalid;
  logic         wr_axi_bready;
  logic         imu_ready;
  logic         ring_out_valid;

  int errors = 0;

  bench_clocks u_clocks (
    .clk      (clk),
    .ring_clk (ring_clk)
  );

  // Nothing arrives on any port, so no frame runs.
`ifdef ISLANDER_EIS_L4
  islander_eis_l4 dut (
`else
  islander_eis dut (
`endif
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .rd_axi_arid    (),
    .rd_axi_araddr  (),
    .rd_axi_arlen   (),
    .rd_axi_arsize  (),
    .rd_axi_arburst (),
    .rd_axi_arcache (),
    .rd_axi_arprot  (),
    .rd_axi_arvalid (rd_axi_arvalid),
    .rd_axi_arready (1'b1),
    .rd_axi_rid     (4'h0),
    .rd_axi_rdata   (128'h0),
    .rd_axi_rresp   (2'b00),
    .rd_axi_rlast   (1'b0),
    .rd_axi_rvalid  (1'b0),
    .rd_axi_rready  (rd_axi_rready),
    .wr_axi_awid    (),
    .wr_axi_awaddr  (),
    .wr_axi_awlen   (),
    .wr_axi_awsize  (),
    .wr_axi_awburst (),
    .wr_axi_awcache (),
    .wr_axi_awprot  (),
    .wr_axi_awvalid (wr_axi_awvalid),
    .wr_axi_awready (1'b1),
    .wr_axi_wdata   (),
    .wr_axi_wstrb   (wr_axi_wstrb),
    .wr_axi_wlast   (wr_axi_wlast),
    .wr_axi_wvalid  (wr_axi_wvalid),
    .wr_axi_wready  (1'b1),
    .wr_axi_bid     (4'h0),
    .wr_axi_bresp   (2'b00),
    .wr_axi_bvalid  (1'b0),
    .wr_axi_bready  (wr_axi_bready),
    .imu_valid      (1'b0),
    .imu_ready      (imu_ready),
    .imu_data       (128'h0),
    .ring_in_valid  (1'b0),
    .ring_in_data   (8'h00),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (),
    .scan_en        (1'b0),
    .scan_in        (8'h00),
    .scan_out       ()
  );

  // -------------------------------------------------------------------------
  // Start state
  // -------------------------------------------------------------------------

  // The synchronizer gives rst no value for its first two edges, which the two-state units read
  // as 0, so their assertions would judge the all-ones start. They are held off until rst is 1.
  initial begin
    if ($test$plusargs("deposit")) begin
      $assertoff(0, dut);
      wait (`CORE.rst === 1'b1);
      $asserton(0, dut);
      $display("%0.1f ns: design assertions on from the first cycle of reset", $realtime);
    end
  end

  // With +deposit the pass controller starts with no frame in flight, so only the reset term
  // can open the root clock gates. The simulator starts the gated units at all ones.
  initial begin
    if ($test$plusargs("deposit")) begin
      force `CORE.u_pass_controller.busy     = 1'b0;
      force `CORE.u_pass_controller.sweeping = 1'b0;
      force `CORE.u_pass_controller.aborting = 1'b0;
      #0.1;
      release `CORE.u_pass_controller.busy;
      release `CORE.u_pass_controller.sweeping;
      release `CORE.u_pass_controller.aborting;
      $display("%0.1f ns: frame-in-flight state deposited to 0", $realtime);
    end
  end

`ifdef RESET_GATES_SHUT
  // Fault case: the root gates lose their reset term and open only for a frame in flight.
  initial begin
    force `CORE.u_front_gate.u_icg.ENA  = `CORE.u_pass_controller.busy | `CORE.u_pass_controller.sweeping
                                         | `CORE.u_pass_controller.aborting;
    force `CORE.u_cache_gate.u_icg.ENA  = `CORE.u_pass_controller.busy | `CORE.u_pass_controller.sweeping
                                         | `CORE.u_pass_controller.aborting;
    force `CORE.u_packer_gate.u_icg.ENA = `CORE.u_pass_controller.busy | `CORE.u_pass_controller.sweeping
                                         | `CORE.u_pass_controller.aborting;
    $display("fault: root clock gates shut during reset");
  end
`endif

  // -------------------------------------------------------------------------
  // Checks
  // -------------------------------------------------------------------------

  // Each miss is reported once, at its first cycle, and counted.
  int misses [string];

  task automatic miss(input string key, input string text);
    if (!misses.exists(key)) begin
      misses[key] = 0;
      $error("%0.1f ns %s", $realtime, text);
    end
    misses[key]++;
    errors++;
  endtask

  task automatic expect_level(input string name, input logic value, input logic level, input string when);
    if (value !== level)
      miss({name, " level"}, $sformatf("%s: %s is %b, %b expected", when, name, value, level));
  endtask

  task automatic expect_known(input string name, input logic [15:0] value, input int width,
                              input string when);
    string bits;
    bits = $sformatf("%b", value);
    if ($isunknown(value))
      miss({name, " unknown"}, $sformatf("%s: %s is unknown (%s)", when, name, bits.substr(16 - width, 15)));
  endtask

  task automatic check_clk_outputs(input string when, input bit in_reset);
    expect_known("rd_axi_arvalid", rd_axi_arvalid, 1, when);
    expect_known("rd_axi_rready", rd_axi_rready, 1, when);
    expect_known("wr_axi_awvalid", wr_axi_awvalid, 1, when);
    expect_known("wr_axi_wvalid", wr_axi_wvalid, 1, when);
    expect_known("wr_axi_wlast", wr_axi_wlast, 1, when);
    expect_known("wr_axi_wstrb", wr_axi_wstrb, 16, when);
    expect_known("wr_axi_bready", wr_axi_bready, 1, when);
    expect_known("imu_ready", imu_ready, 1, when);
    expect_level("rd_axi_arvalid", rd_axi_arvalid, 1'b0, when);
    expect_level("wr_axi_awvalid", wr_axi_awvalid, 1'b0, when);
    expect_level("wr_axi_wvalid", wr_axi_wvalid, 1'b0, when);
    if (in_reset) begin
      expect_level("rd_axi_rready", rd_axi_rready, 1'b0, when);
      expect_level("wr_axi_bready", wr_axi_bready, 1'b0, when);
      expect_level("imu_ready", imu_ready, 1'b0, when);
    end else begin
      expect_level("wr_axi_bready", wr_axi_bready, 1'b1, when);
    end
  endtask

  task automatic check_ring_output(input string when);
    expect_known("ring_out_valid", ring_out_valid, 1, when);
    expect_level("ring_out_valid", ring_out_valid, 1'b0, when);
  endtask

  // -------------------------------------------------------------------------
  // Reset sequence
  // -------------------------------------------------------------------------

  initial begin
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;

    // in reset, once both synchronizers have passed it on
    repeat (4) @(posedge ring_clk);
    @(negedge ring_clk);
    check_ring_output("ring in reset");
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    check_clk_outputs("clk in reset", 1'b1);

    // out of reset: the synchronizer holds the domain two edges longer
    #0.2;
    ring_rst_n = 1'b1;
    rst_n      = 1'b1;
    repeat (3) @(posedge clk);
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      check_clk_outputs($sformatf("cycle %0d after reset", cycle), 1'b0);
    end
    repeat (4) begin
      @(negedge ring_clk);
      check_ring_output("ring after reset");
    end

    if (`CORE.u_pass_controller.sweeping !== 1'b0)
      miss("sweep", "the tag sweep after reset has not ended");

    // root gates shut once the sweep is over, with no frame started
    for (int cycle = 0; cycle < GATE_CYCLES; cycle++) begin
      @(negedge clk);
      expect_level("front gate enable", `CORE.u_front_gate.u_icg.ENA, 1'b0,
                   $sformatf("cycle %0d after the sweep", cycle));
      expect_level("cache gate enable", `CORE.u_cache_gate.u_icg.ENA, 1'b0,
                   $sformatf("cycle %0d after the sweep", cycle));
      expect_level("packer gate enable", `CORE.u_packer_gate.u_icg.ENA, 1'b0,
                   $sformatf("cycle %0d after the sweep", cycle));
    end

    foreach (misses[key])
      $display("MISS  %s in %0d checks", key, misses[key]);
    if (errors == 0)
      $display("RESET PASS");
    else
      $display("RESET FAIL");
    $finish;
  end

endmodule
