// ===========================================================================
// ring_master.sv : register ring master and answer checks
// ===========================================================================

`timescale 1ns / 1ps

module ring_master #(
  parameter logic [7:0] NODE_ID      = 8'h5A,
  parameter int         ANSWER_LIMIT = 2000
) (
  input  logic       ring_clk,
  input  logic       reset_quiet,
  output logic       ring_in_valid,
  output logic [7:0] ring_in_data,
  input  logic       ring_out_valid,
  input  logic [7:0] ring_out_data
);

  localparam logic [7:0] WRITE_BIT    = 8'h80;
  localparam logic [7:0] RESPONSE_BIT = 8'h40;
  localparam logic [7:0] REFUSED_BIT  = 8'h20;

  int errors = 0;
  bit armed = 1'b0;          // set once the ring reset has acted
  int accesses = 0;
  int refusals = 0;
  longint unsigned ring_cycle = 0;

  // Packets returned by the ring, byte 0 in bits 7:0
  logic [47:0] returned [$];
  longint unsigned returned_cycle [$];
  logic [47:0] collecting;
  int collected = 0;

  // Last byte of the packet most recently sent
  longint unsigned sent_cycle = 0;
  realtime sent_time = 0;
  bit sending_last = 1'b0;

  initial begin
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
  end

  function automatic void fail(input string message);
    errors++;
    $display("ERROR %0d ns ring: %s", $time, message);
  endfunction

  // -------------------------------------------------------------------------
  // Returned packets
  // -------------------------------------------------------------------------

  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;

    if (reset_quiet && ring_out_valid !== 1'b0)
      fail("ring_out_valid not low while the ring node is in reset");

    if (reset_quiet) begin
      armed = 1'b1;
      collected = 0;
    end else if (!armed) begin
      collected = 0;
    end else if (ring_out_valid === 1'b1) begin
      if (collected < 6)
        collecting[8*collected +: 8] = ring_out_data;
      collected++;
      if (collected == 7)
        fail("answer longer than six bytes");
    end else begin
      if ($isunknown(ring_out_valid))
        fail("ring_out_valid unknown");
      if (collected == 6) begin
        returned.push_back(collecting);
        returned_cycle.push_back(ring_cycle);
      end else if (collected > 0 && collected < 6) begin
        fail($sformatf("answer of %0d bytes", collected));
      end
      collected = 0;
    end
  end

  // -------------------------------------------------------------------------
  // Sending
  // -------------------------------------------------------------------------

  // Inputs change one step after the edge, so that no simulator can race them
  // with the node's sampling.
  localparam realtime DRIVE_DELAY = 1.0;

  // Sends bytes on consecutive cycles, then one idle cycle
  task automatic send_bytes(input logic [7:0] bytes [], input bit idle_after = 1'b1);
    sending_last = 1'b0;
    foreach (bytes[i]) begin
      @(posedge ring_clk);
      #(DRIVE_DELAY);
      ring_in_valid = 1'b1;
      ring_in_data = bytes[i];
    end
    sent_cycle = ring_cycle;
    sent_time = $realtime;
    sending_last = 1'b1;
    if (idle_after) begin
      @(posedge ring_clk);
      #(DRIVE_DELAY);
      ring_in_valid = 1'b0;
      ring_in_data = 8'h00;
    end
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(posedge ring_clk);
      #(DRIVE_DELAY);
      ring_in_valid = 1'b0;
      ring_in_data = 8'h00;
    end
  endtask

  function automatic logic [47:0] packet(input logic [7:0] node, input logic [7:0] control,
                                         input logic [31:0] data);
    return {data, control, node};
  endfunction

  task automatic send_packet(input logic [47:0] value);
    logic [7:0] bytes [];
    bytes = new[6];
    foreach (bytes[i]) bytes[i] = value[8*i +: 8];
    send_bytes(bytes);
  endtask

  // Waits for the next returned packet
  task automatic take_answer(output logic [47:0] value, output bit timed_out);
    int waited = 0;
    timed_out = 1'b0;
    while (returned.size() == 0 && waited < ANSWER_LIMIT) begin
      @(posedge ring_clk);
      waited++;
    end
    if (returned.size() == 0) begin
      timed_out = 1'b1;
      value = '0;
    end else begin
      value = returned.pop_front();
      void'(returned_cycle.pop_front());
    end
  endtask

  function automatic void expect_no_stray();
    if (returned.size() != 0) begin
      fail($sformatf("%0d packets returned that no request asked for, first %h",
                     returned.size(), returned[0]));
      returned.delete();
      returned_cycle.delete();
    end
  endfunction

  // -------------------------------------------------------------------------
  // Register access
  // -------------------------------------------------------------------------

  // One access, checked against the packet rules; refused tells the REFUSED bit.
  // Callers hand the access to one serving process, so that its steps exist once.
  bit          request_pending = 1'b0;
  bit          request_write;
  logic [4:0]  request_index;
  logic [31:0] request_data;
  logic [31:0] answer_data;
  bit          answer_refused;
  bit          answer_taken;

  task automatic access(input bit write, input logic [4:0] index, input logic [31:0] wdata,
                        output logic [31:0] rdata, output bit refused, output bit answered);
    request_write = write;
    request_index = index;
    request_data = wdata;
    request_pending = 1'b1;
    wait (!request_pending);
    rdata = answer_data;
    refused = answer_refused;
    answered = answer_taken;
  endtask

  initial begin
    forever begin
      logic [47:0] answer;
      logic [7:0] control;
      bit timed_out;

      wait (request_pending);
      expect_no_stray();
      control = {request_write, 2'b00, request_index};
      send_packet(packet(NODE_ID, control, request_data));
      take_answer(answer, timed_out);
      accesses++;
      answer_taken = !timed_out;
      answer_refused = 1'b0;
      answer_data = answer[47:16];

      if (timed_out) begin
        fail($sformatf("no answer to %s of register %0d", request_write ? "write" : "read",
                       request_index));
      end else begin
        if (answer[7:0] !== NODE_ID)
          fail($sformatf("answer node %h, sent %h", answer[7:0], NODE_ID));
        if (answer[15:8] & RESPONSE_BIT) begin
          answer_refused = (answer[15:8] & REFUSED_BIT) != 0;
          if ({answer[15], answer[12:8]} !== {request_write, request_index})
            fail($sformatf("answer control %h to request control %h", answer[15:8], control));
        end else begin
          fail($sformatf("answer control %h lacks RESPONSE", answer[15:8]));
        end
        if ((request_write || answer_refused) && answer[47:16] !== request_data)
          fail($sformatf("%s answer carries %h, request carried %h",
                         answer_refused ? "refused" : "write", answer[47:16], request_data));
        if (answer_refused)
          refusals++;
      end
      request_pending = 1'b0;
    end
  end

  // Sends a packet that the node must pass on unchanged
  task automatic pass_through(input logic [47:0] value);
    logic [47:0] answer;
    bit timed_out;
    expect_no_stray();
    send_packet(value);
    take_answer(answer, timed_out);
    if (timed_out)
      fail($sformatf("packet %h was not passed on", value));
    else if (answer !== value)
      fail($sformatf("packet %h came back as %h", value, answer));
  endtask

endmodule
