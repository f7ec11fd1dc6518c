--- a/rtl/revision_cells.sv
+++ b/rtl/revision_cells.sv
@@ -20,8 +20,8 @@
   (* keep *) TIEHIx1_ASAP7_75t_R u_bit3_high (.H (tie_high[3]));
   (* keep *) TIELOx1_ASAP7_75t_R u_bit3_low (.L (tie_low[3]));
 
-  // metal revision 0
-  assign metal_revision[0] = tie_low[0];
+  // metal revision 1
+  assign metal_revision[0] = tie_high[0];
   assign metal_revision[1] = tie_low[1];
   assign metal_revision[2] = tie_low[2];
   assign metal_revision[3] = tie_low[3];
--- a/tb/islander_eis_tb.sv
+++ b/tb/islander_eis_tb.sv
@@ -351,7 +351,7 @@
 
   function automatic logic [31:0] reset_value(input int index);
     case (index)
-      ID:      return 32'h45495320;
+      ID:      return 32'h45495321;
       CAPABILITY: return 32'(LANES);
       STATUS:  return 32'h00000040;
       10:      return 32'h00010000;
@@ -1492,7 +1492,7 @@
 
             // odd or even count of accesses since the last reset
             while ((since_reset % 2) != parity) begin
-              reg_expect(ID, 32'h45495320, "ID before a trial");
+              reg_expect(ID, 32'h45495321, "ID before a trial");
               since_reset++;
             end
 
@@ -1581,7 +1581,7 @@
     reg_write(ROLL, 32'hFFFF_FFFF);
     reg_write(STATUS, 32'hFFFF_FFFF);
     for (int index = 23; index < 32; index++) reg_write(index, 32'hFFFF_FFFF);
-    reg_expect(ID, 32'h45495320, "ID after a write");
+    reg_expect(ID, 32'h45495321, "ID after a write");
     reg_expect(CAPABILITY, 32'(LANES), "CAPABILITY after a write");
     reg_expect(ROLL, 32'h0, "ROLL after a write");
     reg_expect(CONTROL, 32'h0, "CONTROL reads zero");
@@ -1677,7 +1677,7 @@
                 8'h0, 8'h0, 8'h0, 8'h0};
       u_ring.send_bytes(bytes);
       u_ring.take_answer(answer, timed_out);
-      if (timed_out || answer !== {32'h45495320, 8'h40 | 8'(ID), NODE_ID})
+      if (timed_out || answer !== {32'h45495321, 8'h40 | 8'(ID), NODE_ID})
         fail($sformatf("answer %h to a read of ID with six extra bytes", answer));
       u_ring.idle(200);
       u_ring.expect_no_stray();
