deliberate test bug: the ID register's revision 2 of release 2.1, in the patched copy of release 2.2
--- a/build/release_2_2/src/rtl/core_registers.sv
+++ b/build/release_2_2/src/rtl/core_registers.sv
@@ -61,7 +61,7 @@
   localparam logic [9:0] ADDRESS_TW_LOW = 10'd9;
   localparam logic [9:0] ADDRESS_TW_HIGH = 10'd10;
 
-  localparam logic [31:0] IDENTIFIER = {16'hE5D0, 8'(LANES), 8'h03};
+  localparam logic [31:0] IDENTIFIER = {16'hE5D0, 8'(LANES), 8'h02};
 
   logic        request_sync;
   logic        apb_in_reset;
