--- a/tb/flow_classifier_tb.sv
+++ b/tb/flow_classifier_tb.sv
@@ -1114,12 +1114,71 @@
       check_flip_registers("after ring reset");
     endtask
 
+    // A ring reset of one ring_clk period at the pin, after n bytes of a
+    // frame that the master goes on sending. ring_in_ready must fall once
+    // and rise once, the master starts the frame again from byte 0, and
+    // that frame and every later one must be answered as sent.
+    task automatic one_period_ring_reset(int bytes_before, int first_slot);
+      int base;
+      int falls;
+      int rises;
+      bit ready_before;
+
+      wait_verdicts();
+      base = ring_bytes_taken;
+      fork
+        begin
+          if (bytes_before % 2 == 0) read_register(0, A_ID, top_id(), "top ID across a one-period ring reset");
+          else read_register(2, A_ID, engine_id(), "engine 1 ID across a one-period ring reset");
+        end
+        begin
+          wait (ring_bytes_taken >= base + bytes_before);
+          ready_before = ring_in_ready;
+          #(RING_PERIOD / 4.0);
+          ring_rst_n   = 0;
+          ring_r1      = ring_edge + 1;
+          ring_blocked = 1;
+          ring_release = -1;
+          bench_model_pkg::ring_reset();
+          @(negedge ring_clk);
+          #(RING_PERIOD / 4.0);
+          ring_rst_n   = 1;
+          ring_release = ring_edge + 1;
+
+          // ring_in_ready over the reset and after it
+          falls = 0;
+          rises = 0;
+          repeat (12) begin
+            @(negedge ring_clk);
+            if (ready_before && !ring_in_ready) falls++;
+            if (!ready_before && ring_in_ready) rises++;
+            ready_before = ring_in_ready;
+          end
+          if (falls != 1 || rises != 1) begin
+            fail($sformatf("one-period ring reset after %0d bytes: ring_in_ready fell %0d and rose %0d times", bytes_before, falls, rises));
+          end
+        end
+      join
+      if (ring_bytes_taken < base + 10 + bytes_before) fail("frame was not started again after the one-period ring reset");
+
+      // Later commands and traffic
+      read_register(0, A_ID, top_id(), "top ID after a one-period ring reset");
+      for (int e = 0; e < ENGINES; e++) read_register(e + 1, A_ID, engine_id(), "engine ID after a one-period ring reset");
+      for (int i = 0; i < 8; i++) push_packets(first_slot + i, 1, 4, 2);
+      wait_verdicts();
+      check_counters($sformatf("one-period ring reset after %0d bytes", bytes_before));
+      check_flip_registers($sformatf("one-period ring reset after %0d bytes", bytes_before));
+    endtask
+
     task automatic test_ring_reset();
       bring_up();
       ring_reset_once(3, 4);
       ring_reset_once(2, 14);
       for (int i = 0; i < 16; i++) push_packets(900 + i, 1, 4, 2);
       wait_verdicts();
+
+      // One-period ring resets, after one to four bytes of a frame
+      for (int n = 1; n <= 4; n++) one_period_ring_reset(n, 1000 + 10 * n);
     endtask
 
     // ----------------------------------------------------------------------
