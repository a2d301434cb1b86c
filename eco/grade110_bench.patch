--- a/tb/tofh_tb.sv
+++ b/tb/tofh_tb.sv
@@ -69,6 +69,7 @@
     real     core_period_ns;
     real     link_ratio;
     real     link_period_ns;
+    real     link_period_fixed_ns;
     real     link_phase_ns;
     realtime window_ns;
     realtime watchdog_ns;
@@ -174,6 +175,7 @@
         core_period_ns = 10.0;
         link_ratio = 0.995;
         link_period_ns = 9.95;
+        link_period_fixed_ns = 0.0;
         link_phase_ns = 0.0;
         window_ns = 12000.0;
         watchdog_ns = 20.0e6;
@@ -214,12 +216,22 @@
         last_link_edge = $realtime;
     end
 
+    // A run given +link_period_ns keeps that link period throughout, in place
+    // of every ratio that a test asks for.
     function automatic void set_link_ratio(input real ratio);
         link_ratio = ratio;
         link_period_ns = core_period_ns * ratio;
+        if (link_period_fixed_ns > 0.0) begin
+            link_period_ns = link_period_fixed_ns;
+            link_ratio = link_period_ns / core_period_ns;
+        end
         link.drive_delay_ns = link_period_ns * 0.25;
     endfunction
 
+    function automatic bit link_slower_than_core();
+        return link_period_ns > core_period_ns;
+    endfunction
+
     function automatic void fail(input string message);
         errors++;
         $display("BENCH FAIL %0t: %s", $realtime, message);
@@ -323,6 +335,7 @@
         if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
         if (!$value$plusargs("seed=%d", seed)) seed = 1;
         if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 10.0;
+        if (!$value$plusargs("link_period_ns=%f", link_period_fixed_ns)) link_period_fixed_ns = 0.0;
         void'($urandom(seed));
         window_ns = 1200.0 * core_period_ns;
         sb.window_ns = window_ns;
@@ -874,8 +887,13 @@
         end
     endtask
 
-    // Burst window between two snapshots. The link runs slightly faster than
-    // clk_core so that the FIFO never runs dry.
+    // Burst window between two snapshots
+    // With the link at least as fast as clk_core the FIFO never runs dry, and
+    // the core must pop a word in every cycle. With a slower link (the
+    // product's 10 ns link against the 110 MHz grade's core) the FIFO runs dry
+    // between words, so the window checks instead that the pops keep up with
+    // the link and, once the link is quiet, that every word sent was popped
+    // and none was refused. Each caller then checks every event counter.
     task automatic burst_window(input string name, input int pattern, output real percent);
         longint cycles_before;
         longint pops_before;
@@ -884,6 +902,8 @@
         longint pops_after;
         longint empty_after;
         longint first_write;
+        logic [31:0] value;
+        real    link_words;
         start_traffic(pattern);
         repeat (1500) @(posedge clk_core);
         take_snapshot(cycles_before, pops_before, empty_before);
@@ -897,11 +917,41 @@
         if (cycles_after - cycles_before < 4096) begin
             fail($sformatf("burst window %s: only %0d cycles between the snapshots", name, cycles_after - cycles_before));
         end
-        if (empty_after != empty_before) begin
-            fail($sformatf("burst window %s: the FIFO was empty in %0d cycles although the link sent a word every cycle", name, empty_after - empty_before));
+        if (!link_slower_than_core()) begin
+            if (empty_after != empty_before) begin
+                fail($sformatf("burst window %s: the FIFO was empty in %0d cycles although the link sent a word every cycle", name, empty_after - empty_before));
+            end
+            if (pops_after - pops_before != cycles_after - cycles_before) begin
+                fail($sformatf("burst window %s: %0d pops in %0d cycles, the core must take one word per cycle", name, pops_after - pops_before, cycles_after - cycles_before));
+            end
         end
-        if (pops_after - pops_before != cycles_after - cycles_before) begin
-            fail($sformatf("burst window %s: %0d pops in %0d cycles, the core must take one word per cycle", name, pops_after - pops_before, cycles_after - cycles_before));
+        else begin
+            // The link sends a word in every one of its cycles. The FIFO and
+            // its pointer synchronizers hold at most a few words at either
+            // snapshot, so the pops may trail or lead that count by 8.
+            link_words = real'(cycles_after - cycles_before) * core_period_ns / link_period_ns;
+            note($sformatf("burst window %s: clk_link %0.3f ns is slower than clk_core, so the link sends about %0.0f words in the window",
+                           name, link_period_ns, link_words));
+            if (real'(pops_after - pops_before) < link_words - 8.0 || real'(pops_after - pops_before) > link_words + 8.0) begin
+                fail($sformatf("burst window %s: %0d pops in %0d cycles, but the link sent about %0.0f words, and the core must take each as it comes",
+                               name, pops_after - pops_before, cycles_after - cycles_before, link_words));
+            end
+            // Once the link is quiet, every word that it sent must have been
+            // popped, and none refused. Every caller checks all event counters
+            // after its windows, so only two registers are read here, which
+            // keeps the windows during a readout inside the frame.
+            drain(40);
+            reg_write(COMMAND, SNAPSHOT);
+            reg_read(SNAP_POPS, value);
+            if (longint'(value) != sb.words_handled()) begin
+                fail($sformatf("burst window %s: %0d words popped since rst_n, but the link sent %0d that the core had to take",
+                               name, value, sb.words_handled()));
+            end
+            reg_read(EVENT_BASE + 7'(DROP_LINK), value);
+            if (longint'(value) != sb.count_min[DROP_LINK] || sb.count_min[DROP_LINK] != sb.count_max[DROP_LINK]) begin
+                fail($sformatf("burst window %s: DROP_LINK is %0d, but the FIFO had to take every word (%0d before the window)",
+                               name, value, sb.count_min[DROP_LINK]));
+            end
         end
     endtask
 
