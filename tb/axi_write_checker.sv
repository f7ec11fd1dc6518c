// ===========================================================================
// axi_write_checker.sv : AXI4 write master rules and expected bursts
// ===========================================================================

`timescale 1ns / 1ps

module axi_write_checker #(
  parameter int ENTRIES         = 4096,
  parameter int MAX_OUTSTANDING = 16
) (
  input  logic         clk,
  input  logic         reset_any,
  input  logic         reset_quiet,
  input  logic [3:0]   awid,
  input  logic [31:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic [2:0]   awsize,
  input  logic [1:0]   awburst,
  input  logic [3:0]   awcache,
  input  logic [2:0]   awprot,
  input  logic         awvalid,
  input  logic         awready,
  input  logic [127:0] wdata,
  input  logic [15:0]  wstrb,
  input  logic         wlast,
  input  logic         wvalid,
  input  logic         wready,
  input  logic         bvalid,
  input  logic         bready
);

  int errors = 0;
  bit armed = 1'b0;
  bit quiet = 1'b0;          // no new burst may be presented
  bit expecting = 1'b0;
  bit aborting = 1'b0;       // beats first presented from now on carry no strobes
  longint unsigned abort_cycle = 0;

  logic [103:0] expected [ENTRIES];
  int expected_bursts = 0;

  int addresses_presented = 0;
  int addresses_accepted = 0;
  int bursts_sent = 0;       // W bursts whose last beat was taken
  int beat = 0;              // beat of the current W burst
  int responses = 0;
  int zero_strobe_beats = 0;
  int burst_length [$];      // lengths of presented bursts not yet sent
  longint unsigned cycle = 0;
  longint unsigned address_cycle [$];
  longint unsigned last_response_cycle = 0;
  longint unsigned beat_presented_cycle = 0;

  logic         last_aw_valid = 1'b0;
  logic         last_aw_ready = 1'b0;
  logic [52:0]  last_aw_payload;
  logic         last_w_valid = 1'b0;
  logic         last_w_ready = 1'b0;
  logic [144:0] last_w_payload;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20)
      $display("ERROR %0d ns write master: %s", $time, message);
  endfunction

  function automatic void expect_bursts(input string file);
    expected[0] = '0;
    $readmemh(file, expected);
    expected_bursts = int'(expected[0]);
    addresses_presented = 0;
    addresses_accepted = 0;
    bursts_sent = 0;
    responses = 0;
    zero_strobe_beats = 0;
    address_cycle.delete();
    burst_length.delete();
    beat = 0;
    aborting = 1'b0;
    expecting = 1'b1;
  endfunction

  function automatic void bursts_complete(input string what);
    if (addresses_accepted != expected_bursts || bursts_sent != expected_bursts
        || responses != expected_bursts)
      fail($sformatf("%s: %0d addresses, %0d bursts and %0d responses, expected %0d", what,
                     addresses_accepted, bursts_sent, responses, expected_bursts));
  endfunction

  function automatic void mark_abort();
    aborting = 1'b1;
    abort_cycle = cycle;
  endfunction

  function automatic void stop_expecting();
    expecting = 1'b0;
  endfunction

  always @(posedge clk) begin
    automatic logic [52:0] aw_payload = {awid, awaddr, awlen, awsize, awburst, awcache, awprot};
    automatic logic [144:0] w_payload = {wdata, wstrb, wlast};
    automatic bit aw_waiting = last_aw_valid && !last_aw_ready;
    automatic bit w_waiting = last_w_valid && !last_w_ready;
    cycle <= cycle + 1;

    if (reset_quiet) begin
      armed = 1'b1;
      if (awvalid !== 1'b0) fail("wr_axi_awvalid not low in reset");
      if (wvalid !== 1'b0) fail("wr_axi_wvalid not low in reset");
      if (bready !== 1'b0) fail("wr_axi_bready not low in reset");
    end

    if (reset_any) begin
      burst_length.delete();
      beat = 0;
      addresses_presented = addresses_accepted;
    end else if (armed) begin
      if ($isunknown({awvalid, wvalid, bready}))
        fail("wr_axi_awvalid, wr_axi_wvalid or wr_axi_bready unknown");
      if (bready !== 1'b1)
        fail("wr_axi_bready low out of reset");

      // handshake rules
      if (aw_waiting && awvalid !== 1'b1)
        fail("wr_axi_awvalid fell before wr_axi_awready");
      if (aw_waiting && awvalid === 1'b1 && aw_payload !== last_aw_payload)
        fail("write address changed while waiting");
      if (w_waiting && wvalid !== 1'b1)
        fail("wr_axi_wvalid fell before wr_axi_wready");
      if (w_waiting && wvalid === 1'b1 && w_payload !== last_w_payload)
        fail("write data changed while waiting");

      // burst address
      if (awvalid === 1'b1) begin
        if (awid !== 4'h0 || awsize !== 3'd4 || awburst !== 2'b01 || awcache !== 4'b0011
            || awprot !== 3'b000 || awlen > 8'd3)
          fail($sformatf("write fields id %h len %h size %h burst %h cache %h prot %h",
                         awid, awlen, awsize, awburst, awcache, awprot));
        if (awaddr[3:0] !== 4'h0)
          fail($sformatf("write address %h not on a beat", awaddr));
        if (32'(awaddr[11:0]) + 32'(16 * (int'(awlen) + 1)) > 32'd4096)
          fail($sformatf("burst at %h of %0d beats crosses a 4 KB page", awaddr, awlen + 1));
        if (!aw_waiting) begin
          addresses_presented++;
          burst_length.push_back(int'(awlen) + 1);
          if (quiet || aborting)
            fail($sformatf("burst at %h presented when none may be issued", awaddr));
        end
      end

      // data beats follow a presented address
      if (wvalid === 1'b1 && !w_waiting) begin
        beat_presented_cycle = cycle;
        if (burst_length.size() == 0)
          fail("write beat presented before its burst address");
      end

      if (awvalid === 1'b1 && awready === 1'b1) begin
        address_cycle.push_back(cycle);
        if (expecting) begin
          if (addresses_accepted >= expected_bursts)
            fail($sformatf("burst at %h beyond the %0d of the pass", awaddr, expected_bursts));
          else if (awaddr !== expected[addresses_accepted + 1][103:72]
                   || awlen !== expected[addresses_accepted + 1][71:64])
            fail($sformatf("burst %0d at %h of %0d beats, expected %h of %0d beats",
                           addresses_accepted, awaddr, awlen + 1,
                           expected[addresses_accepted + 1][103:72],
                           expected[addresses_accepted + 1][71:64] + 1));
        end
        addresses_accepted++;
        if (addresses_accepted - responses > MAX_OUTSTANDING)
          fail($sformatf("%0d bursts without a response", addresses_accepted - responses));
      end

      if (wvalid === 1'b1 && wready === 1'b1 && burst_length.size() > 0) begin
        automatic bit final_beat = beat == burst_length[0] - 1;
        if (wlast !== final_beat)
          fail($sformatf("wr_axi_wlast %b on beat %0d of a %0d-beat burst", wlast, beat,
                         burst_length[0]));
        if (aborting && beat_presented_cycle >= abort_cycle) begin
          if (wstrb !== 16'h0000)
            fail($sformatf("beat %0d of burst %0d sent after the abort with strobes %h", beat,
                           bursts_sent, wstrb));
        end else if (expecting && bursts_sent < expected_bursts) begin
          automatic logic [15:0] strobe = expected[bursts_sent + 1][16*beat +: 16];
          if (wstrb !== strobe)
            fail($sformatf("beat %0d of burst %0d has strobes %h, expected %h", beat,
                           bursts_sent, wstrb, strobe));
        end
        if (wstrb === 16'h0000) zero_strobe_beats++;
        beat++;
        if (final_beat) begin
          void'(burst_length.pop_front());
          bursts_sent++;
          beat = 0;
        end
      end

      if (bvalid === 1'b1 && bready === 1'b1) begin
        responses++;
        last_response_cycle = cycle;
        if (responses > addresses_accepted)
          fail("write response with no burst open");
      end
    end

    last_aw_valid = (awvalid === 1'b1) && !reset_any;
    last_aw_ready = awready === 1'b1;
    last_aw_payload = aw_payload;
    last_w_valid = (wvalid === 1'b1) && !reset_any;
    last_w_ready = wready === 1'b1;
    last_w_payload = w_payload;
  end

endmodule
