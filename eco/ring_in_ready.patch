--- a/rtl/flow_classifier.sv
+++ b/rtl/flow_classifier.sv
@@ -313,7 +313,9 @@
     ring_ready_q   <= ring_reset_n;
   end
 
-  assign ring_in_ready = ring_ready_q & ring_rst_sync_n;
+  // A ring reset of one ring_clk period leaves ring_ready_q high in the
+  // cycle where the stops are in reset, so ready also takes ring_reset_n.
+  assign ring_in_ready = ring_ready_q & ring_rst_sync_n & ring_reset_n;
 
   always_ff @(posedge ring_clk) begin
     if (!ring_reset_n) begin
