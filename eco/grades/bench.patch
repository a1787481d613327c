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
@@ -563,15 +570,18 @@
   int          beats_seen;
 
   // PAIRING MODEL
-  // The bench follows the copy's view of the coordinate stream: images by
-  // number, the open image, and skipping after a core reset.
+  // The bench follows the copy's view of the coordinate stream: the open
+  // image, and skipping after a core reset. An image opened by the
+  // coordinate stream pairs with the loader's image that its beats were
+  // built for, whatever else the loader has started. The loader's images
+  // before it that no coordinates have taken are passed: their coordinates
+  // were lost west of the copy, and a loaded one sets the skipped bit.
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
@@ -592,6 +602,92 @@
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
@@ -616,7 +712,7 @@
     deferred_taken.delete();
     await_first = 1'b1;
     skip_to_first = 1'b0;
-    for (int n = 0; n < 4; n++) number_known[n] = 1'b0;
+    unpaired.delete();
     open_valid = 1'b0;
     skipped_since_reset = 1'b0;
     image_after_reset_seen = 1'b0;
@@ -668,11 +764,9 @@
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
@@ -754,20 +848,26 @@
       status_truncated = 1'b1;
     end
     if (!open_valid) begin
+      int match;
       open_valid = 1'b1;
       open_number = number;
       open_sequence = 0;
-      if (!number_known[number]) begin
-        fail($sformatf("coordinate beat %h of image number %0d taken before that image was started",
-                       beat.data, number));
+      match = -1;
+      for (int i = unpaired.size() - 1; i >= 0; i--) begin
+        if (unpaired[i] == int'(beat.tag)) match = i;
+      end
+      if (match < 0) begin
+        fail($sformatf("coordinate beat %h of image %0d (number %0d) taken before that image was started",
+                       beat.data, beat.tag, number));
         open_sampled = 1'b0;
       end else begin
-        open_tag = number_tag[number];
-        open_sampled = !tag_abandoned[open_tag];
-        if (int'(beat.tag) != open_tag) begin
-          fail($sformatf("bench: coordinate beat built for image %0d pairs with image %0d",
-                         beat.tag, open_tag));
+        for (int i = 0; i < match; i++) begin
+          if (!tag_abandoned[unpaired[i]]) status_skipped = 1'b1;
         end
+        open_tag = unpaired[match];
+        for (int i = 0; i <= match; i++) void'(unpaired.pop_front());
+        open_sampled = !tag_abandoned[open_tag];
+        if (!open_sampled) status_skipped = 1'b1;
       end
     end
     if (sequence_number != 12'(open_sequence)) begin
@@ -1085,7 +1185,7 @@
         image_active = 1'b1;
         image_index = 0;
       end
-      if (image_active && !random_percent(RNG_IMAGE, image_gap_percent)) begin
+      if (image_active && !image_pause && !random_percent(RNG_IMAGE, image_gap_percent)) begin
         logic [69:0] beat;
         beat = job_beat(image_current, image_index);
         img_valid <= 1'b1;
@@ -1191,6 +1291,9 @@
         end
       end
     end
+    ring_snapshot[frame.id % RING_IDS] = (snapshot_watch && target && length == 6 && !command[7] && !entry.may_drop
+                                          && (command[6:0] == ADDRESS_STATUS || command[6:0] == ADDRESS_LAST_OFFSET))
+                                         ? int'(command[6:0]) : -1;
     if (target && length == 6 && command[7]) begin
       if (entry.may_drop) begin
         if (command[6:0] == ADDRESS_SCRATCH) model_scratch_known = 1'b0;
@@ -1259,6 +1362,9 @@
       end
     end
     ring_value[entry.id % RING_IDS] = bytes[47:16];
+    if (ring_snapshot[entry.id % RING_IDS] >= 0 && length == 6) begin
+      snapshot_check(7'(ring_snapshot[entry.id % RING_IDS]), bytes[47:16]);
+    end
     ring_good[entry.id % RING_IDS] = (length == 6) && (int'(entry.length) == 6);
     ring_done[entry.id % RING_IDS] = 1'b1;
   endtask
@@ -1554,6 +1660,34 @@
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
@@ -1711,6 +1845,19 @@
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
@@ -1964,14 +2111,17 @@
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
@@ -2062,13 +2212,271 @@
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
 
+  // STREAM PAIRING CASES
+  // Each case starts once the traffic before it has ended. Run alone with
+  // +test=pairing_stream, +stream_case=N selects case N and 0 runs all.
+  int stream_case;
+
+  task automatic wait_bus_beat(input int tag, input int index, input int limit, output bit reached);
+    int waited;
+    waited = 0;
+    while (!(image_active && image_current.tag == tag && image_index >= index) && waited < limit) begin
+      wait_cycles(1);
+      waited = waited + 1;
+    end
+    reached = image_active && image_current.tag == tag && image_index >= index;
+  endtask
+
+  task automatic wait_started(input int tag, input int limit, output bit reached);
+    int waited;
+    waited = 0;
+    while (!tag_started[tag] && waited < limit) begin
+      wait_cycles(1);
+      waited = waited + 1;
+    end
+    reached = tag_started[tag];
+  endtask
+
+  // A whole image, three abandoned on a pixel beat before their half is
+  // needed, each with one empty coordinate beat, and a whole image with the
+  // first one's number. No coordinate is offered until the loader has taken
+  // the last image's pixel beats up to its wait for the first one's half,
+  // so the last image's beats reach the head while the first image still
+  // holds that half.
+  task automatic pairing_after_abandoned(input int first, input int count);
+    int tags [0:4];
+    bit reached;
+    for (int i = 0; i < 5; i++) begin
+      queue_image(first + i % count, (i == 0 || i == 4) ? FAULT_NONE : FAULT_OLD_NUMBER,
+                  TEMPLATE_BEATS + random_below(RNG_TEST, 17), tags[i]);
+    end
+    wait_bus_beat(tags[4], TEMPLATE_BEATS + 18, 8000, reached);
+    if (!reached) begin
+      fail("three abandoned images: the loader never reached the last image's pixel beat 18");
+      return;
+    end
+    wait_cycles(20);
+    queue_pool_coordinates(tags[0], 1 + random_below(RNG_TEST, 8), 0);
+    for (int i = 1; i < 4; i++) queue_pool_coordinates(tags[i], 0, 0);
+    queue_pool_coordinates(tags[4], 10, 0);
+    wait_idle("image after three abandoned ones", 8000);
+    check_status("image after three abandoned ones");
+  endtask
+
+  // Sixteen images abandoned on a pixel beat before their half is needed,
+  // four of each number, each with up to four clusters, then two whole
+  // images. No coordinate is offered until the loader has started the first
+  // whole one, so every verdict on the sixteen waits for the stream.
+  task automatic pairing_many_abandoned(input int first, input int count);
+    int tags [0:17];
+    bit reached;
+    for (int i = 0; i < 18; i++) begin
+      queue_image(first + i % count, (i < 16) ? FAULT_OLD_NUMBER : FAULT_NONE,
+                  TEMPLATE_BEATS + random_below(RNG_TEST, 17), tags[i]);
+    end
+    wait_started(tags[16], 12000, reached);
+    if (!reached) begin
+      fail("sixteen abandoned images: the loader never started the image after them");
+      return;
+    end
+    for (int i = 0; i < 16; i++) queue_pool_coordinates(tags[i], random_below(RNG_TEST, 5), 0);
+    for (int i = 16; i < 18; i++) queue_pool_coordinates(tags[i], 10, 0);
+    wait_idle("images after sixteen abandoned ones", 8000);
+    check_status("images after sixteen abandoned ones");
+  endtask
+
+  // Four whole images, then one whose only coordinate beat is lost west of
+  // the copy, abandoned here on a pixel beat or whole, and six images of ten
+  // clusters, the first of which has lost its first beat too. The beats
+  // after the loss come 100 to 150 ns later, as after a core reset of the
+  // copy west of this one, which held both lost beats.
+  task automatic pairing_lost_image(input int first, input int count, input bit whole);
+    int tags [0:10];
+    int base;
+    string where;
+    where = whole ? "lost coordinates of a loaded image" : "lost coordinates of an abandoned image";
+    for (int i = 0; i < 11; i++) begin
+      queue_image(first + i % count, (i == 4 && !whole) ? FAULT_OLD_NUMBER : FAULT_NONE,
+                  TEMPLATE_BEATS + random_below(RNG_TEST, 17), tags[i]);
+    end
+    for (int i = 0; i < 4; i++) queue_pool_coordinates(tags[i], 10, 0);
+    if (random_pool_base < 0) new_clusters(RANDOM_POOL, RNG_TEST, random_pool_base);
+    base = random_pool_base + random_below(RNG_TEST, RANDOM_POOL - 10 + 1);
+    queue_coordinates(tags[5], base + 2, 8, 1, 1'b1, -1, 0, GROUP_PLAIN,
+                      cycles_for_ns(100.0 + real'(random_below(RNG_TEST, 51))), 0);
+    for (int i = 6; i < 11; i++) queue_pool_coordinates(tags[i], 10, 0);
+    wait_idle(where, 30000);
+    check_status(where);
+  endtask
+
+  // Four whole images, then three whose only coordinate beats are all lost
+  // west of the copy, each abandoned here or whole at random, and three
+  // whole images. The first image after the loss has the number of the last
+  // image before it.
+  task automatic pairing_three_lost(input int first, input int count);
+    int tags [0:9];
+    for (int i = 0; i < 10; i++) begin
+      queue_image(first + i % count, (i >= 4 && i < 7 && random_percent(RNG_TEST, 50)) ? FAULT_OLD_NUMBER : FAULT_NONE,
+                  TEMPLATE_BEATS + random_below(RNG_TEST, 17), tags[i]);
+    end
+    for (int i = 0; i < 10; i++) begin
+      if (i < 4 || i >= 7) queue_pool_coordinates(tags[i], 10, (i == 7) ? cycles_for_ns(100.0) : 0);
+    end
+    wait_idle("three images lost", 30000);
+    check_status("three images lost");
+  endtask
+
+  // Abandoned images until the loader holds back the next one, which it
+  // must do once it has started AHEAD_IMAGES images after the last
+  // coordinate image taken, then two whole images. The held image's first
+  // two beats wait in the loader's buffer. The coordinates come once the
+  // loader has waited.
+  localparam int AHEAD_IMAGES = 64;
+
+  task automatic pairing_loader_ahead(input int first, input int count);
+    int tags [0:AHEAD_IMAGES + 2];
+    bit reached;
+    for (int i = 0; i <= AHEAD_IMAGES + 2; i++) begin
+      queue_image(first + i % count, (i < AHEAD_IMAGES + 1) ? FAULT_OLD_NUMBER : FAULT_NONE,
+                  TEMPLATE_BEATS + random_below(RNG_TEST, 17), tags[i]);
+    end
+    wait_started(tags[AHEAD_IMAGES - 1], AHEAD_IMAGES * 400, reached);
+    if (!reached) begin
+      fail($sformatf("loader ahead: the loader never started image %0d of the run", AHEAD_IMAGES));
+      return;
+    end
+    wait_cycles(2000);
+    if (!(image_active && image_current.tag == tags[AHEAD_IMAGES] && image_index <= 2)) begin
+      fail($sformatf("loader ahead: the loader took more than two beats of image %0d before any coordinates came",
+                     AHEAD_IMAGES + 1));
+    end
+    for (int i = 0; i <= AHEAD_IMAGES + 2; i++) begin
+      queue_pool_coordinates(tags[i], (i <= AHEAD_IMAGES) ? random_below(RNG_TEST, 5) : 10, 0);
+    end
+    wait_idle("loader ahead", 12000);
+    check_status("loader ahead");
+  endtask
+
+  // A whole image, an image abandoned on its template beat 1, and a whole
+  // image with the first one's number bit, which reaches the loader while
+  // the first image's offset is still being measured. The first image
+  // starts with registration on; while it waits before its patch rows, the
+  // override is written with registration off, so the first image must keep
+  // its measured offset (Interface, Registers: one configuration throughout)
+  // and the third image takes the override. No intensity of the first image
+  // may leave before the third image's first beat is taken, or the case has
+  // not met the image it was built for.
+  localparam logic [8:0] HELD_OVERRIDE_X = 9'd150;
+  localparam logic [8:0] HELD_OVERRIDE_Y = 9'h16A;  // -150
+
+  task automatic pairing_offset_pending(input int first, input int count);
+    int tags [0:2];
+    int intensities_before;
+    int held_from;
+    bit reached;
+    logic       saved_control;
+    logic [8:0] saved_x, saved_y;
+    saved_control = core_control;
+    saved_x = core_override_x;
+    saved_y = core_override_y;
+    if (!core_control) configure(1'b1, core_override_x, core_override_y);
+    for (int i = 0; i < 3; i++) begin
+      queue_image(first + i % count, (i == 1) ? FAULT_OLD_NUMBER : FAULT_NONE, 1, tags[i]);
+    end
+    queue_pool_coordinates(tags[0], 10, 0);
+    queue_pool_coordinates(tags[1], 0, 0);
+    queue_pool_coordinates(tags[2], 10, 0);
+    intensities_before = intensities_checked;
+    wait_bus_beat(tags[0], TEMPLATE_BEATS + 64, 4000, reached);
+    if (!reached) begin
+      fail("offset pending: the loader never reached the first image's pixel beat 64");
+      return;
+    end
+    image_pause = 1'b1;
+    core_config_changing = 1'b1;
+    register_write(ADDRESS_OVERRIDE, {7'd0, HELD_OVERRIDE_Y, 7'd0, HELD_OVERRIDE_X});
+    register_write(ADDRESS_CONTROL, 32'd0);
+    wait_ns(1500.0);
+    core_control = 1'b0;
+    core_override_x = HELD_OVERRIDE_X;
+    core_override_y = HELD_OVERRIDE_Y;
+    core_config_changing = 1'b0;
+    image_pause = 1'b0;
+    wait_started(tags[2], 4000, reached);
+    if (!reached) begin
+      fail("offset pending: the third image's first beat was never taken");
+    end else if (intensities_checked != intensities_before) begin
+      fail("offset pending: an intensity of the first image left before the third image's first beat was taken");
+    end else begin
+      held_from = cycle;
+      wait_bus_beat(tags[2], 3, 4000, reached);
+      $display("offset pending: the third image's beat 2 was taken %0d cycles after its beat 0", cycle - held_from);
+    end
+    wait_idle("offset pending", 8000);
+    check_status("offset pending");
+    configure(saved_control, saved_x, saved_y);
+  endtask
+
+  task automatic pairing_stream_cases(input int first, input int count);
+    if (stream_case == 0 || stream_case == 1) pairing_after_abandoned(first, count);
+    if (stream_case == 0 || stream_case == 2) pairing_many_abandoned(first, count);
+    if (stream_case == 0 || stream_case == 3) pairing_lost_image(first, count, 1'b0);
+    if (stream_case == 0 || stream_case == 4) pairing_lost_image(first, count, 1'b1);
+    if (stream_case == 0 || stream_case == 5) pairing_three_lost(first, count);
+    if (stream_case == 0 || stream_case == 6) pairing_loader_ahead(first, count);
+    if (stream_case == 0 || stream_case == 7) pairing_offset_pending(first, count);
+  endtask
+
+  task automatic test_pairing_stream();
+    int first, count;
+    watchdog_ns = 150000.0;
+    load_scene("workload", first, count);
+    if (count == 0) return;
+    start_run();
+    pairing_stream_cases(first, count);
+  endtask
+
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
+    watchdog_ns = 200000.0;
     load_scene("workload", first, count);
     if (count == 0) return;
     start_run();
@@ -2086,6 +2494,83 @@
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
+    // the coordinate stream's own cases
+    pairing_stream_cases(first, count);
+
     // bus errors: each faulty image is abandoned and its coordinates pass
     queue_random_image(first + 1, 64, FAULT_NUMBER, TEMPLATE_BEATS + 10, 1'b1, -1, tag);
     queue_random_image(first + 2, 64, FAULT_NONE, 0, 1'b1, -1, tag);
@@ -2905,6 +3390,7 @@
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
     if (!$value$plusargs("seed=%d", seed)) seed = 1;
     if (!$value$plusargs("lanes=%d", lanes)) lanes = 4;
+    if (!$value$plusargs("stream_case=%d", stream_case)) stream_case = 0;
     for (int i = 0; i < RNG_COUNT; i++) begin
       rng_state[i] = 32'h9E37_79B9 ^ (32'(seed) * 32'h85EB_CA6B) ^ (32'(i + 1) * 32'hC2B2_AE35);
       if (rng_state[i] == 32'd0) rng_state[i] = 32'h1234_5678;
@@ -3017,8 +3503,8 @@
       ring_good[i] = 1'b0;
       ring_started[i] = 1'b0;
       ring_value[i] = 32'd0;
+      ring_snapshot[i] = -1;
     end
-    for (int n = 0; n < 4; n++) number_tag[n] = 0;
     open_number = 2'd0;
     open_tag = 0;
     open_sampled = 1'b0;
@@ -3033,6 +3519,9 @@
     ring_enable = 1'b1;
     ring_next_id = 0;
     ring_frames_checked = 0;
+    snapshot_watch = 1'b0;
+    snapshot_reads = 0;
+    snapshot_changes = 0;
     ring_low_run = 0;
     ring_high_run = 0;
     ring_reset_acted = 1'b0;
@@ -3071,6 +3560,7 @@
       "edges":          test_edges();
       "ring":           test_ring();
       "pairing":        test_pairing();
+      "pairing_stream": test_pairing_stream();
       "reset_crossing": begin
         test_reset_crossing();
         if (repeat_domains != "") reset_pairs();
