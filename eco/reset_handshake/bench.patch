--- a/design.json
+++ b/design.json
@@ -71,7 +71,7 @@
    "+test=resets +seed=1",
    "+test=resets +seed=2",
    "+test=resets +seed=3",
-   "+test=reset_crossing"
+   "+test=reset_crossing +domains=all"
   ],
   "timescale": "1ns/1ps"
  },
--- a/tb/cie_tb.sv
+++ b/tb/cie_tb.sv
@@ -62,6 +62,9 @@
 
   // RUN CONTROL
   string test_name;
+  string test_kind;
+  string repeat_domains;
+  int    repeat_spacing;
   int    seed;
   int    lanes;
   real   clk_period_ns;
@@ -442,6 +445,12 @@
   logic [8:0] core_other_x;
   logic [8:0] core_other_y;
 
+  // Reset pairs may leave a third set in the core.
+  bit         core_third_valid;
+  logic       core_third_control;
+  logic [8:0] core_third_x;
+  logic [8:0] core_third_y;
+
   // IMAGE JOBS
   localparam int MAX_TAGS = 4096;
 
@@ -467,7 +476,13 @@
   bit         tag_other [0:MAX_TAGS-1];
   int         tag_other_x [0:MAX_TAGS-1];
   int         tag_other_y [0:MAX_TAGS-1];
-  int         tag_choice [0:MAX_TAGS-1];   // 1 first set, 2 other set
+  int         tag_choice [0:MAX_TAGS-1];   // 1 first set, 2 other set, 3 third set
+  bit         tag_third [0:MAX_TAGS-1];
+  int         tag_third_x [0:MAX_TAGS-1];
+  int         tag_third_y [0:MAX_TAGS-1];
+  logic [2:0] tag_alive [0:MAX_TAGS-1];    // sets that every intensity so far agrees with
+  bit         tag_once [0:MAX_TAGS-1];     // only its first wrong intensity is reported
+  bit         tag_failed [0:MAX_TAGS-1];
 
   function automatic int job_length(input image_job_t job);
     return (int'(job.fault) == FAULT_CUT) ? int'(job.fault_beat) : IMAGE_BEATS;
@@ -522,6 +537,7 @@
   // RESULT SCOREBOARD
   result_item_t expected_results [$];
   logic [15:0]  expected_other [$];    // intensity under the other set, one per entry
+  logic [15:0]  expected_third [$];    // and under the third set
   coord_beat_t  pass_through [$];
   int           latency_worst;
   bit           latency_watch;
@@ -595,6 +611,7 @@
     pass_through.delete();
     expected_results.delete();
     expected_other.delete();
+    expected_third.delete();
     deferred.delete();
     deferred_taken.delete();
     await_first = 1'b1;
@@ -642,6 +659,15 @@
       tag_other_x[tag] = clamp_offset(signed9(core_other_x));
       tag_other_y[tag] = clamp_offset(signed9(core_other_y));
     end
+    tag_third[tag] = core_third_valid;
+    if (core_third_valid && core_third_control) begin
+      tag_third_x[tag] = image_measured_x[job.image];
+      tag_third_y[tag] = image_measured_y[job.image];
+    end else if (core_third_valid) begin
+      tag_third_x[tag] = clamp_offset(signed9(core_third_x));
+      tag_third_y[tag] = clamp_offset(signed9(core_third_y));
+    end
+    tag_alive[tag] = {core_third_valid, core_other_valid, 1'b1};
     number_known[job.number] = 1'b1;
     number_tag[job.number] = tag;
     if (tag_abandoned[tag]) begin
@@ -686,6 +712,7 @@
       item.tag = open_tag;
       expected_results.push_back(item);
       expected_other.push_back(16'd0);
+      expected_third.push_back(16'd0);
     end
     open_valid = 1'b0;
   endtask
@@ -773,6 +800,10 @@
                                    ? sample(tag_image[open_tag], word[10:0], word[21:11], tag_other_x[open_tag],
                                             tag_other_y[open_tag])
                                    : item.value);
+          expected_third.push_back(tag_third[open_tag]
+                                   ? sample(tag_image[open_tag], word[10:0], word[21:11], tag_third_x[open_tag],
+                                            tag_third_y[open_tag])
+                                   : item.value);
         end
       end
     end
@@ -782,11 +813,19 @@
   endtask
 
   // RESULT BEAT
+  // An image of the reset pairs reports its first wrong intensity only, so
+  // that one bad image does not end a run that sweeps many pairs.
+  task automatic intensity_fail(input int tag, input string message);
+    if (!(tag_once[tag] && tag_failed[tag])) fail(message);
+    tag_failed[tag] = 1'b1;
+  endtask
+
   task automatic result_taken();
     int count, group, tag;
     bit image_last_seen;
     result_item_t item;
-    logic [15:0] seen, other, expected;
+    logic [15:0] seen, other, third, expected;
+    logic [2:0]  alive, agrees;
 
     result_beats = result_beats + 1;
     count = keep_count(res_keep);
@@ -808,6 +847,7 @@
       end
       item = expected_results.pop_front();
       other = expected_other.pop_front();
+      third = expected_third.pop_front();
       if (item.is_end) begin
         fail($sformatf("intensity %0d of the next image leaves before res_last of image %0d",
                        res_data[16 * i +: 16], item.tag));
@@ -817,19 +857,29 @@
         fail($sformatf("intensities of images %0d and %0d share a result beat", tag, item.tag));
       end
       tag = item.tag;
-      // the first intensity that tells the two sets apart picks the image's set
+      // Each intensity drops the sets that it does not match, so the image
+      // keeps one set whole. The last one left is the image's choice.
       seen = res_data[16 * i +: 16];
-      if (tag_other[item.tag] && tag_choice[item.tag] == 0 && other !== item.value) begin
-        if (seen === item.value) tag_choice[item.tag] = 1;
-        if (seen === other) tag_choice[item.tag] = 2;
-      end
-      expected = (tag_other[item.tag] && tag_choice[item.tag] == 2) ? other : item.value;
-      if (seen !== expected && tag_other[item.tag] && tag_choice[item.tag] == 0) begin
-        fail($sformatf("image %0d intensity: seen %0d (%h), expected %0d or %0d (coordinate taken at cycle %0d)",
-                       item.tag, seen, seen, item.value, other, item.taken));
-      end else if (seen !== expected) begin
-        fail($sformatf("image %0d intensity: seen %0d (%h), expected %0d (coordinate taken at cycle %0d)",
-                       item.tag, seen, seen, expected, item.taken));
+      alive = tag_alive[item.tag];
+      agrees = alive & {seen === third, seen === other, seen === item.value};
+      if (agrees == 3'b000 && alive == 3'b011) begin
+        intensity_fail(item.tag, $sformatf("image %0d intensity: seen %0d (%h), expected %0d or %0d (coordinate taken at cycle %0d)",
+                                           item.tag, seen, seen, item.value, other, item.taken));
+      end else if (agrees == 3'b000 && (alive == 3'b001 || alive == 3'b010 || alive == 3'b100)) begin
+        expected = alive[0] ? item.value : (alive[1] ? other : third);
+        intensity_fail(item.tag, $sformatf("image %0d intensity: seen %0d (%h), expected %0d (coordinate taken at cycle %0d)",
+                                           item.tag, seen, seen, expected, item.taken));
+      end else if (agrees == 3'b000) begin
+        intensity_fail(item.tag, $sformatf("image %0d intensity: seen %0d (%h), expected one of %0d, %0d and %0d (sets %b, coordinate taken at cycle %0d)",
+                                           item.tag, seen, seen, item.value, other, third, alive, item.taken));
+      end else if (agrees != alive) begin
+        tag_alive[item.tag] = agrees;
+        case (agrees)
+          3'b001:  tag_choice[item.tag] = 1;
+          3'b010:  tag_choice[item.tag] = 2;
+          3'b100:  tag_choice[item.tag] = 3;
+          default: ;
+        endcase
       end
       intensities_checked = intensities_checked + 1;
       if (latency_watch && cycle - int'(item.taken) > latency_worst) begin
@@ -867,6 +917,7 @@
       end
       item = expected_results.pop_front();
       void'(expected_other.pop_front());
+      void'(expected_third.pop_front());
       if (tag >= 0 && int'(item.tag) != tag) begin
         fail($sformatf("res_last of image %0d on a beat of image %0d", item.tag, tag));
       end
@@ -1436,7 +1487,10 @@
     tag_epoch[tag] = -1;
     tag_early[tag] = 0;
     tag_other[tag] = 1'b0;
+    tag_third[tag] = 1'b0;
     tag_choice[tag] = 0;
+    tag_once[tag] = 1'b0;
+    tag_failed[tag] = 1'b0;
     image_jobs.push_back(job);
   endtask
 
@@ -2606,12 +2660,241 @@
     start_run();
     image_hold = 1'b1;
     crossing_expect(1'b1, 9'd0, 9'd0);
+    if (repeat_domains != "") begin
+      reset_pairs();
+      return;
+    end
     for (int round = 0; round < REPEAT_ROUNDS; round++) begin
       for (int gap = 1; gap <= CROSSING_RING_GAP; gap++) ring_reset_pair(gap);
     end
     $display("reset_repeat: %0d probe images", crossing_probes);
   endtask
 
+  // RESET PAIRS
+  // Two resets of the minimum length, of one domain or of both in either
+  // order, the second pin falling 0 to 8 ring cycles after the first one
+  // rises. Each pin moves at a falling edge of its own clock, so at spacing 0
+  // two ring resets merge into one of 200 ns, while the core pin is high for
+  // one clk cycle between two core resets. A pair starts during an OVERRIDE
+  // write, 1 to 12 ring cycles after its first byte, or after the write has
+  // reached the core. The probe image is released 8 ring cycles into the
+  // second reset, and may take the ring's set or a whole set that the core
+  // still holds. The next image must take the ring's set, and every write
+  // after the pair must reach the core.
+  //
+  // +domains=ring_ring, core_core, ring_core, core_ring or all chooses the
+  // pairs and +spacing=N one spacing, all nine when absent. A test name such
+  // as reset_repeat.core_ring.3 gives both, for run lists that carry only a
+  // test and a seed. With +domains, a reset_crossing run goes on with the
+  // pairs.
+  localparam int REPEAT_SPACINGS     = 9;
+  localparam int REPEAT_WRITE_ROUNDS = 3;
+  localparam int REPEAT_WRITE_SWEEP  = 12;   // ring cycles from the first byte of the write
+  localparam int REPEAT_PROBE_RING   = 8;    // ring cycles into the second reset
+
+  typedef struct packed {
+    logic       control;
+    logic [8:0] x;
+    logic [8:0] y;
+  } config_set_t;
+
+  bit    repeat_second_down;
+  int    repeat_pair_count;
+  int    repeat_took [0:3];   // probe images by set: not told apart, ring's, held before the pair, written
+  int    repeat_single;       // probe images with one set allowed
+
+  function automatic string pair_name(input int pair);
+    case (pair)
+      0:       return "ring_ring";
+      1:       return "core_core";
+      2:       return "ring_core";
+      default: return "core_ring";
+    endcase
+  endfunction
+
+  function automatic config_set_t ring_set();
+    config_set_t set;
+    set.control = model_control;
+    set.x = model_override_x;
+    set.y = model_override_y;
+    return set;
+  endfunction
+
+  function automatic config_set_t random_set();
+    config_set_t set;
+    set.control = 1'b0;
+    set.x = crossing_offset();
+    set.y = crossing_offset();
+    return set;
+  endfunction
+
+  task automatic repeat_expect(input config_set_t first, input bit other_valid, input config_set_t other,
+                               input bit third_valid, input config_set_t third);
+    crossing_expect(first.control, first.x, first.y);
+    core_other_valid = other_valid;
+    core_other_control = other.control;
+    core_other_x = other.x;
+    core_other_y = other.y;
+    core_third_valid = third_valid;
+    core_third_control = third.control;
+    core_third_x = third.x;
+    core_third_y = third.y;
+  endtask
+
+  task automatic repeat_image(input config_set_t set, input string where);
+    int tag;
+    repeat_expect(set, 1'b0, set, 1'b0, set);
+    crossing_queue(tag);
+    tag_once[tag] = 1'b1;
+    crossing_release(tag);
+    crossing_finish(tag, where);
+  endtask
+
+  // Both registers written, and one image to show that the set arrived.
+  task automatic repeat_written(output config_set_t set, input string where);
+    set = random_set();
+    crossing_override(set.x, set.y, random_percent(RNG_TEST, 50));
+    repeat_image(set, where);
+  endtask
+
+  // One reset of the minimum length, from a falling edge of ring_clk.
+  task automatic repeat_reset(input bit core_side);
+    if (core_side) begin
+      @(negedge clk);
+      rst_n = 1'b0;
+      wait_ns(CROSSING_CORE_NS);
+      rst_n = 1'b1;
+    end else begin
+      ring_rst_n = 1'b0;
+      repeat (CROSSING_RING_CYCLES) @(negedge ring_clk);
+      ring_rst_n = 1'b1;
+    end
+  endtask
+
+  task automatic repeat_pair(input int pair, input int spacing, input int write_offset);
+    int tag;
+    bit first_core, second_core;
+    config_set_t earlier, written;
+    ring_frame_t frame;
+    string where;
+
+    first_core = (pair == 1 || pair == 3);
+    second_core = (pair == 1 || pair == 2);
+    where = $sformatf("%s resets %0d ring cycles apart, %s", pair_name(pair), spacing,
+                      write_offset > 0 ? $sformatf("from %0d ring cycles into a write", write_offset)
+                                       : "after a write");
+    repeat_written(earlier, {where, ", image before"});
+
+    // the probe image waits while the pair starts
+    written = earlier;
+    crossing_queue(tag);
+    tag_once[tag] = 1'b1;
+    core_config_changing = 1'b1;
+    if (write_offset > 0) begin
+      written = random_set();
+      frame = make_frame(8'h00, {1'b1, ADDRESS_OVERRIDE}, {7'd0, written.y, 7'd0, written.x}, 6, 1);
+      ring_send(frame);
+      while (!ring_started[frame.id % RING_IDS]) @(negedge ring_clk);
+      repeat (write_offset - 1) @(negedge ring_clk);
+    end else begin
+      @(negedge ring_clk);
+    end
+
+    // After a ring reset the core may still hold its set from before the
+    // pair, or the write, or the reset values sent between two ring resets.
+    // After a core reset it holds only what the ring sent since.
+    repeat_second_down = 1'b0;
+    fork
+      begin
+        repeat_reset(first_core);
+        repeat (spacing) @(negedge ring_clk);
+        repeat_second_down = 1'b1;
+        repeat_reset(second_core);
+      end
+      begin
+        wait (repeat_second_down);
+        repeat (REPEAT_PROBE_RING) @(negedge ring_clk);
+        if (second_core) begin
+          repeat_expect(ring_set(), 1'b0, earlier, 1'b0, written);
+          crossing_release(tag);
+        end else if (first_core) begin
+          repeat_expect(ring_set(), 1'b1, written, 1'b0, written);
+          crossing_release(tag);
+        end else begin
+          repeat_expect(ring_set(), 1'b1, earlier, write_offset > 0, written);
+          crossing_release_in_ring_reset(tag);
+        end
+        core_config_changing = 1'b1;
+      end
+    join
+    crossing_finish(tag, where);
+    if (second_core) repeat_single = repeat_single + 1;
+    else repeat_took[tag_choice[tag]] = repeat_took[tag_choice[tag]] + 1;
+    repeat_pair_count = repeat_pair_count + 1;
+
+    // the ring's set from the next image on, and in the registers
+    wait_ns(1000.0);
+    repeat_image(ring_set(), {where, ", next image"});
+    register_check(ADDRESS_CONTROL, register_value(ADDRESS_CONTROL), where);
+    register_check(ADDRESS_OVERRIDE, register_value(ADDRESS_OVERRIDE), where);
+    check_status(where);
+  endtask
+
+  task automatic repeat_spacing_block(input int pair, input int spacing);
+    int errors_before, step;
+    errors_before = errors;
+    step = REPEAT_WRITE_SWEEP / REPEAT_WRITE_ROUNDS;
+    for (int round = 0; round < REPEAT_WRITE_ROUNDS; round++) begin
+      repeat_pair(pair, spacing, 1 + round * step + random_below(RNG_TEST, step));
+    end
+    repeat_pair(pair, spacing, 0);
+    if (errors == errors_before) begin
+      $display("reset_repeat: %s spacing %0d pass", pair_name(pair), spacing);
+    end else begin
+      $display("reset_repeat: %s spacing %0d fail, %0d errors", pair_name(pair), spacing, errors - errors_before);
+    end
+  endtask
+
+  task automatic reset_pairs();
+    int first_pair, last_pair, first_spacing, last_spacing;
+    config_set_t set;
+    first_pair = -1;
+    for (int pair = 0; pair < 4; pair++) begin
+      if (repeat_domains == pair_name(pair)) first_pair = pair;
+    end
+    last_pair = first_pair;
+    if (repeat_domains == "all") begin
+      first_pair = 0;
+      last_pair = 3;
+    end
+    first_spacing = (repeat_spacing < 0) ? 0 : repeat_spacing;
+    last_spacing = (repeat_spacing < 0) ? REPEAT_SPACINGS - 1 : repeat_spacing;
+    if (first_pair < 0 || last_spacing >= REPEAT_SPACINGS) begin
+      fail($sformatf("reset pairs: domains %s and spacing %0d are not known", repeat_domains, repeat_spacing));
+      return;
+    end
+    watchdog_ns = $realtime + 200000.0 + 150000.0 * (last_pair - first_pair + 1) * (last_spacing - first_spacing + 1);
+    repeat_pair_count = 0;
+    repeat_single = 0;
+    for (int k = 0; k < 4; k++) repeat_took[k] = 0;
+    image_hold = 1'b1;
+    for (int pair = first_pair; pair <= last_pair; pair++) begin
+      for (int spacing = first_spacing; spacing <= last_spacing; spacing++) repeat_spacing_block(pair, spacing);
+    end
+
+    // each write after the last pair reaches the core
+    repeat_written(set, "writes after the last pair");
+    set = random_set();
+    hold_images();
+    core_config_changing = 1'b1;
+    register_write(ADDRESS_OVERRIDE, {7'd0, set.y, 7'd0, set.x});
+    wait_ns(600.0);
+    repeat_image(set, "one write after the last pair");
+    repeat_expect(set, 1'b0, set, 1'b0, set);
+    $display("reset_repeat: %0d pairs, %0d probe images with one set allowed; the others took the ring's set %0d times, the set held before %0d, the written set %0d, and %0d gave no intensity that told their sets apart",
+             repeat_pair_count, repeat_single, repeat_took[1], repeat_took[2], repeat_took[3], repeat_took[0]);
+  endtask
+
   // MAIN
   initial begin
     errors = 0;
@@ -2683,6 +2966,10 @@
     core_other_control = 1'b1;
     core_other_x = 9'd0;
     core_other_y = 9'd0;
+    core_third_valid = 1'b0;
+    core_third_control = 1'b1;
+    core_third_x = 9'd0;
+    core_third_y = 9'd0;
     images_ended = 0;
     random_pool_base = -1;
     feeding = 1'b0;
@@ -2718,6 +3005,12 @@
       tag_other_x[t] = 0;
       tag_other_y[t] = 0;
       tag_choice[t] = 0;
+      tag_third[t] = 1'b0;
+      tag_third_x[t] = 0;
+      tag_third_y[t] = 0;
+      tag_alive[t] = 3'b001;
+      tag_once[t] = 1'b0;
+      tag_failed[t] = 1'b0;
     end
     for (int i = 0; i < RING_IDS; i++) begin
       ring_done[i] = 1'b0;
@@ -2749,8 +3042,27 @@
     rx_active = 1'b0;
     model_reset();
 
+    // reset pairs, by plusargs or by a test name reset_repeat.DOMAINS.SPACING
+    repeat_domains = "";
+    repeat_spacing = -1;
+    void'($value$plusargs("domains=%s", repeat_domains));
+    void'($value$plusargs("spacing=%d", repeat_spacing));
+    test_kind = test_name;
+    if (test_name.len() > 13 && test_name.substr(0, 12) == "reset_repeat.") begin
+      string rest;
+      int dot;
+      rest = test_name.substr(13, test_name.len() - 1);
+      dot = -1;
+      for (int i = rest.len() - 1; i >= 0; i--) begin
+        if (dot < 0 && rest[i] == ".") dot = i;
+      end
+      test_kind = "reset_repeat";
+      repeat_domains = (dot < 0) ? rest : rest.substr(0, dot - 1);
+      if (dot >= 0) repeat_spacing = rest.substr(dot + 1, rest.len() - 1).atoi();
+    end
+
     $display("test %s seed %0d lanes %0d clk %0.5f ns", test_name, seed, lanes, clk_period_ns);
-    case (test_name)
+    case (test_kind)
       "workload":       test_workload();
       "latency":        test_latency();
       "arbitration":    test_arbitration();
@@ -2759,7 +3071,10 @@
       "edges":          test_edges();
       "ring":           test_ring();
       "pairing":        test_pairing();
-      "reset_crossing": test_reset_crossing();
+      "reset_crossing": begin
+        test_reset_crossing();
+        if (repeat_domains != "") reset_pairs();
+      end
       "reset_repeat":   test_reset_repeat();
       default:          fail({"unknown test ", test_name});
     endcase
--- a/tb/cie_tb_skew.f
+++ b/tb/cie_tb_skew.f
@@ -2,6 +2,7 @@
 tb/cie_tb_fakeram7_256x32.sv
 tb/cie_tb_clock_gate_cell.sv
 tb/models/cie_sync_skew.sv
+tb/cie_tb_status_check.sv
 rtl/cie_reset_sync.sv
 rtl/cie_clock_gate.sv
 rtl/cie_sram_256x128.sv
--- /dev/null
+++ b/tb/cie_tb_status_check.sv
@@ -0,0 +1,101 @@
+`timescale 1ns/1ps
+
+module cie_tb_status_check (
+  input logic        clk,
+  input logic        ring_clk,
+  input logic        status_toggle,
+  input logic [33:0] status_data,
+  input logic        core_idle,
+  input logic        ring_rst_n,
+  input logic        ring_core_in_reset,
+  input logic        ring_idle,
+  input logic        ring_toggle_sync,
+  input logic        ring_seen,
+  input logic [33:0] status_shadow
+);
+
+  // CORE SNAPSHOTS
+  // The core's outputs are read before each clk edge, so a change is seen
+  // one edge late and is judged by the idle term from before the edge that
+  // made it. Only a toggle out of idle sends a snapshot. Any other change,
+  // a clear in particular, withdraws it.
+  logic        core_toggle;
+  logic [33:0] core_data;
+  logic        core_was_idle;
+  bit          snapshot_live;
+  real         core_edge_ns;
+  real         changed_ns;     // clk edge of the last change
+
+  // RING LOADS
+  logic [33:0] ring_shadow;
+  bit          ring_loaded;
+  real         ring_edge_ns;
+  real         load_ns;
+
+  initial begin
+    core_was_idle = 1'b1;
+    snapshot_live = 1'b0;
+    core_edge_ns = -1.0;
+    changed_ns = -1.0;
+    ring_loaded = 1'b0;
+    ring_edge_ns = -1.0;
+    load_ns = -2.0;
+    $display("status snapshot check in %m");
+  end
+
+  always @(posedge clk) begin
+    if (status_toggle !== core_toggle || status_data !== core_data) begin
+      snapshot_live = !core_was_idle && status_toggle !== core_toggle;
+      changed_ns = core_edge_ns;
+      if (changed_ns == load_ns) begin
+        cie_tb.fail($sformatf("status shadow: loaded at %0.3f ns, at the clk edge that changed the core's snapshot",
+                              load_ns));
+      end
+    end
+    core_toggle = status_toggle;
+    core_data = status_data;
+    core_was_idle = (core_idle !== 1'b0);
+    core_edge_ns = $realtime;
+  end
+
+  // The load condition is the node's own. A load must take the core's live
+  // snapshot, unchanged since the last ring edge, so that no shadow bit can
+  // come from a value in change. The shadow may also move to zero in reset,
+  // but never otherwise without a load.
+  always @(posedge ring_clk) begin
+    bit load;
+    load = (ring_rst_n === 1'b1) && (ring_core_in_reset === 1'b0) && (ring_idle === 1'b0)
+           && ((ring_toggle_sync != ring_seen) === 1'b1);
+    if (load) begin
+      if (status_toggle !== core_toggle || status_data !== core_data || changed_ns > ring_edge_ns) begin
+        cie_tb.fail($sformatf("status shadow: loaded %h, toggle %b, in a ring cycle in which the core's snapshot changed",
+                              status_data, status_toggle));
+      end else if (!snapshot_live) begin
+        cie_tb.fail($sformatf("status shadow: loaded %h, toggle %b, withdrawn by the core at %0.3f ns",
+                              status_data, status_toggle, changed_ns));
+      end
+      load_ns = $realtime;
+    end
+    if (status_shadow !== ring_shadow && !ring_loaded && status_shadow !== 34'd0) begin
+      cie_tb.fail($sformatf("status shadow: changed from %h to %h without a load", ring_shadow, status_shadow));
+    end
+    ring_shadow = status_shadow;
+    ring_loaded = load;
+    ring_edge_ns = $realtime;
+  end
+
+endmodule
+
+bind cie cie_tb_status_check u_status_check (
+  .clk               (clk),
+  .ring_clk          (ring_clk),
+  .status_toggle     (status_toggle),
+  .status_data       (status_data),
+  .core_idle         (u_core_config.handshake_idle),
+  .ring_rst_n        (u_ring_node.rst_n),
+  .ring_core_in_reset(u_ring_node.core_in_reset_sync),
+  .ring_idle         (u_ring_node.handshake_idle),
+  .ring_toggle_sync  (u_ring_node.status_toggle_sync),
+  .ring_seen         (u_ring_node.status_seen),
+  .status_shadow     (u_ring_node.status_shadow)
+);
