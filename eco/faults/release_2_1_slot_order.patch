deliberate test bug: release 2.1's choice of the next slot, which takes a slot of the pass after next, in the patched copy of release 2.2
--- a/build/release_2_2/src/rtl/kernel_slot_buffer.sv
+++ b/build/release_2_2/src/rtl/kernel_slot_buffer.sv
@@ -352,30 +352,16 @@
 
   // Pick the next slot among the three oldest of the pass, the cheapest
   // first. Slots that hold a pass end keep their place, so that the pass end
-  // flags stay last. The one-bit tag tells a pass only from its neighbours,
-  // so a position counts only where every position up to it holds the
-  // oldest slot's tag: a single-slot pass between two others then holds
-  // back the slots of the pass after it.
+  // flags stay last.
   always_comb begin
-    logic same_pass;
-    same_pass = 1'b1;
     for (int position = 0; position < WINDOW; position++) begin
-      same_pass = same_pass & (window_info[position].pass_tag == window_info[0].pass_tag);
       candidate_ok[position] = (3'(position) < queue_count)
-                             & same_pass
+                             & (window_info[position].pass_tag == window_info[0].pass_tag)
                              & ((position == 0) | ~(|window_info[position].final_flag));
       candidate_cost[position] = window_rated[position] ? window_cost[position] : 4'd15;
     end
   end
 
-  // No slot is chosen ahead of an older slot of another pass.
-  for (genvar position = 1; position < WINDOW; position++) begin : g_pass_order
-    assert property (@(posedge clk) disable iff (rst !== 1'b0)
-                     !(choose_valid && choose_position == 3'(position))
-                     || window_info[position - 1].pass_tag == window_info[0].pass_tag)
-      else $error("slot at window position %0d chosen ahead of an older pass", position);
-  end
-
   always_comb begin
     logic [3:0] chosen_cost;
     choose_valid = candidate_ok[0];
