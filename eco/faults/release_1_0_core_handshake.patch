deliberate test bug: the core's side of the APB handshake of release 1.0 (E3), in the patched copy
--- a/build/eco/src/rtl/core_registers.sv
+++ b/build/eco/src/rtl/core_registers.sv
@@ -66,8 +66,6 @@
   logic        request_sync;
   logic        apb_in_reset;
   logic        executing;
-  logic        carry_out;
-  logic        refuse;
   logic        held_write;
   logic [9:0]  held_address;
   logic [31:0] held_data;
@@ -80,43 +78,31 @@
   logic [8:0]  twiddle_address;
   logic [31:0] twiddle_low;
 
-  // The handshake runs through a core reset, so that the acknowledge, the
-  // request's copy and the response stay true to the access in flight.
   bit_sync u_request_sync (
     .clk      (clk),
-    .reset    (1'b0),
+    .reset    (logic_reset),
     .data_in  (request),
     .data_out (request_sync)
   );
 
   bit_sync u_apb_reset_sync (
     .clk      (clk),
-    .reset    (1'b0),
+    .reset    (logic_reset),
     .data_in  (apb_port_reset),
     .data_out (apb_in_reset)
   );
 
-  // Capture a new request once it is synchronized, never while the core
-  // is in reset.
+  // capture a new request once it is synchronized
   logic start;
-  assign start = request_sync & ~acknowledge & ~executing & ~apb_in_reset & ~port_reset;
+  assign start = request_sync & ~acknowledge & ~executing & ~apb_in_reset;
 
   always_ff @(posedge clk) begin
-    if (port_reset)
+    if (logic_reset)
       executing <= 1'b0;
     else
       executing <= start;
   end
 
-  // An access is carried out in its executing cycle only while the port
-  // reset is low. The logic reset then comes two cycles later at the
-  // earliest, so the access's effect lands in full: a queue push, a twiddle
-  // word at the SRAM's pins, a register write. An access that the core has
-  // not carried out when its port reset rises is refused, with no effect, for
-  // as long as the reset lasts.
-  assign carry_out = executing & ~port_reset;
-  assign refuse = port_reset & request_sync & ~acknowledge & ~apb_in_reset;
-
   always_ff @(posedge clk) begin
     if (start) begin
       held_write <= request_write;
@@ -125,10 +111,11 @@
     end
   end
 
-  // Acknowledge, four-phase. A core reset does not clear it: the access that
-  // it answers has had its one effect, and the request falls in time.
+  // acknowledge, four-phase
   always_ff @(posedge clk) begin
-    if (carry_out || refuse)
+    if (port_reset)
+      acknowledge <= 1'b0;
+    else if (executing)
       acknowledge <= 1'b1;
     else if (!request_sync)
       acknowledge <= 1'b0;
@@ -147,15 +134,15 @@
   logic address_known;
 
   assign address_known = held_address <= ADDRESS_TW_HIGH;
-  assign write_error = carry_out & held_write & (held_address == ADDRESS_ERROR);
-  assign write_descriptor = carry_out & held_write & (held_address == ADDRESS_DESCRIPTOR);
-  assign write_early = carry_out & held_write & (held_address == ADDRESS_EARLY);
-  assign write_late = carry_out & held_write & (held_address == ADDRESS_LATE);
-  assign write_mismatch = carry_out & held_write & (held_address == ADDRESS_MISMATCH);
-  assign write_dropped = carry_out & held_write & (held_address == ADDRESS_DROPPED);
-  assign write_twiddle_address = carry_out & held_write & (held_address == ADDRESS_TW_ADDR);
-  assign write_twiddle_low = carry_out & held_write & (held_address == ADDRESS_TW_LOW);
-  assign write_twiddle_high = carry_out & held_write & (held_address == ADDRESS_TW_HIGH);
+  assign write_error = executing & held_write & (held_address == ADDRESS_ERROR);
+  assign write_descriptor = executing & held_write & (held_address == ADDRESS_DESCRIPTOR);
+  assign write_early = executing & held_write & (held_address == ADDRESS_EARLY);
+  assign write_late = executing & held_write & (held_address == ADDRESS_LATE);
+  assign write_mismatch = executing & held_write & (held_address == ADDRESS_MISMATCH);
+  assign write_dropped = executing & held_write & (held_address == ADDRESS_DROPPED);
+  assign write_twiddle_address = executing & held_write & (held_address == ADDRESS_TW_ADDR);
+  assign write_twiddle_low = executing & held_write & (held_address == ADDRESS_TW_LOW);
+  assign write_twiddle_high = executing & held_write & (held_address == ADDRESS_TW_HIGH);
 
   // descriptor fields
   logic [3:0]  field_tag;
@@ -254,11 +241,8 @@
     end
   end
 
-  // TW_ADDR and TW_LOW belong to the host's loading sequence, so the APB
-  // reset clears them and a core reset does not. A TW_HIGH that a core reset
-  // meets then still writes the word that the host addressed.
   always_ff @(posedge clk) begin
-    if (apb_in_reset)
+    if (logic_reset)
       twiddle_address <= '0;
     else if (write_twiddle_address)
       twiddle_address <= held_data[8:0];
@@ -267,7 +251,7 @@
   end
 
   always_ff @(posedge clk) begin
-    if (apb_in_reset)
+    if (logic_reset)
       twiddle_low <= '0;
     else if (write_twiddle_low)
       twiddle_low <= held_data;
@@ -363,15 +347,14 @@
     endcase
   end
 
-  // Response, held until the next request. A core reset does not clear it,
-  // so the APB side takes the response of the access that was carried out.
+  // response, held until the next request
   always_ff @(posedge clk) begin
-    if (carry_out) begin
+    if (logic_reset) begin
+      response_data <= '0;
+      response_error <= 1'b0;
+    end else if (executing) begin
       response_data <= held_write ? 32'd0 : read_word;
       response_error <= ~address_known | descriptor_refused_length | descriptor_refused_full | twiddle_refused;
-    end else if (refuse) begin
-      response_data <= '0;
-      response_error <= 1'b1;
     end
   end
 
