--- a/rtl/txbf_regs.sv
+++ b/rtl/txbf_regs.sv
@@ -63,7 +63,7 @@
   localparam logic [1:0] DECERR = 2'b11;
 
   localparam logic [31:0] ID_VALUE = 32'h5458_4246;
-  localparam logic [7:0] VERSION = 8'd1;
+  localparam logic [7:0] VERSION = 8'd2;
 
   typedef enum logic [3:0] {
     SELECT_NONE,
@@ -367,13 +367,18 @@
     end
   end
 
+  // Both counts stop at 65535, so that firmware never reads a wrapped total as a small one.
   always_ff @(posedge core_clk) begin
     if (reset) begin
       decoded_count <= '0;
       dropped_count <= '0;
     end else begin
-      decoded_count <= decoded_count + 16'(fb_decoded);
-      dropped_count <= dropped_count + 16'(fb_dropped);
+      if (fb_decoded && decoded_count != 16'hffff) begin
+        decoded_count <= decoded_count + 16'd1;
+      end
+      if (fb_dropped && dropped_count != 16'hffff) begin
+        dropped_count <= dropped_count + 16'd1;
+      end
     end
   end
 
