--- a/rtl/ft_host.sv	2026-12-23 15:09:35.209523753 +0000
+++ b/rtl/ft_host.sv	2026-12-23 16:05:13.317991592 +0000
@@ -55,7 +55,7 @@
     input  logic [19:0] bist_status
 );
 
-    localparam logic [31:0] IDENTITY = 32'h4654_0100;
+    localparam logic [31:0] IDENTITY = 32'h4654_0101;
     localparam int          TPL      = 32 / LANES;
 
     localparam logic [3:0] INDEX_ID               = 4'd0;
@@ -343,11 +343,24 @@
     end
 
     // RESPONSE
+    // Release 1.1 answers a write to a read-only register with ERROR, and ID reads its new
+    // value. Both are written as overrides of two response bits for a register access,
+    // because the change was made in metal on the released layout and touches nothing else.
     logic table_answer;
     logic register_answer;
-
-    assign table_answer    = table_waiting && (table_ack || table_timeout);
-    assign register_answer = execute && !table_issue;
+    logic register_access;
+    logic read_only;
+    logic read_only_access;
+    logic identity_access;
+
+    assign table_answer     = table_waiting && (table_ack || table_timeout);
+    assign register_answer  = execute && !table_issue;
+    assign register_access  = execute && select_register;
+    assign read_only        = (register_index == INDEX_ID) || (register_index == INDEX_CAPS) ||
+                              (register_index == INDEX_NOFRINGE) || (register_index == INDEX_FRAME_COUNT) ||
+                              (register_index == INDEX_EXPONENT) || (register_index == INDEX_BIST_STATUS);
+    assign read_only_access = register_access && read_only;
+    assign identity_access  = register_access && (register_index == INDEX_ID);
 
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
@@ -363,6 +376,10 @@
                 core_resp_error <= table_spoiled || bist_starting || bist_busy || !table_ack;
                 core_resp_rdata <= table_phasor ? tbl_phasor_rdata : tbl_loop_rdata;
             end
+            if (read_only_access)
+                core_resp_error <= core_req_write;
+            if (identity_access)
+                core_resp_rdata[0] <= !core_req_write;
         end
     end
 
