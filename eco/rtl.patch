--- a/rtl/input_port.sv
+++ b/rtl/input_port.sv
@@ -92,8 +92,14 @@
     end
   end
 
-  // Ready is a register, so a beat may still arrive in the cycle after it
-  // falls. Count that beat and the one in the port register against the space.
+  // Ready is a register, so beats keep arriving for two cycles after the fill
+  // stops taking: one on the edge at the end of this cycle, while the ready
+  // now at the port is high, and one on the next edge, while the ready set
+  // here is high. held_beats counts the first of them, with the skid buffer
+  // and the port register, less the beat taken now. Ready stays high only
+  // while the second can still be held too, so with nothing taken after this
+  // cycle the buffer ends with at most its two entries. A fill that takes a
+  // beat in every cycle keeps held_beats at 1 and the input at full rate.
   logic [2:0] held_beats;
 
   assign held_beats = {1'b0, skid_count} + {2'd0, port_beat} + {2'd0, ready_copy} - {2'd0, beat_take};
@@ -105,8 +111,8 @@
       s_axis_tready <= 1'b0;
       ready_copy <= 1'b0;
     end else begin
-      s_axis_tready <= fill_ready & (held_beats <= 3'd2);
-      ready_copy <= fill_ready & (held_beats <= 3'd2);
+      s_axis_tready <= fill_ready & (held_beats <= 3'd1);
+      ready_copy <= fill_ready & (held_beats <= 3'd1);
     end
   end
 
--- a/rtl/apb_slave.sv
+++ b/rtl/apb_slave.sv
@@ -4,6 +4,7 @@
   input  logic        pclk,
   input  logic        port_reset,
   input  logic        logic_reset,
+  input  logic        reset_state,
 
   // APB
   input  logic        apb_psel,
@@ -34,9 +35,12 @@
   logic acknowledge_sync;
   logic access;
 
+  // The core's reset state is the core's own: an APB reset does not clear
+  // this copy, so an access right after an APB reset sees a core that is
+  // still in reset and ends at once with PSLVERR.
   bit_sync u_core_reset_sync (
     .clk      (pclk),
-    .reset    (logic_reset),
+    .reset    (1'b0),
     .data_in  (core_port_reset),
     .data_out (core_in_reset)
   );
@@ -51,9 +55,12 @@
   // access phase not yet answered
   assign access = apb_psel & apb_penable & ~apb_pready;
 
-  // request, four-phase
+  // Request, four-phase. It falls with the APB reset state, a pclk cycle
+  // before the core's copy of that state is released, so the core sees the
+  // request gone before it takes requests again and never carries out
+  // after an APB reset an access that the reset ended.
   always_ff @(posedge pclk) begin
-    if (logic_reset) begin
+    if (reset_state) begin
       request <= 1'b0;
     end else if (request) begin
       if (acknowledge_sync)
--- a/rtl/core_registers.sv
+++ b/rtl/core_registers.sv
@@ -66,6 +66,8 @@
   logic        request_sync;
   logic        apb_in_reset;
   logic        executing;
+  logic        carry_out;
+  logic        refuse;
   logic        held_write;
   logic [9:0]  held_address;
   logic [31:0] held_data;
@@ -78,31 +80,43 @@
   logic [8:0]  twiddle_address;
   logic [31:0] twiddle_low;
 
+  // The handshake runs through a core reset, so that the acknowledge, the
+  // request's copy and the response stay true to the access in flight.
   bit_sync u_request_sync (
     .clk      (clk),
-    .reset    (logic_reset),
+    .reset    (1'b0),
     .data_in  (request),
     .data_out (request_sync)
   );
 
   bit_sync u_apb_reset_sync (
     .clk      (clk),
-    .reset    (logic_reset),
+    .reset    (1'b0),
     .data_in  (apb_port_reset),
     .data_out (apb_in_reset)
   );
 
-  // capture a new request once it is synchronized
+  // Capture a new request once it is synchronized, never while the core
+  // is in reset.
   logic start;
-  assign start = request_sync & ~acknowledge & ~executing & ~apb_in_reset;
+  assign start = request_sync & ~acknowledge & ~executing & ~apb_in_reset & ~port_reset;
 
   always_ff @(posedge clk) begin
-    if (logic_reset)
+    if (port_reset)
       executing <= 1'b0;
     else
       executing <= start;
   end
 
+  // An access is carried out in its executing cycle only while the port
+  // reset is low. The logic reset then comes two cycles later at the
+  // earliest, so the access's effect lands in full: a queue push, a twiddle
+  // word at the SRAM's pins, a register write. An access that the core has
+  // not carried out when its port reset rises is refused, with no effect, for
+  // as long as the reset lasts.
+  assign carry_out = executing & ~port_reset;
+  assign refuse = port_reset & request_sync & ~acknowledge & ~apb_in_reset;
+
   always_ff @(posedge clk) begin
     if (start) begin
       held_write <= request_write;
@@ -111,11 +125,10 @@
     end
   end
 
-  // acknowledge, four-phase
+  // Acknowledge, four-phase. A core reset does not clear it: the access that
+  // it answers has had its one effect, and the request falls in time.
   always_ff @(posedge clk) begin
-    if (port_reset)
-      acknowledge <= 1'b0;
-    else if (executing)
+    if (carry_out || refuse)
       acknowledge <= 1'b1;
     else if (!request_sync)
       acknowledge <= 1'b0;
@@ -134,15 +147,15 @@
   logic address_known;
 
   assign address_known = held_address <= ADDRESS_TW_HIGH;
-  assign write_error = executing & held_write & (held_address == ADDRESS_ERROR);
-  assign write_descriptor = executing & held_write & (held_address == ADDRESS_DESCRIPTOR);
-  assign write_early = executing & held_write & (held_address == ADDRESS_EARLY);
-  assign write_late = executing & held_write & (held_address == ADDRESS_LATE);
-  assign write_mismatch = executing & held_write & (held_address == ADDRESS_MISMATCH);
-  assign write_dropped = executing & held_write & (held_address == ADDRESS_DROPPED);
-  assign write_twiddle_address = executing & held_write & (held_address == ADDRESS_TW_ADDR);
-  assign write_twiddle_low = executing & held_write & (held_address == ADDRESS_TW_LOW);
-  assign write_twiddle_high = executing & held_write & (held_address == ADDRESS_TW_HIGH);
+  assign write_error = carry_out & held_write & (held_address == ADDRESS_ERROR);
+  assign write_descriptor = carry_out & held_write & (held_address == ADDRESS_DESCRIPTOR);
+  assign write_early = carry_out & held_write & (held_address == ADDRESS_EARLY);
+  assign write_late = carry_out & held_write & (held_address == ADDRESS_LATE);
+  assign write_mismatch = carry_out & held_write & (held_address == ADDRESS_MISMATCH);
+  assign write_dropped = carry_out & held_write & (held_address == ADDRESS_DROPPED);
+  assign write_twiddle_address = carry_out & held_write & (held_address == ADDRESS_TW_ADDR);
+  assign write_twiddle_low = carry_out & held_write & (held_address == ADDRESS_TW_LOW);
+  assign write_twiddle_high = carry_out & held_write & (held_address == ADDRESS_TW_HIGH);
 
   // descriptor fields
   logic [3:0]  field_tag;
@@ -241,8 +254,11 @@
     end
   end
 
+  // TW_ADDR and TW_LOW belong to the host's loading sequence, so the APB
+  // reset clears them and a core reset does not. A TW_HIGH that a core reset
+  // meets then still writes the word that the host addressed.
   always_ff @(posedge clk) begin
-    if (logic_reset)
+    if (apb_in_reset)
       twiddle_address <= '0;
     else if (write_twiddle_address)
       twiddle_address <= held_data[8:0];
@@ -251,7 +267,7 @@
   end
 
   always_ff @(posedge clk) begin
-    if (logic_reset)
+    if (apb_in_reset)
       twiddle_low <= '0;
     else if (write_twiddle_low)
       twiddle_low <= held_data;
@@ -347,14 +363,15 @@
     endcase
   end
 
-  // response, held until the next request
+  // Response, held until the next request. A core reset does not clear it,
+  // so the APB side takes the response of the access that was carried out.
   always_ff @(posedge clk) begin
-    if (logic_reset) begin
-      response_data <= '0;
-      response_error <= 1'b0;
-    end else if (executing) begin
+    if (carry_out) begin
       response_data <= held_write ? 32'd0 : read_word;
       response_error <= ~address_known | descriptor_refused_length | descriptor_refused_full | twiddle_refused;
+    end else if (refuse) begin
+      response_data <= '0;
+      response_error <= 1'b1;
     end
   end
 
--- a/rtl/reset_sync.sv
+++ b/rtl/reset_sync.sv
@@ -5,7 +5,8 @@
   input  logic reset_n,
   input  logic scan_mode,
   output logic port_reset,
-  output logic logic_reset
+  output logic logic_reset,
+  output logic reset_state
 );
 
   logic stage_1;
@@ -31,4 +32,8 @@
     end
   end
 
+  // The reset state that the other clock domain reads, taken from the
+  // synchronizer alone, so that the raw reset reaches no other domain
+  assign reset_state = stage_2 | stage_3;
+
 endmodule
--- a/rtl/ester_dft.sv
+++ b/rtl/ester_dft.sv
@@ -57,15 +57,19 @@
   logic core_reset_flag;
   logic apb_reset_flag;
 
-  assign core_reset_flag = core_port_reset & ~scan_mode;
-  assign apb_reset_flag = apb_port_reset & ~scan_mode;
+  logic core_reset_state;
+  logic apb_reset_state;
+
+  assign core_reset_flag = core_reset_state & ~scan_mode;
+  assign apb_reset_flag = apb_reset_state & ~scan_mode;
 
   reset_sync u_core_reset (
     .clk         (clk),
     .reset_n     (rst_n),
     .scan_mode   (scan_mode),
     .port_reset  (core_port_reset),
-    .logic_reset (core_reset)
+    .logic_reset (core_reset),
+    .reset_state (core_reset_state)
   );
 
   reset_sync u_apb_reset (
@@ -73,7 +77,8 @@
     .reset_n     (presetn),
     .scan_mode   (scan_mode),
     .port_reset  (apb_port_reset),
-    .logic_reset (apb_reset)
+    .logic_reset (apb_reset),
+    .reset_state (apb_reset_state)
   );
 
   // APB crossing
@@ -89,6 +94,7 @@
     .pclk            (pclk),
     .port_reset      (apb_port_reset),
     .logic_reset     (apb_reset),
+    .reset_state     (apb_reset_state),
     .apb_psel        (apb_psel),
     .apb_penable     (apb_penable),
     .apb_pwrite      (apb_pwrite),
