--- a/tb/cie_tb.sv
+++ b/tb/cie_tb.sv
@@ -413,6 +413,7 @@
   bit           ring_started [0:RING_IDS-1];
   logic [31:0]  ring_value [0:RING_IDS-1];
   int           ring_frames_checked;
+  int           ring_snapshot [0:RING_IDS-1];   // address of a STATUS or LAST_OFFSET read, else -1
 
   logic         model_control;
   logic [8:0]   model_override_x;
@@ -459,6 +460,7 @@
   bit         image_active;
   int         image_index;
   bit         image_hold;
+  bit         image_pause;   // no beat offered, in mid-image too
   int         image_gap_percent;
   int         next_tag;
   int         next_number;
@@ -484,8 +486,12 @@
   bit         tag_once [0:MAX_TAGS-1];     // only its first wrong intensity is reported
   bit         tag_failed [0:MAX_TAGS-1];
 
+  localparam int FAULT_OLD_NUMBER = 5;  // one beat carries the image number before, and the image ends there
+
   function automatic int job_length(input image_job_t job);
-    return (int'(job.fault) == FAULT_CUT) ? int'(job.fault_beat) : IMAGE_BEATS;
+    if (int'(job.fault) == FAULT_CUT) return int'(job.fault_beat);
+    if (int'(job.fault) == FAULT_OLD_NUMBER) return int'(job.fault_beat) + 1;
+    return IMAGE_BEATS;
   endfunction
 
   function automatic logic [69:0] job_beat(input image_job_t job, input int index);
@@ -497,6 +503,7 @@
     if (index == int'(job.fault_beat)) begin
       case (int'(job.fault))
         FAULT_NUMBER: control[4:3] = job.number + 2'd1;
+        FAULT_OLD_NUMBER: control[4:3] = job.number - 2'd1;
         FAULT_KIND:   control[0] = ~control[0];
         FAULT_FIRST:  control[1] = 1'b1;
         default: ;
@@ -564,14 +571,18 @@
 
   // PAIRING MODEL
   // The bench follows the copy's view of the coordinate stream: images by
-  // number, the open image, and skipping after a core reset.
+  // number, the open image, and skipping after a core reset. An image
+  // opened by the coordinate stream pairs with the oldest image of its
+  // number that the loader has started since the reset and that no
+  // coordinates have taken yet, so an abandoned image is matched by its own
+  // coordinates even after the loader has started the next image of that
+  // number.
   bit          await_first;
   bit          skip_to_first;
   logic [1:0]  first_number;
   coord_beat_t deferred [$];
   int          deferred_taken [$];
-  bit          number_known [0:3];
-  int          number_tag [0:3];
+  int          unpaired [$];
   bit          open_valid;
   logic [1:0]  open_number;
   int          open_tag;
@@ -592,6 +603,92 @@
   bit          last_offset_valid;
   logic [31:0] last_offset_expected;
 
+  // SNAPSHOT MODEL
+  // The values that STATUS and LAST_OFFSET can take, in the order in which
+  // the core sends them. Each is entered no later than the core can have
+  // it, so a read must return one of them, and none older than the value
+  // that the read before returned. Zero is entered when the core pin falls
+  // and the configured bit when it rises, the earliest that either can
+  // reach the ring node.
+  bit          snapshot_watch;
+  logic [31:0] status_history [$];
+  logic [31:0] offset_history [$];
+  int          status_floor;
+  int          offset_floor;
+  int          snapshot_reads;
+  int          snapshot_changes;
+  logic [31:0] snapshot_last_status;
+  logic [31:0] snapshot_last_offset;
+
+  function automatic logic [31:0] status_now();
+    if (rst_n !== 1'b1) return 32'd0;
+    return {16'd0, 8'(images_done), 3'd0, 1'b1, status_bus_error, status_skipped, status_incomplete,
+            status_truncated};
+  endfunction
+
+  function automatic logic [31:0] offset_now();
+    return (rst_n !== 1'b1) ? 32'd0 : last_offset_expected;
+  endfunction
+
+  task automatic snapshot_start();
+    status_history.delete();
+    offset_history.delete();
+    status_history.push_back(status_now());
+    offset_history.push_back(offset_now());
+    status_floor = 0;
+    offset_floor = 0;
+    snapshot_last_status = status_now();
+    snapshot_last_offset = offset_now();
+    snapshot_watch = 1'b1;
+  endtask
+
+  always @(negedge clk) begin
+    if (snapshot_watch) begin
+      if (status_now() !== status_history[$]) status_history.push_back(status_now());
+      if (offset_now() !== offset_history[$]) offset_history.push_back(offset_now());
+    end
+  end
+
+  function automatic string snapshot_list(input logic [31:0] history [$], input int floor);
+    string text;
+    text = "";
+    for (int i = floor; i < history.size(); i++) text = {text, (i > floor) ? ", " : "", $sformatf("%h", history[i])};
+    return text;
+  endfunction
+
+  task automatic snapshot_check(input logic [6:0] address, input logic [31:0] value);
+    logic [31:0] care;
+    int found;
+    snapshot_reads = snapshot_reads + 1;
+    found = -1;
+    if (address == ADDRESS_STATUS) begin
+      care = {16'hFFFF, 8'hFF, 3'b111, 1'b1, care_bus_error, care_skipped, care_incomplete, care_truncated};
+      for (int i = status_history.size() - 1; i >= status_floor; i--) begin
+        if ((status_history[i] & care) === (value & care)) found = i;
+      end
+      if (found < 0) begin
+        fail($sformatf("STATUS read %h, which is none of the core's snapshots since the last read (%s)", value,
+                       snapshot_list(status_history, status_floor)));
+      end else begin
+        status_floor = found;
+      end
+      if (value !== snapshot_last_status) snapshot_changes = snapshot_changes + 1;
+      snapshot_last_status = value;
+    end else begin
+      for (int i = offset_history.size() - 1; i >= offset_floor; i--) begin
+        if (offset_history[i] === value) found = i;
+      end
+      if (found < 0) begin
+        fail($sformatf("LAST_OFFSET read %h, which is none of the core's snapshots since the last read (%s)", value,
+                       snapshot_list(offset_history, offset_floor)));
+      end else begin
+        offset_floor = found;
+      end
+      if (value !== snapshot_last_offset) snapshot_changes = snapshot_changes + 1;
+      snapshot_last_offset = value;
+    end
+  endtask
+
   // CORE RESET TRACKING
   // Edges are counted from the first one that samples the pin low. The
   // ports may still transfer at edges 1 to 4, and never from edge 5 until
@@ -616,7 +713,7 @@
     deferred_taken.delete();
     await_first = 1'b1;
     skip_to_first = 1'b0;
-    for (int n = 0; n < 4; n++) number_known[n] = 1'b0;
+    unpaired.delete();
     open_valid = 1'b0;
     skipped_since_reset = 1'b0;
     image_after_reset_seen = 1'b0;
@@ -668,11 +765,9 @@
       tag_third_y[tag] = clamp_offset(signed9(core_third_y));
     end
     tag_alive[tag] = {core_third_valid, core_other_valid, 1'b1};
-    number_known[job.number] = 1'b1;
-    number_tag[job.number] = tag;
+    unpaired.push_back(tag);
     if (tag_abandoned[tag]) begin
       status_bus_error = 1'b1;
-      care_skipped = 1'b0;
     end else begin
       last_offset_valid = 1'b1;
       last_offset_expected = {1'b1, 1'b0, job.number, 3'd0, 9'(image_measured_y[job.image]), 7'd0,
@@ -754,16 +849,23 @@
       status_truncated = 1'b1;
     end
     if (!open_valid) begin
+      int match;
       open_valid = 1'b1;
       open_number = number;
       open_sequence = 0;
-      if (!number_known[number]) begin
+      match = -1;
+      for (int i = unpaired.size() - 1; i >= 0; i--) begin
+        if (tag_job_number[unpaired[i]] == int'(number)) match = i;
+      end
+      if (match < 0) begin
         fail($sformatf("coordinate beat %h of image number %0d taken before that image was started",
                        beat.data, number));
         open_sampled = 1'b0;
       end else begin
-        open_tag = number_tag[number];
+        open_tag = unpaired[match];
+        unpaired.delete(match);
         open_sampled = !tag_abandoned[open_tag];
+        if (!open_sampled) status_skipped = 1'b1;
         if (int'(beat.tag) != open_tag) begin
           fail($sformatf("bench: coordinate beat built for image %0d pairs with image %0d",
                          beat.tag, open_tag));
@@ -1085,7 +1187,7 @@
         image_active = 1'b1;
         image_index = 0;
       end
-      if (image_active && !random_percent(RNG_IMAGE, image_gap_percent)) begin
+      if (image_active && !image_pause && !random_percent(RNG_IMAGE, image_gap_percent)) begin
         logic [69:0] beat;
         beat = job_beat(image_current, image_index);
         img_valid <= 1'b1;
@@ -1191,6 +1293,9 @@
         end
       end
     end
+    ring_snapshot[frame.id % RING_IDS] = (snapshot_watch && target && length == 6 && !command[7] && !entry.may_drop
+                                          && (command[6:0] == ADDRESS_STATUS || command[6:0] == ADDRESS_LAST_OFFSET))
+                                         ? int'(command[6:0]) : -1;
     if (target && length == 6 && command[7]) begin
       if (entry.may_drop) begin
         if (command[6:0] == ADDRESS_SCRATCH) model_scratch_known = 1'b0;
@@ -1259,6 +1364,9 @@
       end
     end
     ring_value[entry.id % RING_IDS] = bytes[47:16];
+    if (ring_snapshot[entry.id % RING_IDS] >= 0 && length == 6) begin
+      snapshot_check(7'(ring_snapshot[entry.id % RING_IDS]), bytes[47:16]);
+    end
     ring_good[entry.id % RING_IDS] = (length == 6) && (int'(entry.length) == 6);
     ring_done[entry.id % RING_IDS] = 1'b1;
   endtask
@@ -1554,6 +1662,34 @@
     queue_coordinates(tag, base, count, 0, end_mark, sequence_skip, 0, GROUP_PLAIN, 0, 0);
   endtask
 
+  task automatic queue_pool_coordinates(input int tag, input int count, input int delay_first);
+    int base;
+    if (random_pool_base < 0) new_clusters(RANDOM_POOL, RNG_TEST, random_pool_base);
+    base = random_pool_base + random_below(RNG_TEST, RANDOM_POOL - count + 1);
+    queue_coordinates(tag, base, count, 0, 1'b1, -1, 0, GROUP_PLAIN, delay_first, 0);
+  endtask
+
+  // One image, sent once everything before it has ended. With lead 0 its
+  // first template beat and first coordinate beat are offered in the same
+  // cycle. A negative lead offers the coordinates that many cycles ahead,
+  // a positive one that many cycles behind. Nothing is sent, and sent is
+  // 0, if the traffic before it never ended.
+  task automatic send_paired(input int image, input int clusters, input int fault, input int fault_beat,
+                             input int lead, input string where, output int tag, output bit sent);
+    int errors_before;
+    errors_before = errors;
+    wait_idle(where, 6000);
+    sent = (errors == errors_before);
+    if (!sent) return;
+    image_hold = (lead < 0);
+    queue_image(image, fault, fault_beat, tag);
+    queue_pool_coordinates(tag, clusters, (lead > 0) ? lead : 0);
+    if (lead < 0) begin
+      wait_cycles(-lead);
+      image_hold = 1'b0;
+    end
+  endtask
+
   // CONFIGURATION
   // The image bus is held at an image boundary while the configuration
   // changes, so that every image runs with one known set.
@@ -1711,6 +1847,19 @@
     end
   endtask
 
+  // Reads of one register of this node, one to three idle cycles apart
+  bit         snapshot_reading;
+  logic [6:0] snapshot_address;
+
+  task automatic read_snapshots();
+    while (snapshot_reading) begin
+      if (ring_frames.size() < 2) begin
+        ring_send(make_frame(8'h00, {1'b0, snapshot_address}, random_word(RNG_RING), 6, 1 + random_below(RNG_RING, 3)));
+      end
+      @(negedge ring_clk);
+    end
+  endtask
+
   // TEST: WORKLOAD
   // Eight images back to back, the model's four twice, everything at full
   // rate. The image period is the mean distance between the ends of the
@@ -1964,14 +2113,17 @@
   // TEST: RING
   // This node is the second of four. Frames for the first arrive done,
   // frames for the third and fourth arrive with hop counts 1 and 2.
+  localparam int SNAPSHOT_SWEEP = 6;
+
   task automatic test_ring();
     int first, count, tag;
     logic [31:0] value;
     ring_frame_t frame;
-    watchdog_ns = 40000.0;
+    watchdog_ns = 60000.0;
     load_scene("workload", first, count);
     if (count == 0) return;
     start_run();
+    snapshot_start();
 
     // every register after reset
     register_check(ADDRESS_ID, IDENTIFICATION, "reset value");
@@ -2062,13 +2214,47 @@
     ring_feeding = 1'b0;
     wait_ring_idle();
     check_status("ring end");
+
+    // snapshots: LAST_OFFSET read back to back while an image registers,
+    // then STATUS, the last read of it over a core reset whose pin falls one
+    // ring cycle later in the frame each time. The reset clears the image
+    // count and the configured bit together, so a read that it splits
+    // returns a mix.
+    for (int k = 0; k < SNAPSHOT_SWEEP; k++) begin
+      snapshot_address = ADDRESS_LAST_OFFSET;
+      snapshot_reading = 1'b1;
+      fork
+        read_snapshots();
+      join_none
+      queue_random_image(first + k % count, 16, FAULT_NONE, 0, 1'b1, -1, tag);
+      wait_idle("snapshot reads", 15000);
+      snapshot_address = ADDRESS_STATUS;
+      wait_ns(200.0);
+      snapshot_reading = 1'b0;
+      wait_ring_idle();
+      frame = make_frame(8'h00, {1'b0, ADDRESS_STATUS}, random_word(RNG_RING), 6, 1);
+      ring_send(frame);
+      while (!ring_started[frame.id % RING_IDS]) @(negedge ring_clk);
+      repeat (k) @(negedge ring_clk);
+      core_reset_pulse(200.0);
+      ring_wait(frame.id);
+    end
+    wait_ring_idle();
+    snapshot_watch = 1'b0;
+    $display("ring: %0d reads of STATUS and LAST_OFFSET, %0d changes seen", snapshot_reads, snapshot_changes);
+    if (snapshot_changes < SNAPSHOT_SWEEP) fail($sformatf("ring: only %0d snapshot changes seen", snapshot_changes));
     if (ring_frames_checked < 100) fail($sformatf("ring: only %0d frames checked", ring_frames_checked));
   endtask
 
   // TEST: PAIRING
   task automatic test_pairing();
-    int first, count, tag, target;
-    watchdog_ns = 60000.0;
+    int first, count, tag, target, waited;
+    int reused [0:4];
+    int behind [0:4];
+    int paused;
+    int leads [0:3];
+    bit sent;
+    watchdog_ns = 80000.0;
     load_scene("workload", first, count);
     if (count == 0) return;
     start_run();
@@ -2086,6 +2272,80 @@
     wait_idle("sequence gap", 12000);
     check_status("sequence gap");
 
+    // four abandoned images, then one with the first one's number; no
+    // coordinate is offered until the loader has started the fifth
+    for (int i = 0; i < 5; i++) begin
+      queue_image(first + i % count, (i < 4) ? FAULT_OLD_NUMBER : FAULT_NONE, TEMPLATE_BEATS + 20, reused[i]);
+    end
+    waited = 0;
+    while (!tag_started[reused[4]] && waited < 6000) begin
+      wait_cycles(1);
+      waited = waited + 1;
+    end
+    if (!tag_started[reused[4]]) fail("numbers reused: the loader never started the image after four abandoned ones");
+    for (int i = 0; i < 5; i++) queue_pool_coordinates(reused[i], 10, 0);
+    wait_idle("numbers reused", 6000);
+    check_status("numbers reused");
+
+    // two whole images, then three abandoned before their half is needed,
+    // the last with the first one's number; no coordinate is offered until
+    // the loader has taken that last one's faulty beat, so the first image's
+    // coordinates come after the loader has started and abandoned another
+    // image of its number
+    for (int i = 0; i < 5; i++) begin
+      queue_image(first + i % count, (i < 2) ? FAULT_NONE : FAULT_OLD_NUMBER, TEMPLATE_BEATS + 5, behind[i]);
+    end
+    waited = 0;
+    while (!tag_started[behind[4]] && waited < 12000) begin
+      wait_cycles(1);
+      waited = waited + 1;
+    end
+    if (!tag_started[behind[4]]) fail("abandoned behind a loaded image: the loader never started the fifth image");
+    wait_cycles(TEMPLATE_BEATS * 2 + 40);
+    for (int i = 0; i < 5; i++) queue_pool_coordinates(behind[i], 10, 0);
+    wait_idle("abandoned behind a loaded image", 6000);
+    check_status("abandoned behind a loaded image");
+
+    // an image whose pixel part pauses after the patch rows until its
+    // registration has ended, so that its offset is known before its last
+    // pixel is written; its coordinates wait at the west meanwhile
+    queue_image(first, FAULT_NONE, 0, paused);
+    queue_pool_coordinates(paused, 10, 0);
+    waited = 0;
+    while (!(image_active && image_current.tag == paused && image_index >= TEMPLATE_BEATS + 700) && waited < 6000) begin
+      wait_cycles(1);
+      waited = waited + 1;
+    end
+    image_pause = 1'b1;
+    wait_cycles(1500);
+    image_pause = 1'b0;
+    wait_idle("offset before the last pixel", 6000);
+    check_status("offset before the last pixel");
+
+    // an abandoned image and the image four after it, each image sent once
+    // the one before has ended, its coordinates with its template
+    send_paired(first, 10, FAULT_OLD_NUMBER, TEMPLATE_BEATS + 700, 0, "before an abandoned image", tag, sent);
+    for (int i = 1; i <= 4 && sent; i++) begin
+      send_paired(first + i % count, 10, FAULT_NONE, 0, 0, $sformatf("image %0d after an abandoned image", i), tag,
+                  sent);
+    end
+
+    // four more abandoned images and the four after them, the coordinates
+    // of each a few cycles ahead of or behind its template
+    leads[0] = -4;
+    leads[1] = -1;
+    leads[2] = 1;
+    leads[3] = 3;
+    for (int i = 0; i < 4 && sent; i++) begin
+      send_paired(first + i, 10, FAULT_OLD_NUMBER, TEMPLATE_BEATS + 20, 0, "four abandoned images", tag, sent);
+    end
+    for (int i = 0; i < 4 && sent; i++) begin
+      send_paired(first + i, 10, FAULT_NONE, 0, leads[i],
+                  $sformatf("image after four abandoned ones, lead %0d", leads[i]), tag, sent);
+    end
+    if (!sent) return;
+    wait_idle("images after four abandoned ones", 6000);
+
     // bus errors: each faulty image is abandoned and its coordinates pass
     queue_random_image(first + 1, 64, FAULT_NUMBER, TEMPLATE_BEATS + 10, 1'b1, -1, tag);
     queue_random_image(first + 2, 64, FAULT_NONE, 0, 1'b1, -1, tag);
@@ -3017,8 +3277,8 @@
       ring_good[i] = 1'b0;
       ring_started[i] = 1'b0;
       ring_value[i] = 32'd0;
+      ring_snapshot[i] = -1;
     end
-    for (int n = 0; n < 4; n++) number_tag[n] = 0;
     open_number = 2'd0;
     open_tag = 0;
     open_sampled = 1'b0;
@@ -3033,6 +3293,9 @@
     ring_enable = 1'b1;
     ring_next_id = 0;
     ring_frames_checked = 0;
+    snapshot_watch = 1'b0;
+    snapshot_reads = 0;
+    snapshot_changes = 0;
     ring_low_run = 0;
     ring_high_run = 0;
     ring_reset_acted = 1'b0;
