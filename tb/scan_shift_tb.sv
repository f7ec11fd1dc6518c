// ===========================================================================
// scan_shift_tb.sv : shifts a pattern through the netlist's scan chains
// ===========================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam real PERIOD_NS = 10.0;

  logic       clk;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  // Both clocks are one 10 ns clock in shift, so a lockup latch hands its bit on in the same cycle.
`ifdef ISLANDER_EIS_L4
  islander_eis_l4 dut (
`else
  islander_eis dut (
`endif
    .clk            (clk),
    .rst_n          (1'b0),
    .ring_clk       (clk),
    .ring_rst_n     (1'b0),
    .rd_axi_arid    (),
    .rd_axi_araddr  (),
    .rd_axi_arlen   (),
    .rd_axi_arsize  (),
    .rd_axi_arburst (),
    .rd_axi_arcache (),
    .rd_axi_arprot  (),
    .rd_axi_arvalid (),
    .rd_axi_arready (1'b0),
    .rd_axi_rid     (4'h0),
    .rd_axi_rdata   (128'h0),
    .rd_axi_rresp   (2'b00),
    .rd_axi_rlast   (1'b0),
    .rd_axi_rvalid  (1'b0),
    .rd_axi_rready  (),
    .wr_axi_awid    (),
    .wr_axi_awaddr  (),
    .wr_axi_awlen   (),
    .wr_axi_awsize  (),
    .wr_axi_awburst (),
    .wr_axi_awcache (),
    .wr_axi_awprot  (),
    .wr_axi_awvalid (),
    .wr_axi_awready (1'b0),
    .wr_axi_wdata   (),
    .wr_axi_wstrb   (),
    .wr_axi_wlast   (),
    .wr_axi_wvalid  (),
    .wr_axi_wready  (1'b0),
    .wr_axi_bid     (4'h0),
    .wr_axi_bresp   (2'b00),
    .wr_axi_bvalid  (1'b0),
    .wr_axi_bready  (),
    .imu_valid      (1'b0),
    .imu_ready      (),
    .imu_data       (128'h0),
    .ring_in_valid  (1'b0),
    .ring_in_data   (8'h00),
    .ring_out_valid (),
    .ring_out_data  (),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // -------------------------------------------------------------------------
  // Shift
  // -------------------------------------------------------------------------

  // Each line of the pattern file is one cycle's scan_in byte in hex. Each line of the response
  // is scan_out in the middle of a cycle, after that cycle's rising edge.
  initial begin
    string pattern_file;
    string response_file;
    int pattern;
    int response;
    int cycles;
    logic [7:0] bits;

    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("response=%s", response_file)) begin
      $display("SCAN ERROR: +pattern=FILE and +response=FILE are needed");
      $finish;
    end
    pattern = $fopen(pattern_file, "r");
    response = $fopen(response_file, "w");
    if (pattern == 0 || response == 0) begin
      $display("SCAN ERROR: cannot open %s or %s", pattern_file, response_file);
      $finish;
    end

    clk = 1'b0;
    scan_in = 8'h00;
    cycles = 0;
    while ($fscanf(pattern, "%h\n", bits) == 1) begin
      scan_in = bits;
      #(PERIOD_NS / 2.0);
      clk = 1'b1;
      #(PERIOD_NS / 4.0);
      $fdisplay(response, "%02h", scan_out);
      #(PERIOD_NS / 4.0);
      clk = 1'b0;
      cycles++;
    end
    $fclose(pattern);
    $fclose(response);
    $display("SCAN DONE %0d cycles", cycles);
    $finish;
  end

endmodule
