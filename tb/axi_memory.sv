// ===========================================================================
// axi_memory.sv : AXI4 memory model with set latency and stalls
// ===========================================================================

`timescale 1ns / 1ps

module axi_memory #(
  parameter int WORDS   = 1 << 16,
  parameter int ENTRIES = 4096
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [31:0]  araddr,
  input  logic         arvalid,
  output logic         arready,
  output logic [3:0]   rid,
  output logic [127:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,
  output logic         rvalid,
  input  logic         rready,

  input  logic [31:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic         awvalid,
  output logic         awready,
  input  logic [127:0] wdata,
  input  logic [15:0]  wstrb,
  input  logic         wlast,
  input  logic         wvalid,
  output logic         wready,
  output logic [3:0]   bid,
  output logic [1:0]   bresp,
  output logic         bvalid,
  input  logic         bready
);

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  // -------------------------------------------------------------------------
  // Settings, changed by the tests between and during passes
  // -------------------------------------------------------------------------

  int read_latency   = 128;   // cycles from AR handshake to the first cycle of R
  int read_interval  = 1;     // cycles from one R beat to the next, at least
  int read_limit     = 64;    // reads accepted and not yet returned
  int write_latency  = 8;     // cycles from the last W beat to B
  int ar_stall       = 0;     // percent of cycles with a ready or valid withheld
  int r_stall        = 0;
  int aw_stall       = 0;
  int w_stall        = 0;
  int b_stall        = 0;
  bit hold_r         = 1'b0;  // no R beat while set
  bit hold_w         = 1'b0;  // wready low while set
  bit hold_w_next    = 1'b0;  // sets hold_w after the first beat of a 3- or 4-beat burst
  int read_error[$];          // read numbers answered with SLVERR
  int write_error[$];         // burst numbers answered with SLVERR

  // -------------------------------------------------------------------------
  // Contents and expectations
  // -------------------------------------------------------------------------

  logic [127:0] mem [WORDS];
  logic [127:0] expected [WORDS];
  logic [127:0] alternative [WORDS];
  logic [15:0]  loose [WORDS];

  int errors = 0;
  longint unsigned cycle = 0;

  function automatic logic [127:0] background(input int index);
    logic [31:0] i;
    i = index;
    return {i * 32'h9E3779B9 ^ 32'hC3A55A3C, i * 32'h85EBCA6B, ~i * 32'h27D4EB2F,
            i ^ 32'h1B873593};
  endfunction

  initial begin
    for (int i = 0; i < WORDS; i++) begin
      mem[i] = background(i);
      expected[i] = mem[i];
      alternative[i] = '0;
      loose[i] = '0;
    end
  end

  function automatic void fail(input string message);
    errors++;
    $display("ERROR %0d ns memory: %s", $time, message);
  endfunction

  // Source beats go into the memory and into the expected image alike
  function automatic void load_source(input string file);
    $readmemh(file, mem);
    $readmemh(file, expected);
  endfunction

  // Destination words of a pass: strict, or either old or new after a cut pass
  function automatic void apply_writes(input string file, input bit cut);
    logic [175:0] entries [ENTRIES];
    int count;
    int index;
    logic [15:0] strobe;
    logic [127:0] data;
    entries[0] = '0;
    $readmemh(file, entries);
    count = int'(entries[0]);
    for (int n = 1; n <= count; n++) begin
      index = int'(entries[n][175:144]);
      strobe = entries[n][143:128];
      data = entries[n][127:0];
      for (int b = 0; b < 16; b++) begin
        if (!strobe[b]) continue;
        if (cut) begin
          alternative[index][8*b +: 8] = data[8*b +: 8];
          loose[index][b] = 1'b1;
        end else begin
          expected[index][8*b +: 8] = data[8*b +: 8];
          loose[index][b] = 1'b0;
        end
      end
    end
  endfunction

  // Compares every byte with the expected image
  function automatic int compare_all(input string what);
    int mismatches = 0;
    for (int i = 0; i < WORDS; i++) begin
      if (mem[i] === expected[i]) continue;
      for (int b = 0; b < 16; b++) begin
        logic [7:0] seen;
        seen = mem[i][8*b +: 8];
        if (seen === expected[i][8*b +: 8]) continue;
        if (loose[i][b] && seen === alternative[i][8*b +: 8]) continue;
        mismatches++;
        if (mismatches <= 8)
          fail($sformatf("%s: byte %h holds %h, expected %h", what, 16 * i + b, seen,
                         expected[i][8*b +: 8]));
      end
    end
    if (mismatches > 8)
      fail($sformatf("%s: %0d bytes differ in all", what, mismatches));
    return mismatches;
  endfunction

  // Requests run in one serving process, so that their loops exist once
  bit    request_pending = 1'b0;
  bit    request_compare;
  bit    request_cut;
  string request_text;
  int    request_result;

  task automatic expect_writes(input string file, input bit cut);
    request_compare = 1'b0;
    request_text = file;
    request_cut = cut;
    request_pending = 1'b1;
    wait (!request_pending);
  endtask

  task automatic compare(input string what, output int mismatches);
    request_compare = 1'b1;
    request_text = what;
    request_pending = 1'b1;
    wait (!request_pending);
    mismatches = request_result;
  endtask

  initial begin
    forever begin
      wait (request_pending);
      if (request_compare)
        request_result = compare_all(request_text);
      else
        apply_writes(request_text, request_cut);
      request_pending = 1'b0;
    end
  end

  // -------------------------------------------------------------------------
  // Read channels
  // -------------------------------------------------------------------------

  logic [31:0] read_address [$];
  longint unsigned read_due [$];
  logic [1:0] read_response [$];
  int reads_accepted = 0;
  int reads_returned = 0;
  int read_gap = 0;

  function automatic bit chance(input int percent);
    return percent > 0 && int'($urandom_range(99)) < percent;
  endfunction

  function automatic int outstanding_reads();
    return reads_accepted - reads_returned;
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      read_address.delete();
      read_due.delete();
      read_response.delete();
      reads_accepted <= 0;
      reads_returned <= 0;
      arready <= 1'b0;
      rvalid <= 1'b0;
      read_gap = 0;
    end else begin
      automatic int accepted = reads_accepted;
      automatic int returned = reads_returned;

      if (arvalid === 1'b1 && arready) begin
        automatic logic [1:0] response = OKAY;
        foreach (read_error[i])
          if (read_error[i] == accepted) response = SLVERR;
        if (araddr >= 32'(16 * WORDS)) response = DECERR;
        read_address.push_back(araddr);
        read_due.push_back(cycle + longint'(read_latency));
        read_response.push_back(response);
        accepted++;
      end

      if (rvalid && rready === 1'b1) begin
        returned++;
        rvalid <= 1'b0;
      end

      // next beat, held until taken
      if (read_gap > 0)
        read_gap--;
      if (!rvalid || rready === 1'b1) begin
        if (read_address.size() > 0 && read_due[0] <= cycle && !hold_r && read_gap == 0
            && !chance(r_stall)) begin
          automatic logic [31:0] address = read_address.pop_front();
          void'(read_due.pop_front());
          rresp <= read_response.pop_front();
          rdata <= (address < 32'(16 * WORDS)) ? mem[int'(address >> 4)] : '0;
          rvalid <= 1'b1;
          read_gap = read_interval - 1;
        end else begin
          rvalid <= 1'b0;
        end
      end

      reads_accepted <= accepted;
      reads_returned <= returned;
      arready <= (accepted - returned < read_limit) && !chance(ar_stall);
    end
  end

  assign rid = 4'h0;
  assign rlast = 1'b1;

  // -------------------------------------------------------------------------
  // Write channels
  // -------------------------------------------------------------------------

  logic [31:0] burst_address [$];
  int burst_beats [$];
  logic [127:0] beat_data [$];
  logic [15:0] beat_strobe [$];
  longint unsigned response_due [$];
  logic [1:0] response_code [$];
  int beat_in_burst = 0;
  int beats_taken = 0;       // beats of the current burst taken on W
  int bursts_accepted = 0;
  int bursts_written = 0;
  int responses_given = 0;

  function automatic int open_bursts();
    return bursts_accepted - responses_given;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      burst_address.delete();
      burst_beats.delete();
      beat_data.delete();
      beat_strobe.delete();
      response_due.delete();
      response_code.delete();
      beat_in_burst = 0;
      beats_taken = 0;
      bursts_accepted = 0;
      bursts_written = 0;
      responses_given = 0;
      awready <= 1'b0;
      wready <= 1'b0;
      bvalid <= 1'b0;
    end else begin
      if (awvalid === 1'b1 && awready) begin
        burst_address.push_back(awaddr);
        burst_beats.push_back(int'(awlen) + 1);
        bursts_accepted++;
      end
      if (wvalid === 1'b1 && wready) begin
        beat_data.push_back(wdata);
        beat_strobe.push_back(wstrb);
        if (hold_w_next && beats_taken == 0 && !wlast && burst_beats.size() > 0
            && burst_beats[0] - beat_in_burst >= 3) begin
          hold_w = 1'b1;
          hold_w_next = 1'b0;
        end
        beats_taken = wlast ? 0 : beats_taken + 1;
      end

      // Beats are written once their burst address is known
      while (burst_address.size() > 0 && beat_data.size() > 0) begin
        automatic logic [31:0] address = burst_address[0] + 32'(16 * beat_in_burst);
        automatic logic [127:0] data = beat_data.pop_front();
        automatic logic [15:0] strobe = beat_strobe.pop_front();
        if (address < 32'(16 * WORDS)) begin
          for (int b = 0; b < 16; b++)
            if (strobe[b]) mem[int'(address >> 4)][8*b +: 8] = data[8*b +: 8];
        end else if (strobe != 0) begin
          fail($sformatf("write outside the memory at %h", address));
        end
        beat_in_burst++;
        if (beat_in_burst == burst_beats[0]) begin
          automatic logic [1:0] response = OKAY;
          foreach (write_error[i])
            if (write_error[i] == bursts_written) response = SLVERR;
          void'(burst_address.pop_front());
          void'(burst_beats.pop_front());
          response_due.push_back(cycle + longint'(write_latency));
          response_code.push_back(response);
          bursts_written++;
          beat_in_burst = 0;
        end
      end

      if (bvalid && bready === 1'b1) begin
        responses_given++;
        bvalid <= 1'b0;
      end
      if (!bvalid || bready === 1'b1) begin
        if (response_due.size() > 0 && response_due[0] <= cycle && !chance(b_stall)) begin
          void'(response_due.pop_front());
          bresp <= response_code.pop_front();
          bvalid <= 1'b1;
        end else begin
          bvalid <= 1'b0;
        end
      end

      awready <= !chance(aw_stall);
      wready <= !hold_w && !chance(w_stall);
    end
  end

  assign bid = 4'h0;

endmodule
