--- a/tb/islander_eis_tb.sv
+++ b/tb/islander_eis_tb.sv
@@ -30,6 +30,7 @@
   localparam int DST_SIZE        = 8;
   localparam int ROLL_CTRL       = 13;
   localparam int ROLL            = 22;
+  localparam int CAPABILITY      = 23;
 
   // STATUS bits
   localparam logic [31:0] BUSY     = 32'h01;
@@ -347,7 +348,8 @@
 
   function automatic logic [31:0] reset_value(input int index);
     case (index)
-      ID:      return 32'h45495301;
+      ID:      return 32'h45495302;
+      CAPABILITY: return 32'(LANES);
       STATUS:  return 32'h00000040;
       10:      return 32'h00010000;
       16:      return 32'h00000400;
@@ -1327,7 +1329,7 @@
 
             // odd or even count of accesses since the last reset
             while ((since_reset % 2) != parity) begin
-              reg_expect(ID, 32'h45495301, "ID before a trial");
+              reg_expect(ID, 32'h45495302, "ID before a trial");
               since_reset++;
             end
 
@@ -1416,11 +1418,12 @@
     reg_write(ROLL, 32'hFFFF_FFFF);
     reg_write(STATUS, 32'hFFFF_FFFF);
     for (int index = 23; index < 32; index++) reg_write(index, 32'hFFFF_FFFF);
-    reg_expect(ID, 32'h45495301, "ID after a write");
+    reg_expect(ID, 32'h45495302, "ID after a write");
+    reg_expect(CAPABILITY, 32'(LANES), "CAPABILITY after a write");
     reg_expect(ROLL, 32'h0, "ROLL after a write");
     reg_expect(CONTROL, 32'h0, "CONTROL reads zero");
     status_expect(IDLE, "after writes to STATUS");
-    for (int index = 23; index < 32; index++) reg_expect(index, 32'h0, "unused index");
+    for (int index = 24; index < 32; index++) reg_expect(index, 32'h0, "unused index");
 
     // ABORT, and START with ABORT, while idle change nothing
     u_read_checker.quiet = 1'b1;
@@ -1511,7 +1514,7 @@
                 8'h0, 8'h0, 8'h0, 8'h0};
       u_ring.send_bytes(bytes);
       u_ring.take_answer(answer, timed_out);
-      if (timed_out || answer !== {32'h45495301, 8'h40 | 8'(ID), NODE_ID})
+      if (timed_out || answer !== {32'h45495302, 8'h40 | 8'(ID), NODE_ID})
         fail($sformatf("answer %h to a read of ID with six extra bytes", answer));
       u_ring.idle(200);
       u_ring.expect_no_stray();
