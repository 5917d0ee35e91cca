--- a/rtl/txbf_regs.sv
+++ b/rtl/txbf_regs.sv
@@ -63,7 +63,7 @@
   localparam logic [1:0] DECERR = 2'b11;
 
   localparam logic [31:0] ID_VALUE = 32'h5458_4246;
-  localparam logic [7:0] VERSION = 8'd2;
+  localparam logic [7:0] VERSION = 8'd3;
 
   typedef enum logic [3:0] {
     SELECT_NONE,
