--- a/tb/ester_dft_tb.sv
+++ b/tb/ester_dft_tb.sv
@@ -16,7 +16,7 @@
   localparam logic [11:0] REG_TW_ADDR = 12'h020;
   localparam logic [11:0] REG_TW_LOW = 12'h024;
   localparam logic [11:0] REG_TW_HIGH = 12'h028;
-  localparam logic [31:0] ID_VALUE = 32'hE5D0_0401;
+  localparam logic [31:0] ID_VALUE = 32'hE5D0_0402;
 
   // ERROR bits
   localparam int ERROR_EARLY = 0;
