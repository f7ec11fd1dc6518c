--- a/tb/islander_eis_tb.sv
+++ b/tb/islander_eis_tb.sv
@@ -185,6 +185,7 @@
   int   ring_high_edges = 100;
   int   ring_low_run = 0;
   longint unsigned clk_cycle = 0;
+  realtime clk_rise = 0;
 
   initial begin
     clk_reset_quiet = 1'b0;
@@ -194,6 +195,7 @@
 
   always @(posedge clk) begin
     clk_cycle <= clk_cycle + 1;
+    clk_rise = $realtime;
     if (!rst_n) begin
       clk_low_edges = clk_low_edges + 1;
       clk_high_edges = 0;
@@ -224,6 +226,13 @@
   // Memory, checkers and drivers
   // -------------------------------------------------------------------------
 
+  // Write responses pass a gate of the bench, which the abort race holds shut
+  logic memory_bvalid;
+  logic memory_bready;
+  bit   hold_b = 1'b0;
+  assign wr_axi_bvalid = memory_bvalid && !hold_b;
+  assign memory_bready = wr_axi_bready && !hold_b;
+
   // rst_n also resets the memory network's ports, as the integration requires.
   // The reset-entry check keeps the memory out of reset until the domain has
   // left it, and then resets the memory alone for one edge.
@@ -255,8 +264,8 @@
     .wready  (wr_axi_wready),
     .bid     (wr_axi_bid),
     .bresp   (wr_axi_bresp),
-    .bvalid  (wr_axi_bvalid),
-    .bready  (wr_axi_bready)
+    .bvalid  (memory_bvalid),
+    .bready  (memory_bready)
   );
 
   axi_read_checker u_read_checker (
@@ -426,7 +435,7 @@
 
   function automatic logic [31:0] reset_value(input int index);
     case (index)
-      ID:      return 32'h45495321;
+      ID:      return 32'h45495322;
       CAPABILITY: return 32'(LANES);
       STATUS:  return 32'h00000040;
       10:      return 32'h00010000;
@@ -571,14 +580,15 @@
   endtask
 
   // Polls STATUS until IDLE
-  task automatic wait_idle(output logic [31:0] status, input int limit_cycles = 100000);
+  task automatic wait_idle(output logic [31:0] status, input int limit_cycles = 100000,
+                           input string what = "");
     longint unsigned deadline = clk_cycle + longint'(limit_cycles);
     do begin
       reg_read(STATUS, status);
     end while (!(status & IDLE) && clk_cycle < deadline);
     if (!(status & IDLE))
-      fail($sformatf("%s: not idle after %0d cycles, STATUS %h", case_name, limit_cycles,
-                     status));
+      fail($sformatf("%s: not idle after %0d cycles, STATUS %h", what != "" ? what : case_name,
+                     limit_cycles, status));
   endtask
 
   task automatic check_memory(input string what);
@@ -1145,7 +1155,8 @@
   endfunction
 
   // -------------------------------------------------------------------------
-  // abort: DR-4 abort mid-burst, abort and restart, DR-3 new frames
+  // abort: DR-4 abort mid-burst, abort and restart, DR-3 new frames, ABORT
+  // against the last write response
   // -------------------------------------------------------------------------
 
   // Starts the loaded pass with R held, aborts after its first tile's reads
@@ -1242,6 +1253,7 @@
     run_pass("geo_b");
 
     run_fill_aborts();
+    run_race_aborts();
   endtask
 
   // Starts the loaded pass and writes ABORT so that its packet ends delay clk
@@ -1321,6 +1333,186 @@
   endtask
 
   // -------------------------------------------------------------------------
+  // ABORT against the last write response
+  // -------------------------------------------------------------------------
+
+  // ABORT takes effect about 94 ns after the ring edge before its packet at
+  // either clock, and the sweep reaches ten clk edges to each side of that.
+  localparam real RACE_EDGE_NS = 94.0;
+  localparam int  RACE_REACH   = 10;
+
+  // The ABORT's request crosses from ring_clk into clk, so the edge at which
+  // it acts moves with the phase of the two clocks. Every race therefore
+  // starts on a ring edge at the phase that the first race took, in the middle
+  // of a clk period. The ABORT packet follows on the next ring edge, and the
+  // spacing is counted in clk edges from the starting edge, so the sweep meets
+  // every clk edge once. Both clocks keep whole picoseconds, so that phase
+  // comes round again to within 7 ps in at most a few hundred ring edges.
+  realtime race_phase = -1.0;
+
+  task automatic align_ring_phase();
+    for (int edges = 0; edges < 2000; edges++) begin
+      realtime phase;
+      @(posedge ring_clk);
+      phase = $realtime - clk_rise;
+      if (race_phase < 0.0 && phase > clk_period_ns / 4.0 && phase < 3.0 * clk_period_ns / 4.0)
+        race_phase = phase;
+      if (race_phase >= 0.0 && phase > race_phase - 0.007 && phase < race_phase + 0.007)
+        return;
+    end
+    fail($sformatf("abort race: no ring edge at %0.3f ns into a clk period in 2000 edges",
+                   race_phase));
+  endtask
+
+  // Destination words of the loaded case
+  function automatic int output_rows();
+    return int'((case_register(DST_SIZE) >> 16) & 32'h1FFF);
+  endfunction
+
+  function automatic int output_beats();
+    return (int'(case_register(DST_SIZE) & 32'h1FFF) + 11) / 12;
+  endfunction
+
+  function automatic int output_word(input int row, input int beat);
+    return int'((case_register(DST_BASE) + 32'(row) * case_register(DST_PITCH)) >> 4) + beat;
+  endfunction
+
+  // Puts the memory's background back, so that a pass that writes nothing
+  // cannot match
+  function automatic void scrub_output();
+    for (int row = 0; row < output_rows(); row++)
+      for (int beat = 0; beat < output_beats(); beat++)
+        u_memory.mem[output_word(row, beat)] = u_memory.background(output_word(row, beat));
+  endfunction
+
+  // Traffic and destination words of a whole pass, checked here rather than by
+  // the checkers' reports, so that every failure names the spacing
+  function automatic void race_traffic_check(input string what);
+    int missing = 0;
+    int mismatches = 0;
+
+    foreach (u_read_checker.expected_count[address])
+      missing += u_read_checker.expected_count[address];
+    if (missing != 0)
+      fail($sformatf("%s: %0d of %0d read beats never read", what, missing,
+                     missing + u_read_checker.reads));
+    if (u_write_checker.addresses_accepted != u_write_checker.expected_bursts
+        || u_write_checker.bursts_sent != u_write_checker.expected_bursts
+        || u_write_checker.responses != u_write_checker.expected_bursts)
+      fail($sformatf("%s: %0d addresses, %0d bursts and %0d responses, expected %0d", what,
+                     u_write_checker.addresses_accepted, u_write_checker.bursts_sent,
+                     u_write_checker.responses, u_write_checker.expected_bursts));
+    if (u_memory.outstanding_reads() != 0 || u_memory.open_bursts() != 0)
+      fail($sformatf("%s: %0d reads and %0d bursts still open when idle", what,
+                     u_memory.outstanding_reads(), u_memory.open_bursts()));
+
+    for (int row = 0; row < output_rows(); row++)
+      for (int beat = 0; beat < output_beats(); beat++)
+        if (u_memory.mem[output_word(row, beat)] !== u_memory.expected[output_word(row, beat)])
+          mismatches++;
+    if (mismatches != 0)
+      fail($sformatf("%s: %0d of %0d destination words not written", what, mismatches,
+                     output_rows() * output_beats()));
+  endfunction
+
+  int race_done = 0;
+  int race_aborted = 0;
+  int race_last_done = -1;
+  int race_first_aborted = -1;
+
+  // Runs the loaded pass with its write response held, writes ABORT and lets
+  // the response go so that its handshake falls spacing clk edges after the
+  // race's starting ring edge. Either ending is legal. The same pass then runs
+  // again without a reset and must read, write and end with DONE.
+  task automatic race_abort(input int spacing);
+    logic [31:0] status;
+    longint unsigned start_cycle;
+    longint unsigned taken;
+    int waited = 0;
+    string what = $sformatf("abort race: spacing %0d", spacing);
+
+    // pass up to its held write response
+    scrub_output();
+    expect_case_again();
+    hold_b = 1'b1;
+    start_pass();
+    while (memory_bvalid !== 1'b1 && waited < 20000) begin
+      clocks(1);
+      waited++;
+    end
+    if (memory_bvalid !== 1'b1)
+      fail($sformatf("%s: no write response offered in %0d cycles", what, waited));
+
+    // ABORT, with the response let go one edge before its handshake
+    align_ring_phase();
+    start_cycle = u_write_checker.cycle;
+    fork
+      begin
+        #(1.0);
+        reg_write(CONTROL, ABORT);
+      end
+      begin
+        repeat (spacing - 1) @(posedge clk);
+        #(clk_period_ns / 4.0);
+        hold_b = 1'b0;
+      end
+    join
+    wait_idle(status, 20000, what);
+    taken = u_write_checker.last_response_cycle + 1 - start_cycle;
+    if (u_write_checker.responses > 0 && taken != longint'(spacing))
+      fail($sformatf("%s: write response taken %0d edges after the starting ring edge", what,
+                     taken));
+
+    // either ending
+    if (status === (IDLE | DONE)) begin
+      race_done++;
+      race_last_done = spacing;
+    end else if (status === (IDLE | ABORTED)) begin
+      race_aborted++;
+      if (race_first_aborted < 0) race_first_aborted = spacing;
+    end else begin
+      fail($sformatf("%s: STATUS %h after the race, %h or %h expected", what, status,
+                     IDLE | DONE, IDLE | ABORTED));
+    end
+    race_traffic_check(what);
+
+    // same pass again, DONE after its write response
+    what = $sformatf("%s, pass after %s", what, status & ABORTED ? "ABORTED" : "DONE");
+    scrub_output();
+    expect_case_again();
+    start_pass();
+    waited = 0;
+    while (u_write_checker.responses < u_write_checker.expected_bursts && waited < 4000) begin
+      clocks(1);
+      waited++;
+    end
+    wait_idle(status, 20000, what);
+    if (status !== (IDLE | DONE))
+      fail($sformatf("%s: STATUS %h at the end of the pass, expected %h", what, status,
+                     IDLE | DONE));
+    race_traffic_check(what);
+  endtask
+
+  task automatic run_race_aborts();
+    int centre = int'(RACE_EDGE_NS / clk_period_ns);
+
+    u_memory.read_latency = 0;
+    u_memory.write_latency = 0;
+    load_case("race_last");
+    program_case();
+    u_memory.expect_writes(case_file(case_name, "expect.hex"), 1'b0);
+    for (int spacing = centre - RACE_REACH; spacing <= centre + RACE_REACH; spacing++)
+      race_abort(spacing);
+
+    $display("%0d ns abort: ABORT raced with the last write response at spacings %0d to %0d, %0d DONE up to %0d, %0d ABORTED from %0d, ring edges %0.3f ns into a clk period",
+             $time, centre - RACE_REACH, centre + RACE_REACH, race_done, race_last_done,
+             race_aborted, race_first_aborted, race_phase);
+    if (race_done == 0 || race_aborted == 0)
+      fail($sformatf("abort race: not reached, %0d races ended DONE and %0d ABORTED", race_done,
+                     race_aborted));
+  endtask
+
+  // -------------------------------------------------------------------------
   // clk_reset: reset of clk alone in mid-traffic and with no frame, access right after
   // -------------------------------------------------------------------------
 
@@ -1626,7 +1818,7 @@
 
             // odd or even count of accesses since the last reset
             while ((since_reset % 2) != parity) begin
-              reg_expect(ID, 32'h45495321, "ID before a trial");
+              reg_expect(ID, 32'h45495322, "ID before a trial");
               since_reset++;
             end
 
@@ -1715,7 +1907,7 @@
     reg_write(ROLL, 32'hFFFF_FFFF);
     reg_write(STATUS, 32'hFFFF_FFFF);
     for (int index = 23; index < 32; index++) reg_write(index, 32'hFFFF_FFFF);
-    reg_expect(ID, 32'h45495321, "ID after a write");
+    reg_expect(ID, 32'h45495322, "ID after a write");
     reg_expect(CAPABILITY, 32'(LANES), "CAPABILITY after a write");
     reg_expect(ROLL, 32'h0, "ROLL after a write");
     reg_expect(CONTROL, 32'h0, "CONTROL reads zero");
@@ -1811,7 +2003,7 @@
                 8'h0, 8'h0, 8'h0, 8'h0};
       u_ring.send_bytes(bytes);
       u_ring.take_answer(answer, timed_out);
-      if (timed_out || answer !== {32'h45495321, 8'h40 | 8'(ID), NODE_ID})
+      if (timed_out || answer !== {32'h45495322, 8'h40 | 8'(ID), NODE_ID})
         fail($sformatf("answer %h to a read of ID with six extra bytes", answer));
       u_ring.idle(200);
       u_ring.expect_no_stray();
