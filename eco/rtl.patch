--- a/rtl/vc_config.sv
+++ b/rtl/vc_config.sv
@@ -93,7 +93,8 @@
 
     // stall-cycle counter
     // stall is registered before the count to keep the late stall input off
-    // the 32-bit enable
+    // the 32-bit enable; the count saturates at all ones (release 1.3), and a
+    // ring write still takes priority
     always_ff @(posedge clk) begin
         if (rst) begin
             stall_seen <= 1'b0;
@@ -108,7 +109,7 @@
         end else if (counter_write) begin
             stall_count <= command_data;
         end else begin
-            stall_count <= stall_count + {31'd0, stall_seen};
+            stall_count <= stall_count + {31'd0, stall_seen && !(&stall_count)};
         end
     end
 
