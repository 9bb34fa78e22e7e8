deliberate test bug: the input port's ready limit of release 1.0 (E1), in the patched copy
--- a/build/eco/src/rtl/input_port.sv
+++ b/build/eco/src/rtl/input_port.sv
@@ -92,14 +92,8 @@
     end
   end
 
-  // Ready is a register, so beats keep arriving for two cycles after the fill
-  // stops taking: one on the edge at the end of this cycle, while the ready
-  // now at the port is high, and one on the next edge, while the ready set
-  // here is high. held_beats counts the first of them, with the skid buffer
-  // and the port register, less the beat taken now. Ready stays high only
-  // while the second can still be held too, so with nothing taken after this
-  // cycle the buffer ends with at most its two entries. A fill that takes a
-  // beat in every cycle keeps held_beats at 1 and the input at full rate.
+  // Ready is a register, so a beat may still arrive in the cycle after it
+  // falls. Count that beat and the one in the port register against the space.
   logic [2:0] held_beats;
 
   assign held_beats = {1'b0, skid_count} + {2'd0, port_beat} + {2'd0, ready_copy} - {2'd0, beat_take};
@@ -111,8 +105,8 @@
       s_axis_tready <= 1'b0;
       ready_copy <= 1'b0;
     end else begin
-      s_axis_tready <= fill_ready & (held_beats <= 3'd1);
-      ready_copy <= fill_ready & (held_beats <= 3'd1);
+      s_axis_tready <= fill_ready & (held_beats <= 3'd2);
+      ready_copy <= fill_ready & (held_beats <= 3'd2);
     end
   end
 
