deliberate test bug: the APB reset clears the APB side's copy of the core reset state, as in release 1.0 (E2), in the patched copy
--- a/build/eco/src/rtl/apb_slave.sv
+++ b/build/eco/src/rtl/apb_slave.sv
@@ -39,7 +39,7 @@
   // still in reset and ends at once with PSLVERR.
   bit_sync u_core_reset_sync (
     .clk      (pclk),
-    .reset    (1'b0),
+    .reset    (logic_reset),
     .data_in  (core_port_reset),
     .data_out (core_in_reset)
   );
