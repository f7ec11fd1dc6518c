--- a/rtl/config_registers.sv
+++ b/rtl/config_registers.sv
@@ -2,7 +2,9 @@
 // config_registers.sv : register map, status and shadow copies
 // ===========================================================================
 
-module config_registers (
+module config_registers #(
+  parameter int LANES = 3
+) (
   input  logic        clk,
   input  logic        rst,
   input  logic        req_valid,
@@ -73,8 +75,10 @@
   localparam logic [4:0] INDEX_FRAME_T0        = 5'd20;
   localparam logic [4:0] INDEX_ROW_TIME        = 5'd21;
   localparam logic [4:0] INDEX_ROLL            = 5'd22;
+  localparam logic [4:0] INDEX_CAPABILITY      = 5'd23;
 
-  localparam logic [31:0] BLOCK_ID = 32'h4549_5301;
+  localparam logic [31:0] BLOCK_ID   = 32'h4549_5302;
+  localparam logic [31:0] CAPABILITY = {28'd0, 4'(LANES)};
 
   // -------------------------------------------------------------------------
   // Programmed registers
@@ -289,6 +293,7 @@
       INDEX_FRAME_T0:        read_value = frame_t0;
       INDEX_ROW_TIME:        read_value = {8'd0, row_time};
       INDEX_ROLL:            read_value = {12'd0, roll_current};
+      INDEX_CAPABILITY:      read_value = CAPABILITY;
       default:               read_value = '0;
     endcase
   end
--- a/rtl/islander_eis.sv
+++ b/rtl/islander_eis.sv
@@ -175,7 +175,9 @@
   logic [31:0] cfg_frame_t0;
   logic [23:0] cfg_row_time;
 
-  config_registers u_config_registers (
+  config_registers #(
+    .LANES (LANES)
+  ) u_config_registers (
     .clk                 (clk),
     .rst                 (rst),
     .req_valid           (reg_req_valid),
