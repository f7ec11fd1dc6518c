// ===========================================================================
// axi_read_checker.sv : AXI4 read master rules and expected reads
// ===========================================================================

`timescale 1ns / 1ps

module axi_read_checker #(
  parameter int ENTRIES         = 8192,
  parameter int MAX_OUTSTANDING = 64
) (
  input  logic         clk,
  input  logic         reset_any,
  input  logic         reset_quiet,
  input  logic [3:0]   arid,
  input  logic [31:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  input  logic [3:0]   arcache,
  input  logic [2:0]   arprot,
  input  logic         arvalid,
  input  logic         arready,
  input  logic         rvalid,
  input  logic         rready
);

  int errors = 0;
  bit armed = 1'b0;          // set once the first reset has acted
  bit quiet = 1'b0;          // no new read may be presented
  bit expecting = 1'b0;      // reads are checked against the expected list
  int expected_count [logic [31:0]];
  int reads = 0;             // AR handshakes since the pass began
  int outstanding = 0;
  int peak_outstanding = 0;
  longint unsigned cycle = 0;
  longint unsigned first_read_cycle = 0;

  logic        last_valid = 1'b0;
  logic        last_ready = 1'b0;
  logic [63:0] last_payload;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20)
      $display("ERROR %0d ns read master: %s", $time, message);
  endfunction

  // Loads a pass's read beats; unlisted addresses and repeats are errors
  function automatic void expect_reads(input string file);
    logic [47:0] entries [ENTRIES];
    int count;
    entries[0] = '0;
    $readmemh(file, entries);
    count = int'(entries[0]);
    expected_count.delete();
    for (int n = 1; n <= count; n++)
      expected_count[entries[n][47:16]] = int'(entries[n][15:0]);
    reads = 0;
    peak_outstanding = 0;
    expecting = 1'b1;
  endfunction

  // Every expected beat must have been read
  function automatic void reads_complete(input string what);
    int missing = 0;
    foreach (expected_count[address]) begin
      if (expected_count[address] != 0) begin
        missing += expected_count[address];
        if (missing <= 4)
          fail($sformatf("%s: address %h read %0d times fewer than expected", what, address,
                         expected_count[address]));
      end
    end
    if (missing > 0)
      fail($sformatf("%s: %0d expected read beats never read", what, missing));
  endfunction

  function automatic void stop_expecting();
    expecting = 1'b0;
    expected_count.delete();
  endfunction

  always @(posedge clk) begin
    automatic logic [63:0] payload = {arid, araddr, arlen, arsize, arburst, arcache, arprot};
    automatic bit presented_before = last_valid && !last_ready;
    cycle <= cycle + 1;

    if (reset_quiet) begin
      armed = 1'b1;
      if (arvalid !== 1'b0) fail("rd_axi_arvalid not low in reset");
      if (rready !== 1'b0) fail("rd_axi_rready not low in reset");
    end

    if (reset_any) begin
      outstanding = 0;
    end else if (armed) begin
      if ($isunknown({arvalid, rready}))
        fail("rd_axi_arvalid or rd_axi_rready unknown");

      // handshake rules
      if (presented_before && arvalid !== 1'b1)
        fail("rd_axi_arvalid fell before rd_axi_arready");
      if (presented_before && arvalid === 1'b1 && payload !== last_payload)
        fail($sformatf("read address changed while waiting, %h to %h", last_payload[60:29],
                       araddr));

      // fixed fields of a single beat
      if (arvalid === 1'b1) begin
        if (arid !== 4'h0 || arlen !== 8'h00 || arsize !== 3'd4 || arburst !== 2'b01
            || arcache !== 4'b0011 || arprot !== 3'b000)
          fail($sformatf("read fields id %h len %h size %h burst %h cache %h prot %h",
                         arid, arlen, arsize, arburst, arcache, arprot));
        if (araddr[3:0] !== 4'h0)
          fail($sformatf("read address %h not on a beat", araddr));
        if (!presented_before && quiet)
          fail($sformatf("read of %h presented when none may be issued", araddr));
      end

      if (rvalid === 1'b1 && rready === 1'b1) begin
        if (outstanding == 0)
          fail("read beat taken with no read outstanding");
        else
          outstanding--;
      end

      if (arvalid === 1'b1 && arready === 1'b1) begin
        if (reads == 0) first_read_cycle = cycle;
        reads++;
        outstanding++;
        if (outstanding > peak_outstanding) peak_outstanding = outstanding;
        if (outstanding > MAX_OUTSTANDING)
          fail($sformatf("%0d reads outstanding", outstanding));
        if (expecting) begin
          if (!expected_count.exists(araddr))
            fail($sformatf("read of %h, which the pass does not need", araddr));
          else if (expected_count[araddr] == 0)
            fail($sformatf("read of %h once more than the pass needs", araddr));
          else
            expected_count[araddr]--;
        end
      end
    end

    last_valid = (arvalid === 1'b1) && !reset_any;
    last_ready = arready === 1'b1;
    last_payload = payload;
  end

endmodule
