--- a/rtl/ft_host.sv	2026-12-23 15:09:35.209523753 +0000
+++ b/rtl/ft_host.sv	2026-12-23 15:09:35.339583287 +0000
@@ -55,7 +55,7 @@
     input  logic [19:0] bist_status
 );
 
-    localparam logic [31:0] IDENTITY = 32'h4654_0100;
+    localparam logic [31:0] IDENTITY = 32'h4654_0101;
     localparam int          TPL      = 32 / LANES;
 
     localparam logic [3:0] INDEX_ID               = 4'd0;
@@ -127,6 +127,7 @@
     logic request_error;
     logic write_accepted;
     logic table_issue;
+    logic read_only;
 
     assign select_table   = select_loop || select_phasor;
     assign write_register = execute && select_register && core_req_write;
@@ -134,6 +135,9 @@
     assign dumps_bad      = (core_req_wdata[6:0] == 7'd0) || (core_req_wdata[6:0] > 7'd64);
     assign run_refused    = core_req_wdata[0] && (!core_req_wdata[1] || bist_busy || bist_starting);
     assign start_refused  = core_req_wdata[0] && !idle;
+    assign read_only      = (register_index == INDEX_ID) || (register_index == INDEX_CAPS) ||
+                            (register_index == INDEX_NOFRINGE) || (register_index == INDEX_FRAME_COUNT) ||
+                            (register_index == INDEX_EXPONENT) || (register_index == INDEX_BIST_STATUS);
 
     always_comb begin
         request_error = 1'b0;
@@ -142,6 +146,9 @@
         if (select_table && !idle)
             request_error = 1'b1;
         if (select_register && core_req_write) begin
+            // Release 1.1: a write to a read-only register ends with ERROR.
+            if (read_only)
+                request_error = 1'b1;
             if (write_config && !idle)
                 request_error = 1'b1;
             if (register_index == INDEX_DUMPS && dumps_bad)
