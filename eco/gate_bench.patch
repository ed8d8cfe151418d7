diff -ruN a/tests/gate/ft_gate_tb.sv b/tests/gate/ft_gate_tb.sv
--- a/tests/gate/ft_gate_tb.sv	2026-12-23 15:24:47.469265821 +0000
+++ b/tests/gate/ft_gate_tb.sv	2026-12-23 15:38:11.474711754 +0000
@@ -7,7 +7,7 @@
     localparam int WALK_BITS = 48;      // walking-one section of the scan pattern
     localparam int SCAN_TAIL = 128;     // shifts beyond the longest chain
 
-    localparam logic [31:0] ID_VALUE = 32'h4654_0100;
+    localparam logic [31:0] ID_VALUE = 32'h4654_0101;
     localparam logic [15:0] ADDR_ID         = 16'h0000;
     localparam logic [15:0] ADDR_STATUS     = 16'h000C;
     localparam logic [15:0] ADDR_BIST_STATUS = 16'h003C;
