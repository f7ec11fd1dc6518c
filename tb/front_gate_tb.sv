// ===========================================================================
// front_gate_tb.sv : front clock gate shut while idle, open for a frame
// ===========================================================================

`timescale 1ns / 1ps

// Path to the block's units, which the derivative's wrapper holds as u_core
`ifdef ISLANDER_EIS_L4
  `define CORE dut.u_core
`else
  `define CORE dut
`endif

module front_gate_tb;

  localparam logic [7:0] NODE_ID = 8'h5A;
  localparam int STATUS          = 2;
  localparam int CONTROL         = 1;
  localparam logic [31:0] START  = 32'h1;
  localparam logic [31:0] IDLE   = 32'h40;
  localparam logic [31:0] DONE   = 32'h08;

  localparam int    SETTLE_CYCLES = 200;
  localparam int    IDLE_CYCLES   = 2000;
  localparam string CASE_NAME     = "rot000";

  logic         clk;
  logic         ring_clk;
  logic         rst_n;
  logic         ring_rst_n;

  logic [31:0]  rd_axi_araddr;
  logic         rd_axi_arvalid;
  logic         rd_axi_arready;
  logic [3:0]   rd_axi_rid;
  logic [127:0] rd_axi_rdata;
  logic [1:0]   rd_axi_rresp;
  logic         rd_axi_rlast;
  logic         rd_axi_rvalid;
  logic         rd_axi_rready;
  logic [31:0]  wr_axi_awaddr;
  logic [7:0]   wr_axi_awlen;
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
  logic         ring_in_valid;
  logic [7:0]   ring_in_data;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;

  bench_clocks u_clocks (
    .clk      (clk),
    .ring_clk (ring_clk)
  );

  // The IMU stays silent and the case uses manual roll, so no roll query opens the gate.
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
    .rd_axi_araddr  (rd_axi_araddr),
    .rd_axi_arlen   (),
    .rd_axi_arsize  (),
    .rd_axi_arburst (),
    .rd_axi_arcache (),
    .rd_axi_arprot  (),
    .rd_axi_arvalid (rd_axi_arvalid),
    .rd_axi_arready (rd_axi_arready),
    .rd_axi_rid     (rd_axi_rid),
    .rd_axi_rdata   (rd_axi_rdata),
    .rd_axi_rresp   (rd_axi_rresp),
    .rd_axi_rlast   (rd_axi_rlast),
    .rd_axi_rvalid  (rd_axi_rvalid),
    .rd_axi_rready  (rd_axi_rready),
    .wr_axi_awid    (),
    .wr_axi_awaddr  (wr_axi_awaddr),
    .wr_axi_awlen   (wr_axi_awlen),
    .wr_axi_awsize  (),
    .wr_axi_awburst (),
    .wr_axi_awcache (),
    .wr_axi_awprot  (),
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
    .imu_valid      (1'b0),
    .imu_ready      (),
    .imu_data       (128'h0),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_in        (8'h00),
    .scan_out       ()
  );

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

  // The ring master arms on a ring reset of at least four edges
  logic ring_reset_quiet = 1'b0;
  int   ring_low_edges = 0;

  always @(posedge ring_clk) begin
    ring_low_edges = ring_rst_n ? 0 : ring_low_edges + 1;
    ring_reset_quiet <= ring_low_edges >= 4;
  end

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

  // -------------------------------------------------------------------------
  // Front clock edges by phase
  // -------------------------------------------------------------------------

  typedef enum int {IN_RESET, SETTLING, IDLE_AFTER_RESET, STARTING, IN_FRAME, ENDING,
                    IDLE_AFTER_FRAME, PHASES} phase_t;

  phase_t phase = SETTLING;
  longint unsigned front_edges = 0;
  longint unsigned edges_seen = 0;
  int cycles [PHASES];
  int clocked [PHASES];

  // Frame window, from the START write's answer to the last write response
  int frame_cycles = 0;
  int frame_clocked = 0;
  int responses = 0;
  int reads = 0;

  always @(posedge `CORE.u_front_gate.gated_clk) front_edges++;

  // Each clk cycle is judged at its falling edge, by whether the front clock rose in it
  always @(negedge clk) begin
    automatic bit rose = front_edges != edges_seen;
    edges_seen = front_edges;
    cycles[phase]++;
    if (rose) clocked[phase]++;
  end

  always @(posedge clk) begin
    if (phase == IN_FRAME && rd_axi_arvalid === 1'b1 && rd_axi_arready === 1'b1)
      reads++;
    if (phase == IN_FRAME && wr_axi_bvalid === 1'b1 && wr_axi_bready === 1'b1) begin
      responses++;
      frame_cycles = cycles[IN_FRAME];
      frame_clocked = clocked[IN_FRAME];
    end
  end

  // -------------------------------------------------------------------------
  // Register access
  // -------------------------------------------------------------------------

  int errors = 0;

  task automatic miss(input string text);
    errors++;
    $display("MISS  %s", text);
  endtask

  task automatic reg_access(input bit write, input int index, input logic [31:0] value,
                            output logic [31:0] rdata);
    bit refused;
    bit answered;
    u_ring.access(write, 5'(index), value, rdata, refused, answered);
    if (!answered || refused)
      miss($sformatf("%s of register %0d %s", write ? "write" : "read", index,
                     answered ? "refused" : "unanswered"));
  endtask

  function automatic string case_file(input string file);
`ifdef ISLANDER_EIS_L4
    return $sformatf("tests/cases/l4/%s/%s", CASE_NAME, file);
`else
    return $sformatf("tests/cases/%s/%s", CASE_NAME, file);
`endif
  endfunction

  task automatic program_case();
    logic [39:0] case_regs [64];
    logic [31:0] rdata;
    case_regs[0] = '0;
    $readmemh(case_file("regs.hex"), case_regs);
    if (case_regs[0] == 0) miss($sformatf("no register writes in %s", case_file("regs.hex")));
    for (int n = 1; n <= int'(case_regs[0]); n++)
      reg_access(1'b1, int'(case_regs[n][39:32]), case_regs[n][31:0], rdata);
    u_memory.load_source(case_file("source.hex"));
  endtask

  // -------------------------------------------------------------------------
  // Checks
  // -------------------------------------------------------------------------

  task automatic expect_shut(input phase_t which, input string name);
    $display("front clock %s: rose in %0d of %0d cycles", name, clocked[which], cycles[which]);
    if (cycles[which] < IDLE_CYCLES)
      miss($sformatf("front clock %s: only %0d cycles seen", name, cycles[which]));
    if (clocked[which] != 0)
      miss($sformatf("front clock %s: rose in %0d of %0d cycles", name, clocked[which], cycles[which]));
  endtask

  task automatic expect_open(input string name, input int seen, input int rose);
    $display("front clock %s: rose in %0d of %0d cycles", name, rose, seen);
    if (seen == 0 || rose != seen)
      miss($sformatf("front clock %s: rose in %0d of %0d cycles", name, rose, seen));
  endtask

  // -------------------------------------------------------------------------
  // Sequence
  // -------------------------------------------------------------------------

  initial begin
    logic [31:0] status;
    int mismatches;
    real period_ns = 0.943;
    void'($value$plusargs("period_ns=%f", period_ns));

    fork
      begin
        #200.0e3;
        miss($sformatf("watchdog expired in phase %s", phase.name()));
        $display("FRONT GATE FAIL");
        $finish;
      end
    join_none

    // reset, counted once the synchronizer has passed it on
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (4) @(posedge clk);
    phase = IN_RESET;
    repeat (4) @(posedge ring_clk);
    #2.5;
    ring_rst_n = 1'b1;
    repeat (20) @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b1;

    // the synchronizer's two edges and the tag sweep, then idle with register writes
    phase = SETTLING;
    repeat (SETTLE_CYCLES) @(posedge clk);
    phase = IDLE_AFTER_RESET;
    repeat (IDLE_CYCLES) @(posedge clk);
    program_case();
    u_memory.expect_writes(case_file("expect.hex"), 1'b0);

    phase = STARTING;
    reg_access(1'b1, CONTROL, START, status);
    phase = IN_FRAME;
    do reg_access(1'b0, STATUS, 32'h0, status);
    while (!(status & IDLE) && errors == 0);
    phase = ENDING;
    if (status !== (IDLE | DONE))
      miss($sformatf("STATUS %h at the end of the frame", status));
    u_memory.compare(CASE_NAME, mismatches);
    if (mismatches != 0 || u_memory.errors != 0 || u_ring.errors != 0)
      miss($sformatf("%s: %0d bytes differ, %0d memory and %0d ring errors", CASE_NAME, mismatches,
                     u_memory.errors, u_ring.errors));

    // idle after the frame, with a register read in it
    phase = IDLE_AFTER_FRAME;
    repeat (IDLE_CYCLES / 2) @(posedge clk);
    reg_access(1'b0, STATUS, 32'h0, status);
    repeat (IDLE_CYCLES / 2) @(posedge clk);
    @(negedge clk);

    $display("%s: %0d reads, %0d write responses", CASE_NAME, reads, responses);
    if (reads == 0 || responses == 0)
      miss($sformatf("%s: %0d reads and %0d write responses in the frame", CASE_NAME, reads, responses));
    expect_open("in reset", cycles[IN_RESET], clocked[IN_RESET]);
    expect_shut(IDLE_AFTER_RESET, "idle after reset");
    expect_open("in the frame", frame_cycles, frame_clocked);
    expect_shut(IDLE_AFTER_FRAME, "idle after the frame");

    if (errors == 0)
      $display("FRONT GATE PASS");
    else
      $display("FRONT GATE FAIL");
    $finish;
  end

endmodule
