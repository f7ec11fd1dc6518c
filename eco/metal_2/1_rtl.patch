--- a/rtl/islander_eis.sv
+++ b/rtl/islander_eis.sv
@@ -356,6 +356,13 @@
   answer_through_front_gate : assert property (@(posedge clk) disable iff (rst !== 1'b0)
     roll_answer_valid |-> front_clk_en);
 
+  // The pass controller reads these flags of the gated units in every cycle, so none may be held
+  // behind a closed gate, where the next pass would take it as its own.
+  front_flags_clear : assert property (@(posedge clk) disable iff (rst !== 1'b0)
+    !front_clk_en |-> !sweep_done && !rd_error_pulse && prefetch_idle);
+  packer_flags_clear : assert property (@(posedge clk) disable iff (rst !== 1'b0)
+    !packer_clk_en |-> !pass_done && !wr_error_pulse && packer_idle);
+
   // -------------------------------------------------------------------------
   // Prefetcher, tile cache and lanes
   // -------------------------------------------------------------------------
--- a/rtl/output_packer.sv
+++ b/rtl/output_packer.sv
@@ -596,7 +596,9 @@
     end else begin
       outstanding <= outstanding + 5'(aw_fire) - 5'(b_fire);
       wr_error    <= b_fire & (bresp != 2'b00);
-      pass_done   <= (gen_state == GEN_DONE) & finishing & (outstanding == 5'd0);
+      // An abort clears finishing at the edge that would set the flag from the last response,
+      // and its completion then closes the gate with the flag set for the next pass to read.
+      pass_done   <= (gen_state == GEN_DONE) & finishing & (outstanding == 5'd0) & !abort;
     end
   end
 
--- a/rtl/revision_cells.sv
+++ b/rtl/revision_cells.sv
@@ -20,9 +20,9 @@
   (* keep *) TIEHIx1_ASAP7_75t_R u_bit3_high (.H (tie_high[3]));
   (* keep *) TIELOx1_ASAP7_75t_R u_bit3_low (.L (tie_low[3]));
 
-  // metal revision 1
-  assign metal_revision[0] = tie_high[0];
-  assign metal_revision[1] = tie_low[1];
+  // metal revision 2
+  assign metal_revision[0] = tie_low[0];
+  assign metal_revision[1] = tie_high[1];
   assign metal_revision[2] = tie_low[2];
   assign metal_revision[3] = tie_low[3];
 
