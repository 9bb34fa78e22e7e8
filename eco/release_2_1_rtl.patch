--- a/rtl/core_registers.sv
+++ b/rtl/core_registers.sv
@@ -61,7 +61,7 @@
   localparam logic [9:0] ADDRESS_TW_LOW = 10'd9;
   localparam logic [9:0] ADDRESS_TW_HIGH = 10'd10;
 
-  localparam logic [31:0] IDENTIFIER = {16'hE5D0, 8'(LANES), 8'h01};
+  localparam logic [31:0] IDENTIFIER = {16'hE5D0, 8'(LANES), 8'h02};
 
   logic        request_sync;
   logic        apb_in_reset;
