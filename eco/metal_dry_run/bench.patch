--- a/tb/cie_tb.sv
+++ b/tb/cie_tb.sv
@@ -588,6 +588,7 @@
   bit          care_incomplete;
   bit          care_skipped;
   bit          care_bus_error;
+  bit          status_synced;
   int          images_done;
   bit          last_offset_valid;
   logic [31:0] last_offset_expected;
@@ -624,6 +625,7 @@
     status_incomplete = 1'b0;
     status_skipped = 1'b0;
     status_bus_error = 1'b0;
+    status_synced = 1'b0;
     care_truncated = 1'b1;
     care_incomplete = 1'b1;
     care_skipped = 1'b1;
@@ -1060,6 +1062,8 @@
         if (coord_e_data !== beat.data) begin
           fail($sformatf("coord_e_data %h, expected %h", coord_e_data, beat.data));
         end
+        // a beat of the first image since the core reset ends the skipping
+        if (!await_first && beat.data[23:22] == first_number) status_synced = 1'b1;
         if (int'(beat.group) > 0) begin
           if (group_east_count[beat.group] > 0 && cycle - group_east_last[beat.group] > group_east_gap[beat.group]) begin
             group_east_gap[beat.group] = cycle - group_east_last[beat.group];
@@ -1581,8 +1585,8 @@
   task automatic check_status(input string where);
     logic [31:0] value, expected, care;
     wait_ns(1200.0);
-    expected = {16'd0, 8'(images_done), 3'd0, 1'b1, status_bus_error, status_skipped, status_incomplete,
-                status_truncated};
+    expected = {16'd0, 8'(images_done), 2'd0, status_synced, 1'b1, status_bus_error, status_skipped,
+                status_incomplete, status_truncated};
     care = {16'hFFFF, 8'hFF, 3'b111, 1'b1, care_bus_error, care_skipped, care_incomplete, care_truncated};
     register_read(ADDRESS_STATUS, value);
     if ((value & care) !== (expected & care)) begin
@@ -2115,6 +2119,70 @@
     check_status("reset in mid-chain");
   endtask
 
+  // TEST: SYNCHRONIZED
+  // STATUS bit 5, the change of the metal-only ECO dry run. It is low after
+  // a core reset while the coordinates wait for the first image, and rises
+  // once a beat of that image's number leaves the west skid buffer, also
+  // when the loader abandons the image. A ring reset leaves it set, and a
+  // core reset clears it.
+  task automatic synced_check(input bit expected, input string where);
+    if (status_synced != expected) begin
+      fail($sformatf("bench: %s: the model's synchronized bit is %0d", where, status_synced));
+    end
+    check_status(where);
+  endtask
+
+  task automatic test_synced();
+    int first, count, tag, target;
+    watchdog_ns = 100000.0;
+    load_scene("workload", first, count);
+    if (count == 0) return;
+    start_run();
+    synced_check(1'b0, "after reset");
+
+    // coordinates wait while the first image is held
+    image_hold = 1'b1;
+    queue_random_image(first + 0, 64, FAULT_NONE, 0, 1'b1, -1, tag);
+    wait_ns(2000.0);
+    synced_check(1'b0, "coordinates before the first image");
+    image_hold = 1'b0;
+    wait_idle("first image", 12000);
+    synced_check(1'b1, "first image");
+
+    // a ring reset leaves the bit, which the next snapshot brings back
+    ring_reset_pulse(10);
+    wait_ns(1500.0);
+    synced_check(1'b1, "after a ring reset");
+
+    // a core reset clears it until the next image's coordinates
+    core_reset_pulse(100.0);
+    wait_ns(1500.0);
+    synced_check(1'b0, "after a core reset");
+    queue_random_image(first + 1, 64, FAULT_NONE, 0, 1'b1, -1, tag);
+    wait_idle("image after a core reset", 12000);
+    synced_check(1'b1, "image after a core reset");
+
+    // the first image after a core reset is abandoned, and its coordinates
+    // still end the skipping
+    core_reset_pulse(100.0);
+    wait_ns(1500.0);
+    queue_random_image(first + 2, 64, FAULT_KIND, 5, 1'b1, -1, tag);
+    wait_idle("abandoned first image", 12000);
+    synced_check(1'b1, "abandoned first image");
+
+    // a core reset while one image is sampled and the next is loaded: the
+    // beats of the old images are skipped, then the bit rises again
+    for (int i = 0; i < 5; i++) queue_random_image(first + i % count, 512, FAULT_NONE, 0, 1'b1, -1, tag);
+    target = tag - 3;
+    while (tag_first_west[target] < 0) wait_cycles(1);
+    wait_cycles(120);
+    core_reset_pulse(100.0);
+    for (int i = 0; i < 2; i++) queue_random_image(first + i, 128, FAULT_NONE, 0, 1'b1, -1, tag);
+    wait_idle("reset in mid-chain", 30000);
+    if (!skipped_since_reset) fail("bench: the reset in mid-chain skipped nothing");
+    synced_check(1'b1, "reset in mid-chain");
+  endtask
+
   // TEST: RESETS
   // Core resets are swept over CONFIG_SWEEP core cycles after the last byte
   // of a configuration write, a third of the offsets in each seed.
@@ -3071,6 +3139,7 @@
       "edges":          test_edges();
       "ring":           test_ring();
       "pairing":        test_pairing();
+      "synced":         test_synced();
       "reset_crossing": begin
         test_reset_crossing();
         if (repeat_domains != "") reset_pairs();
--- a/tb/cie_tb_status_check.sv
+++ b/tb/cie_tb_status_check.sv
@@ -4,14 +4,14 @@
   input logic        clk,
   input logic        ring_clk,
   input logic        status_toggle,
-  input logic [33:0] status_data,
+  input logic [34:0] status_data,
   input logic        core_idle,
   input logic        ring_rst_n,
   input logic        ring_core_in_reset,
   input logic        ring_idle,
   input logic        ring_toggle_sync,
   input logic        ring_seen,
-  input logic [33:0] status_shadow
+  input logic [34:0] status_shadow
 );
 
   // CORE SNAPSHOTS
@@ -20,14 +20,14 @@
   // made it. Only a toggle out of idle sends a snapshot. Any other change,
   // a clear in particular, withdraws it.
   logic        core_toggle;
-  logic [33:0] core_data;
+  logic [34:0] core_data;
   logic        core_was_idle;
   bit          snapshot_live;
   real         core_edge_ns;
   real         changed_ns;     // clk edge of the last change
 
   // RING LOADS
-  logic [33:0] ring_shadow;
+  logic [34:0] ring_shadow;
   bit          ring_loaded;
   real         ring_edge_ns;
   real         load_ns;
@@ -76,7 +76,7 @@
       end
       load_ns = $realtime;
     end
-    if (status_shadow !== ring_shadow && !ring_loaded && status_shadow !== 34'd0) begin
+    if (status_shadow !== ring_shadow && !ring_loaded && status_shadow !== 35'd0) begin
       cie_tb.fail($sformatf("status shadow: changed from %h to %h without a load", ring_shadow, status_shadow));
     end
     ring_shadow = status_shadow;
--- a/tb/array/cie_array_tb.sv
+++ b/tb/array/cie_array_tb.sv
@@ -459,6 +459,7 @@
   bit          status_incomplete [0:COPIES-1];
   bit          status_skipped [0:COPIES-1];
   bit          status_bus_error [0:COPIES-1];
+  bit          status_synced [0:COPIES-1];
   int          images_done [0:COPIES-1];
   logic [31:0] last_offset_expected [0:COPIES-1];
   bit          image_after_reset_seen [0:COPIES-1];
@@ -493,6 +494,7 @@
     status_incomplete[c] = 1'b0;
     status_skipped[c] = 1'b0;
     status_bus_error[c] = 1'b0;
+    status_synced[c] = 1'b0;
     images_done[c] = 0;
     last_offset_expected[c] = 32'd0;
   endtask
@@ -742,6 +744,7 @@
           fail($sformatf("copy %0d: coord_e_data %h, expected %h (serial %0d)", k - 1, coord_data[k], beat.data,
                          beat.serial));
         end
+        if (beat.data[23:22] == first_number[k - 1]) status_synced[k - 1] = 1'b1;
       end
     end
 
@@ -1513,8 +1516,8 @@
   // Every bit of STATUS is compared with the copy's model, then LAST_OFFSET.
   task automatic check_status(input int c, input string where);
     logic [31:0] value, expected;
-    expected = {16'd0, 8'(images_done[c]), 3'd0, 1'b1, status_bus_error[c], status_skipped[c],
-                status_incomplete[c], status_truncated[c]};
+    expected = {16'd0, 8'(images_done[c]), 2'd0, status_synced[c], 1'b1, status_bus_error[c],
+                status_skipped[c], status_incomplete[c], status_truncated[c]};
     register_read(c, ADDRESS_STATUS, value);
     if (value !== expected) begin
       fail($sformatf("%s: copy %0d STATUS %h, expected %h", where, c, value, expected));
