--- a/rtl/cie_ring_node.sv
+++ b/rtl/cie_ring_node.sv
@@ -67,19 +67,32 @@
     .data_out(status_toggle_sync)
   );
 
+  // RESET FLAG
+  // The flag rises in reset only once the core's acknowledgement of the last
+  // flag is seen low, and after the reset stays up until the acknowledgement
+  // is seen high, so a stale acknowledgement never clears the handshake.
+  always_ff @(posedge clk) begin
+    if (ring_reset_seen_sync) begin
+      if (rst_n) begin
+        ring_in_reset <= 1'b0;
+      end
+    end else if (!rst_n) begin
+      ring_in_reset <= 1'b1;
+    end
+  end
+
   always_ff @(posedge clk) begin
-    ring_in_reset   <= ~rst_n;
     core_reset_seen <= core_in_reset_sync;
   end
 
-  // The handshake flops are cleared only once the core has seen this
-  // domain's reset flag, or is in reset itself, so the core never sees a
-  // toggle move before the flag.
+  // The handshake flops are cleared only on an acknowledgement of the raised
+  // flag. The node stays idle for one cycle more after the core's flag is
+  // seen low, because the core's toggles can arrive one cycle after its flag.
   logic handshake_clear;
   logic handshake_idle;
 
-  assign handshake_clear = ~rst_n & (ring_reset_seen_sync | core_in_reset_sync);
-  assign handshake_idle  = ~rst_n | ring_in_reset | core_in_reset_sync;
+  assign handshake_clear = ring_in_reset & ring_reset_seen_sync;
+  assign handshake_idle  = ~rst_n | ring_in_reset | core_in_reset_sync | core_reset_seen;
 
   // RING INPUT REGISTER
   logic       in_valid;
--- a/rtl/cie_core_config.sv
+++ b/rtl/cie_core_config.sv
@@ -67,18 +67,30 @@
     .data_out(status_ack_sync)
   );
 
+  // RESET FLAG
+  // The same rules as the ring node's flag.
+  always_ff @(posedge clk) begin
+    if (core_reset_seen_sync) begin
+      if (rst_n) begin
+        core_in_reset <= 1'b0;
+      end
+    end else if (!rst_n) begin
+      core_in_reset <= 1'b1;
+    end
+  end
+
   always_ff @(posedge clk) begin
-    core_in_reset   <= ~rst_n;
     ring_reset_seen <= ring_in_reset_sync;
   end
 
-  // The handshake flops are cleared only once the ring has seen this
-  // domain's reset flag, or is in reset itself.
+  // The handshake flops are cleared only on an acknowledgement of the raised
+  // flag. The core stays idle for one cycle more after the ring's flag is
+  // seen low.
   logic handshake_clear;
   logic handshake_idle;
 
-  assign handshake_clear = ~rst_n & (core_reset_seen_sync | ring_in_reset_sync);
-  assign handshake_idle  = ~rst_n | core_in_reset | ring_in_reset_sync;
+  assign handshake_clear = core_in_reset & core_reset_seen_sync;
+  assign handshake_idle  = ~rst_n | core_in_reset | ring_in_reset_sync | ring_reset_seen;
 
   // CONFIGURATION RECEIVE
   // A set is taken whole in one cycle; the registration unit samples it when
