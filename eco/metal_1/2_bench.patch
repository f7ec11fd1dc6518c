--- a/tb/imu_driver.sv
+++ b/tb/imu_driver.sv
@@ -24,6 +24,7 @@
   int jitter = 0;            // spacing varies by up to this many cycles
   int wait_cycles = 0;
   int errors = 0;
+  bit withdraw = 1'b0;       // drops the offered beat at the next edge, as a reset of the IMU
 
   initial begin
     imu_valid = 1'b0;
@@ -61,7 +62,11 @@
     if (reset_quiet && imu_ready !== 1'b0)
       fail("imu_ready not low in reset");
 
-    if (imu_valid && imu_ready === 1'b1) begin
+    if (withdraw) begin
+      imu_valid <= 1'b0;
+      limit = next - 1;
+      withdraw = 1'b0;
+    end else if (imu_valid && imu_ready === 1'b1) begin
       accepted++;
       next++;
       imu_valid <= 1'b0;
--- a/tb/islander_eis_tb.sv
+++ b/tb/islander_eis_tb.sv
@@ -8,7 +8,10 @@
 
   // The level's LANES, at which tests/make_cases.py generates its cases.
   // One write port per output buffer caps the peak at four samples a cycle.
-`ifdef ISLANDER_EIS_L4
+  // BENCH_LANES builds the base block at five or six lanes.
+`ifdef BENCH_LANES
+  localparam int LANES = `BENCH_LANES;
+`elsif ISLANDER_EIS_L4
   localparam int LANES = 4;
 `else
   localparam int LANES = 3;
@@ -16,7 +19,7 @@
   // A row of 32 outputs takes ceil(32 / LANES) groups, one a cycle, and the
   // packer's write port takes at most four samples a cycle.
   localparam int ROW_GROUPS = (32 + LANES - 1) / LANES;
-  localparam real PEAK_RATE = LANES < 4 ? 32.0 / ROW_GROUPS : 4.0;
+  localparam real PEAK_RATE = 32.0 / ROW_GROUPS < 4.0 ? 32.0 / ROW_GROUPS : 4.0;
   localparam logic [7:0] NODE_ID = 8'h5A;
 
   // Register indices
@@ -107,7 +110,11 @@
     .ring_clk (ring_clk)
   );
 
-`ifdef ISLANDER_EIS_L4
+`ifdef BENCH_LANES
+  islander_eis #(
+    .LANES (LANES)
+  ) dut (
+`elsif ISLANDER_EIS_L4
   islander_eis_l4 dut (
 `else
   islander_eis dut (
@@ -217,10 +224,17 @@
   // Memory, checkers and drivers
   // -------------------------------------------------------------------------
 
-  // rst_n also resets the memory network's ports, as the integration requires
+  // rst_n also resets the memory network's ports, as the integration requires.
+  // The reset-entry check keeps the memory out of reset until the domain has
+  // left it, and then resets the memory alone for one edge.
+  bit   memory_awake = 1'b0;
+  bit   memory_clear = 1'b0;
+  logic memory_rst_n;
+  assign memory_rst_n = (rst_n || memory_awake) && !memory_clear;
+
   axi_memory u_memory (
     .clk     (clk),
-    .rst_n   (rst_n),
+    .rst_n   (memory_rst_n),
     .araddr  (rd_axi_araddr),
     .arvalid (rd_axi_arvalid),
     .arready (rd_axi_arready),
@@ -303,6 +317,65 @@
     .ring_out_data  (ring_out_data)
   );
 
+  // -------------------------------------------------------------------------
+  // Transfers at the clk ports in reset
+  // -------------------------------------------------------------------------
+
+  localparam int PORTS = 6;
+  localparam string PORT_NAMES [PORTS] = '{"AR", "R", "AW", "W", "B", "IMU"};
+
+  logic [PORTS-1:0] port_valid;
+  logic [PORTS-1:0] port_ready;
+  assign port_valid = {rd_axi_arvalid, rd_axi_rvalid, wr_axi_awvalid, wr_axi_wvalid,
+                       wr_axi_bvalid, imu_valid};
+  assign port_ready = {rd_axi_arready, rd_axi_rready, wr_axi_awready, wr_axi_wready,
+                       wr_axi_bready, imu_ready};
+
+  // rst rises at the second clk edge that sees rst_n low (E2) and falls at the
+  // second that sees it high. A transfer at E2 still belongs to the running
+  // domain, so the window's edges run from E3 to the second edge after the rise.
+  bit   entry_checking = 1'b0;
+  int   entry_low_edges = 0;
+  int   entry_high_edges = 100;
+  int   entry_low_run = 0;
+  int   entry_edges = 0;
+  int   entry_transfers = 0;
+  int   entry_offers [PORTS];
+  bit   ring_checking = 1'b0;
+  int   ring_reset_transfers = 0;
+
+  always @(posedge clk) begin
+    if (rst_n === 1'b0) begin
+      entry_low_edges++;
+      entry_high_edges = 0;
+      entry_low_run = entry_low_edges;
+    end else begin
+      entry_low_edges = 0;
+      entry_high_edges++;
+    end
+
+    if (entry_checking && ((rst_n === 1'b0 && entry_low_edges >= 3)
+                           || (rst_n === 1'b1 && entry_high_edges <= 2 && entry_low_run >= 3))) begin
+      entry_edges++;
+      for (int port = 0; port < PORTS; port++) begin
+        automatic int bit_index = PORTS - 1 - port;
+        automatic bit model_valid = port == 1 || port == 4 || port == 5;
+
+        // the memory and IMU side of each port
+        if ((model_valid ? port_valid[bit_index] : port_ready[bit_index]) === 1'b1)
+          entry_offers[port]++;
+        if (port_valid[bit_index] === 1'b1 && port_ready[bit_index] === 1'b1) begin
+          entry_transfers++;
+          fail($sformatf("reset entry: %s transfer at the clk edge %0d after rst_n %s", PORT_NAMES[port],
+                         rst_n ? entry_high_edges : entry_low_edges, rst_n ? "rose" : "fell"));
+        end
+      end
+    end
+
+    if (ring_checking && ring_rst_n === 1'b0 && (port_valid & port_ready) != '0)
+      ring_reset_transfers++;
+  end
+
   // =========================================================================
   // Common steps
   // =========================================================================
@@ -333,7 +406,9 @@
   endtask
 
   // +cases=FOLDER reads the cases from a copy, as the reach fault target does
-`ifdef ISLANDER_EIS_L4
+`ifdef BENCH_LANES
+  string case_root = $sformatf("tests/cases/l%0d", LANES);
+`elsif ISLANDER_EIS_L4
   string case_root = "tests/cases/l4";
 `else
   string case_root = "tests/cases";
@@ -351,7 +426,7 @@
 
   function automatic logic [31:0] reset_value(input int index);
     case (index)
-      ID:      return 32'h45495320;
+      ID:      return 32'h45495321;
       CAPABILITY: return 32'(LANES);
       STATUS:  return 32'h00000040;
       10:      return 32'h00010000;
@@ -580,6 +655,45 @@
     forget_registers();
   endtask
 
+  // A reset of clk as pulse_clk_reset gives it, with the memory and the IMU
+  // still offering beats, counted at the ports. The IMU's next beat is offered
+  // from E3, so that the domain cannot take it before the reset. Two edges
+  // after rst_n rises the memory is reset and the IMU withdraws its beat, as
+  // the integration requires.
+  task automatic reset_entry_checked(input int cycles);
+    real quarter = clk_period_ns / 4.0;
+    @(posedge clk);
+    memory_awake = 1'b1;
+    entry_edges = 0;
+    entry_transfers = 0;
+    foreach (entry_offers[port]) entry_offers[port] = 0;
+    entry_checking = 1'b1;
+    drive_rst_n(1'b0);
+    clocks(2);
+    u_imu.wait_cycles = 0;
+    u_imu.send_through(u_imu.accepted + 1);
+    clocks(cycles - 2);
+    drive_rst_n(1'b1);
+    forget_registers();
+    @(posedge clk);
+    #(quarter);
+    memory_awake = 1'b0;
+    memory_clear = 1'b1;
+    u_imu.withdraw = 1'b1;
+    @(posedge clk);
+    #(quarter);
+    memory_clear = 1'b0;
+    entry_checking = 1'b0;
+
+    $display("%0d ns reset: %0d edges in reset, %0d transfers, offered on %0d AR, %0d R, %0d AW, %0d W, %0d B, %0d IMU edges",
+             $time, entry_edges, entry_transfers, entry_offers[0], entry_offers[1], entry_offers[2],
+             entry_offers[3], entry_offers[4], entry_offers[5]);
+    if (entry_edges != cycles)
+      fail($sformatf("reset entry: %0d edges checked, %0d expected", entry_edges, cycles));
+    if (entry_offers[1] == 0 || entry_offers[3] == 0 || entry_offers[5] == 0)
+      fail("reset entry: not reached, the memory or the IMU offered no beat in reset");
+  endtask
+
   // -------------------------------------------------------------------------
   // Commands a set number of clk edges apart
   // -------------------------------------------------------------------------
@@ -740,7 +854,8 @@
   endtask
 
   // -------------------------------------------------------------------------
-  // frame: three planes on one roll history, then tiles past row 2048 and column 3072
+  // frame: three planes on one roll history, tiles past row 2048 and column 3072, and
+  // a plane wider than the frame limit
   // -------------------------------------------------------------------------
 
   task automatic run_frame();
@@ -751,6 +866,9 @@
     run_pass("far_columns");
     run_pass("more/mid_columns");
     run_pass("more/end_columns");
+
+    // FR-3: past the frame limit the pass ends with the aliased columns
+    run_pass("more/beyond_width");
   endtask
 
   // -------------------------------------------------------------------------
@@ -1222,12 +1340,21 @@
     start_pass();
     while (u_write_checker.responses < 10) clocks(1);
     while (!u_imu.all_sent()) clocks(1);
-    $display("%0d ns reset: clk reset with %0d reads outstanding, %0d bursts written", $time,
-             u_read_checker.outstanding, u_write_checker.responses);
+    begin
+      int waited = 0;
+      while ((u_read_checker.outstanding == 0 || u_write_checker.beat == 0) && waited < 4000) begin
+        clocks(1);
+        waited++;
+      end
+    end
+    $display("%0d ns reset: clk reset with %0d reads outstanding, %0d bursts written, beat %0d of a burst sent",
+             $time, u_read_checker.outstanding, u_write_checker.responses, u_write_checker.beat);
+    if (u_read_checker.outstanding == 0 || u_write_checker.beat == 0)
+      fail("reset entry: not reached, no read outstanding or no burst under way at the reset");
 
     // reset of clk alone in mid-traffic; no valid may follow without a frame
     fork
-      pulse_clk_reset(100);
+      reset_entry_checked(100);
       begin
         // access whose last byte meets the end of the reset
         clocks(100 - int'(62.0 / clk_period_ns));
@@ -1413,11 +1540,13 @@
     load_case("reset_mid");
     program_case();
     start_pass();
+    wait_reads(8, 20000);
 
     // reset of ring_clk alone in mid-packet, whose tail is a valid write command
     reg_write(SRC_PITCH, 32'h0000_0AB0);
     bytes = '{NODE_ID, 8'h84, 8'hEE, 8'hEE, 8'hEE, 8'hEE, 8'hEE, 8'hEE,
               NODE_ID, 8'h83, 8'h40, 8'h33, 8'h22, 8'h11};
+    ring_checking = 1'b1;
     fork
       u_ring.send_bytes(bytes);
       begin
@@ -1427,6 +1556,11 @@
         drive_ring_rst_n(1'b1);
       end
     join
+    ring_checking = 1'b0;
+    $display("%0d ns ring_reset: %0d clk edges with a transfer while ring_rst_n was low", $time,
+             ring_reset_transfers);
+    if (ring_reset_transfers == 0)
+      fail("ring reset: the clk ports took no transfer while ring_rst_n was low");
     u_ring.idle(300);
     u_ring.expect_no_stray();
     reg_expect(SRC_PITCH, 32'h0000_0AB0, "SRC_PITCH kept through the ring reset");
@@ -1492,7 +1626,7 @@
 
             // odd or even count of accesses since the last reset
             while ((since_reset % 2) != parity) begin
-              reg_expect(ID, 32'h45495320, "ID before a trial");
+              reg_expect(ID, 32'h45495321, "ID before a trial");
               since_reset++;
             end
 
@@ -1581,7 +1715,7 @@
     reg_write(ROLL, 32'hFFFF_FFFF);
     reg_write(STATUS, 32'hFFFF_FFFF);
     for (int index = 23; index < 32; index++) reg_write(index, 32'hFFFF_FFFF);
-    reg_expect(ID, 32'h45495320, "ID after a write");
+    reg_expect(ID, 32'h45495321, "ID after a write");
     reg_expect(CAPABILITY, 32'(LANES), "CAPABILITY after a write");
     reg_expect(ROLL, 32'h0, "ROLL after a write");
     reg_expect(CONTROL, 32'h0, "CONTROL reads zero");
@@ -1677,7 +1811,7 @@
                 8'h0, 8'h0, 8'h0, 8'h0};
       u_ring.send_bytes(bytes);
       u_ring.take_answer(answer, timed_out);
-      if (timed_out || answer !== {32'h45495320, 8'h40 | 8'(ID), NODE_ID})
+      if (timed_out || answer !== {32'h45495321, 8'h40 | 8'(ID), NODE_ID})
         fail($sformatf("answer %h to a read of ID with six extra bytes", answer));
       u_ring.idle(200);
       u_ring.expect_no_stray();
