--- a/tb/README.rst
+++ b/tb/README.rst
@@ -49,7 +49,14 @@
 ``multi_user``        Six symbols of sixteen and nine users, closed by the descriptor marked
                       last, with tags reused from symbol to symbol. Both sets wrap past
                       sample address 4,095. STATUS must show the kernel busy with 16 and
-                      then 9 users, in alternate sets.
+                      then 9 users, in alternate sets. Then come symbols in which the
+                      single-slot radix-3 pass of a 12-point user falls between the passes
+                      of two other users, each drained before the next. Five are fixed, of
+                      108, 12 and 120 points, of 108, 12 and 192, of 36, 108 and 12, of
+                      96, 108, 96, 12 and 96, and of 12, 24, 96, 24, 12, 12, 60, 24, 12,
+                      72, 36, 108 and 12. Then come 40 drawn symbols of one to four groups,
+                      each a 108-point user, a 12-point user and a length of 24 to 360
+                      points (see Slot order).
 ``backpressure``      Random gaps on the input and random TREADY on the output, then
                       back-to-back users of 3,240, 12 and 2,916 samples with the output
                       held. While the first user is held unread, the fill may take only the
@@ -186,6 +193,66 @@
 release 1.0 the push sweep passes, and the ``TW_ADDR`` sweep fails only because that
 release keeps ``TW_ADDR`` through an APB reset.
 
+Slot order
+----------
+
+The slot buffer issues the cheapest of the three oldest built slots, and a one-bit
+tag tells each pass from its neighbours. A 12-point user's radix-3 pass is a single
+slot, so the window can hold the last slot of one pass, the single slot of the next
+and a slot of the pass after that, which carries the first one's tag. Release 2.1
+then issues the third slot first wherever it is cheaper. That slot takes the scale
+of the oldest slot's pass and does not wait for its own pass's release. The
+``multi_user`` run ends with symbols that build this window on purpose, and compares
+every beat and block exponent with the model. The bench holds the twelve runs that
+sign-off allows, so these symbols join an existing run instead of a run of their own.
+
+A slot issued ahead shows in the output only where the two passes scale differently.
+Every user reads the ``random`` case file of its length, so two users of one length
+scale alike. On release 2.1 the first, fourth and fifth symbols each issue a slot
+ahead, but the passes involved scale alike with these files, and their outputs are
+right. The second and third symbols and the sweep show the fault.
+
+Of the lengths up to 360, a 108-point user ahead of a 12-point user fills the window
+most often, so each group of the sweep starts with that pair. The group count and the
+third length come from the testbench's own generator, so the sweep repeats exactly.
+
+Checks of release 2.2 on bad input
+----------------------------------
+
+The ``multi_user`` run was run on the release 2.1 RTL, in Verilator and in the
+simulator of ``tools/``, which print the same messages. Release 2.1 reads an ID
+revision of 2, so each run there also reports ``ID: read 0xe5d00402 from 0x000,
+expected 0xe5d00403 under mask 0xffffffff``. The sweep was also run without the fixed
+symbols, and with the error limit raised, on a scratch copy of the testbench.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 30 12 46 12
+
+   * - Bad input
+     - Run
+     - Message
+     - Result
+   * - Release 2.1 RTL, symbol of 108, 12 and 192 points
+     - ``multi_user``
+     - ``user 80 (N=192 random, tag 2): 48 of 192 samples wrong``
+     - FAIL
+   * - Release 2.1 RTL, symbol of 36, 108 and 12 points
+     - ``multi_user``
+     - ``user 81 (N=36 random, tag 0): 12 of 36 samples wrong``
+     - FAIL
+   * - Release 2.1 RTL, sweep
+     - ``multi_user``
+     - ``user 140 (N=216 random, tag 2): 108 of 216 samples wrong`` in sweep symbol 6. With the error limit raised, 7 of the 40 symbols have a wrong user, each a 192-point or 216-point user after a 12-point user.
+     - FAIL
+   * - Release 2.1 RTL, sweep without the fixed symbols
+     - ``multi_user``
+     - ``user 113 (N=216 random, tag 2): 108 of 216 samples wrong``, and five more symbols with a wrong user before the run stops at 30 errors
+     - FAIL
+
+Every message is printed after ``ERROR [multi_user] time:``. On release 2.2 the run
+passes in both simulators.
+
 Checks of release 1.1 on bad input
 ----------------------------------
 
--- a/tb/ester_dft_tb.sv
+++ b/tb/ester_dft_tb.sv
@@ -16,7 +16,7 @@
   localparam logic [11:0] REG_TW_ADDR = 12'h020;
   localparam logic [11:0] REG_TW_LOW = 12'h024;
   localparam logic [11:0] REG_TW_HIGH = 12'h028;
-  localparam logic [31:0] ID_VALUE = 32'hE5D0_0402;
+  localparam logic [31:0] ID_VALUE = 32'hE5D0_0403;
 
   // ERROR bits
   localparam int ERROR_EARLY = 0;
@@ -76,6 +76,10 @@
   localparam int LATENCY_3240_GOAL = 6000;
   localparam int GOAL_LANES = 4;
 
+  // slot order sweep
+  localparam int SLOT_SWEEP_SYMBOLS = 40;
+  localparam int SLOT_SWEEP_MAX_GROUPS = 4;
+
   // ports
   logic clk = 1'b0;
   logic rst_n = 1'b0;
@@ -1626,6 +1630,83 @@
     wait_outputs("every supported length");
   endtask
 
+  function automatic string length_list(int lengths [$]);
+    string text;
+    text = "";
+    foreach (lengths[i]) text = {text, i == 0 ? "" : ", ", $sformatf("%0d", lengths[i])};
+    return text;
+  endfunction
+
+  // Send one symbol, the last user marked, and drain it.
+  task automatic send_symbol(input string what, input int lengths [$], output int wrong_users);
+    user_record members [$];
+    string wrong_labels;
+
+    foreach (lengths[i]) members.push_back(user(lengths[i], "random", i % 16, i == lengths.size() - 1));
+    wait_outputs($sformatf("%s (%s)", what, length_list(lengths)));
+
+    // name the users with wrong beats
+    wrong_users = 0;
+    wrong_labels = "";
+    foreach (members[i]) begin
+      if (members[i].wrong == 0) continue;
+      wrong_users++;
+      wrong_labels = {wrong_labels, wrong_users == 1 ? "" : ", ",
+                      $sformatf("%s %0d of %0d beats", members[i].label(), members[i].wrong, members[i].length)};
+    end
+    if (wrong_users > 0) begin
+      note($sformatf("%s (%s): %0d of %0d users wrong, %s", what, length_list(lengths), wrong_users, members.size(), wrong_labels));
+    end
+  endtask
+
+  // A 12-point user's radix-3 pass is a single slot. Between the passes of
+  // two other users, the three oldest slots then belong to three passes, and
+  // the one-bit pass tag of the first equals that of the third. A slot that
+  // issues ahead takes the scale of the oldest slot's pass, so its output is
+  // wrong only where the two passes scale differently.
+  task automatic run_slot_order();
+    int others [16] = '{24, 36, 48, 60, 72, 96, 108, 120, 144, 180, 192, 216, 240, 288, 324, 360};
+    int lengths [$];
+    int wrong_users;
+    int wrong_symbols;
+    int users_sent;
+    int groups;
+
+    gap_percent = 0;
+    ready_percent = 100;
+
+    // fixed symbols in turn after the boot
+    lengths = '{108, 12, 120};
+    send_symbol("grouping 1", lengths, wrong_users);
+    lengths = '{108, 12, 192};
+    send_symbol("grouping 2", lengths, wrong_users);
+    lengths = '{36, 108, 12};
+    send_symbol("grouping 3", lengths, wrong_users);
+    lengths = '{96, 108, 96, 12, 96};
+    send_symbol("grouping 4", lengths, wrong_users);
+    lengths = '{12, 24, 96, 24, 12, 12, 60, 24, 12, 72, 36, 108, 12};
+    send_symbol("grouping 5", lengths, wrong_users);
+
+    // Sweep groups of a 108-point user, a 12-point user and a drawn length.
+    // Of the lengths up to 360, a 108-point user ahead of a 12-point user
+    // fills the window most often.
+    wrong_symbols = 0;
+    users_sent = 0;
+    for (int symbol = 0; symbol < SLOT_SWEEP_SYMBOLS; symbol++) begin
+      lengths.delete();
+      groups = 1 + draw(SLOT_SWEEP_MAX_GROUPS);
+      repeat (groups) begin
+        lengths.push_back(108);
+        lengths.push_back(12);
+        lengths.push_back(others[draw(16)]);
+      end
+      send_symbol($sformatf("sweep symbol %0d of %0d", symbol + 1, SLOT_SWEEP_SYMBOLS), lengths, wrong_users);
+      if (wrong_users > 0) wrong_symbols++;
+      users_sent += lengths.size();
+    end
+    note($sformatf("sweep: %0d symbols of %0d users, %0d symbols with a wrong user", SLOT_SWEEP_SYMBOLS, users_sent, wrong_symbols));
+  endtask
+
   // Shared carrier: one 2,700-point and eight 72-point users a symbol, the
   // 3,276 subcarriers of a 100 MHz carrier, sent back to back.
   task automatic run_workload();
@@ -1697,7 +1778,10 @@
     boot();
 
     if (test_name == "lengths") run_lengths();
-    else if (test_name == "multi_user") run_multiuser();
+    else if (test_name == "multi_user") begin
+      run_multiuser();
+      run_slot_order();
+    end
     else if (test_name == "backpressure") run_backpressure();
     else if (test_name == "errors") run_errors();
     else if (test_name == "core_reset") run_core_reset();
