--- a/rtl/islander_eis.sv
+++ b/rtl/islander_eis.sv
@@ -373,6 +373,8 @@
   logic [255:0] fill_done;
   logic [15:0]  lookup_count;
   logic [15:0]  lane_count;
+  logic         prefetch_arvalid;
+  logic         prefetch_rready;
 
   tile_prefetcher #(
     .LANES (LANES)
@@ -402,14 +404,14 @@
     .arburst        (rd_axi_arburst),
     .arcache        (rd_axi_arcache),
     .arprot         (rd_axi_arprot),
-    .arvalid        (rd_axi_arvalid),
+    .arvalid        (prefetch_arvalid),
     .arready        (rd_axi_arready),
     .rid            (rd_axi_rid),
     .rdata          (rd_axi_rdata),
     .rresp          (rd_axi_rresp),
     .rlast          (rd_axi_rlast),
     .rvalid         (rd_axi_rvalid),
-    .rready         (rd_axi_rready),
+    .rready         (prefetch_rready),
     .tag_ce         (tag_ce),
     .tag_we         (tag_we),
     .tag_addr       (tag_addr),
@@ -482,6 +484,9 @@
   // Output packer
   // -------------------------------------------------------------------------
 
+  logic packer_awvalid;
+  logic packer_wvalid;
+
   output_packer #(
     .LANES (LANES)
   ) u_output_packer (
@@ -506,12 +511,12 @@
     .awburst        (wr_axi_awburst),
     .awcache        (wr_axi_awcache),
     .awprot         (wr_axi_awprot),
-    .awvalid        (wr_axi_awvalid),
+    .awvalid        (packer_awvalid),
     .awready        (wr_axi_awready),
     .wdata          (wr_axi_wdata),
     .wstrb          (wr_axi_wstrb),
     .wlast          (wr_axi_wlast),
-    .wvalid         (wr_axi_wvalid),
+    .wvalid         (packer_wvalid),
     .wready         (wr_axi_wready),
     .bid            (wr_axi_bid),
     .bresp          (wr_axi_bresp),
@@ -519,4 +524,26 @@
     .bready         (wr_axi_bready)
   );
 
+  // The tile cache's copy of the stager's count runs six cycles ahead, because
+  // a group reaches the stager's count seven edges after it issues. Both are
+  // cleared at a pass start, so the six cycles after one compare a cleared
+  // count with a copy from before it, which an aborted pass leaves nonzero.
+  if (LANES > 4) begin : g_stager_check
+    stager_copy_ahead : assert property (@(posedge cache_clk) disable iff (rst !== 1'b0)
+      !$past(rst, 6) && !pass_start && !$past(pass_start, 1) && !$past(pass_start, 2) && !$past(pass_start, 3)
+      && !$past(pass_start, 4) && !$past(pass_start, 5) && !$past(pass_start, 6)
+      |-> u_output_packer.u_stager.g_staged.count == $past(u_tile_cache.g_stager_room.occupancy, 6));
+  end
+
+  // -------------------------------------------------------------------------
+  // AXI handshakes in reset
+  // -------------------------------------------------------------------------
+
+  // The units drop these one cycle after rst rises, so they are gated with rst
+  // at the ports alone (MR-2, MR-3). The units keep the ungated signals.
+  assign rd_axi_arvalid = prefetch_arvalid & ~rst;
+  assign rd_axi_rready  = prefetch_rready & ~rst;
+  assign wr_axi_awvalid = packer_awvalid & ~rst;
+  assign wr_axi_wvalid  = packer_wvalid & ~rst;
+
 endmodule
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
--- a/rtl/tile_cache.sv
+++ b/rtl/tile_cache.sv
@@ -399,6 +399,7 @@
   // ---------------------------------------------------------------------------
 
   logic [1:0] credits;
+  logic       stager_room;
   logic       wanted;
   logic [7:0] wait_rows;
   logic       fill_conflict;
@@ -410,7 +411,7 @@
   end
 
   // A fill beat yields its row bank to the group once, then wins it.
-  assign wanted        = wait_valid && wait_filled && (!wait_first || credits != 2'd0) && !abort;
+  assign wanted        = wait_valid && wait_filled && (!wait_first || credits != 2'd0) && stager_room && !abort;
   assign fill_conflict = wait_rows[fill_row];
   assign issue         = wanted && !(fill_valid && fill_waited && fill_conflict);
   assign fill_ready    = fill_waited || !(wanted && fill_conflict);
@@ -437,6 +438,48 @@
   end
 
   // ---------------------------------------------------------------------------
+  // Output stager room
+  // ---------------------------------------------------------------------------
+
+  // Above four lanes the groups outrun the stager's drain of four samples a
+  // cycle. A copy of the stager's count is kept at the issue stage, and a group
+  // waits until its samples fit in the 16 slots after this cycle's drain.
+  if (LANES > 4) begin : g_stager_room
+    localparam int SLOTS = 16;
+    localparam int TAIL  = 32 - LANES * (ROW_GROUPS - 1);
+
+    logic [COLUMN_BITS-1:0] issue_column;
+    logic [4:0]             group_samples;
+    logic [4:0]             drained;
+    logic [4:0]             occupancy;
+
+    assign group_samples = (issue_column == COLUMN_BITS'(ROW_GROUPS - 1)) ? 5'(TAIL) : 5'(LANES);
+    assign drained       = (occupancy >= 5'd4) ? occupancy - 5'd4 : occupancy;
+    assign stager_room   = {1'b0, drained} + {1'b0, group_samples} <= 6'(SLOTS);
+
+    always_ff @(posedge clk) begin
+      if (rst || pass_start) begin
+        issue_column <= '0;
+        occupancy    <= '0;
+      end else begin
+        occupancy <= issue ? drained + group_samples : drained;
+        if (issue) begin
+          if (issue_column == COLUMN_BITS'(ROW_GROUPS - 1)) begin
+            issue_column <= '0;
+          end else begin
+            issue_column <= issue_column + 1'b1;
+          end
+        end
+      end
+    end
+
+  end else begin : g_stager_direct
+
+    assign stager_room = 1'b1;
+
+  end
+
+  // ---------------------------------------------------------------------------
   // Bank ports
   // ---------------------------------------------------------------------------
 
