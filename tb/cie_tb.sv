`timescale 1ns/1ps

module cie_tb;
  import cie_tb_pkg::*;

  // DESIGN PORTS
  logic        clk;
  logic        ring_clk;
  logic        rst_n;
  logic        ring_rst_n;
  logic        coord_w_valid;
  logic        coord_w_ready;
  logic [63:0] coord_w_data;
  logic        coord_e_valid;
  logic        coord_e_ready;
  logic [63:0] coord_e_data;
  logic        ring_w_valid;
  logic [7:0]  ring_w_data;
  logic        ring_e_valid;
  logic [7:0]  ring_e_data;
  logic        img_valid;
  logic        img_ready;
  logic [5:0]  img_ctrl;
  logic [63:0] img_data;
  logic        res_valid;
  logic        res_ready;
  logic        res_last;
  logic [3:0]  res_keep;
  logic [63:0] res_data;
  logic        scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  cie dut (
    .clk          (clk),
    .ring_clk     (ring_clk),
    .rst_n        (rst_n),
    .ring_rst_n   (ring_rst_n),
    .coord_w_valid(coord_w_valid),
    .coord_w_ready(coord_w_ready),
    .coord_w_data (coord_w_data),
    .coord_e_valid(coord_e_valid),
    .coord_e_ready(coord_e_ready),
    .coord_e_data (coord_e_data),
    .ring_w_valid (ring_w_valid),
    .ring_w_data  (ring_w_data),
    .ring_e_valid (ring_e_valid),
    .ring_e_data  (ring_e_data),
    .img_valid    (img_valid),
    .img_ready    (img_ready),
    .img_ctrl     (img_ctrl),
    .img_data     (img_data),
    .res_valid    (res_valid),
    .res_ready    (res_ready),
    .res_last     (res_last),
    .res_keep     (res_keep),
    .res_data     (res_data),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // RUN CONTROL
  string test_name;
  int    seed;
  int    lanes;
  real   clk_period_ns;
  int    errors;
  real   watchdog_ns;
  int    cycle;
  int    ring_cycle;

  task automatic finish_run();
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in test %s", errors, test_name);
    end
    $finish;
  endtask

  task automatic fail(input string message);
    errors = errors + 1;
    $display("BENCH FAIL cycle %0d (%0.1f ns): %s", cycle, $realtime, message);
    if (errors >= 25) begin
      finish_run();
    end
  endtask

  function automatic int cycles_for_ns(input real ns);
    int count;
    count = int'(ns / clk_period_ns);
    if (count * clk_period_ns < ns) count = count + 1;
    return count;
  endfunction

  // CLOCKS
  // The ring clock starts at an odd phase so that its edges drift against
  // the core clock.
  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) begin
      clk_period_ns = 0.88888;
    end
    forever begin
      #(clk_period_ns / 2.0) clk = ~clk;
    end
  end

  initial begin
    ring_clk = 1'b0;
    #3.217;
    forever begin
      #5.0 ring_clk = ~ring_clk;
    end
  end

  // WATCHDOG
  initial begin
    forever begin
      #1000.0;
      if ($realtime > watchdog_ns) begin
        fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
        finish_run();
      end
    end
  end

  // RANDOM NUMBERS
  // Each consumer has its own generator, so a run does not depend on the
  // order in which the simulator wakes processes.
  localparam int RNG_IMAGE  = 0;
  localparam int RNG_COORD  = 1;
  localparam int RNG_EAST   = 2;
  localparam int RNG_RESULT = 3;
  localparam int RNG_RING   = 4;
  localparam int RNG_TEST   = 5;
  localparam int RNG_DATA   = 6;
  localparam int RNG_COUNT  = 7;

  logic [31:0] rng_state [0:RNG_COUNT-1];

  function automatic logic [31:0] random_word(input int stream);
    rng_state[stream] = xorshift(rng_state[stream]);
    return rng_state[stream];
  endfunction

  function automatic int random_below(input int stream, input int limit);
    if (limit <= 1) return 0;
    return int'(random_word(stream) % limit);
  endfunction

  function automatic bit random_percent(input int stream, input int percent);
    return random_below(stream, 100) < percent;
  endfunction

  // VECTOR LIBRARY
  localparam int MAX_IMAGES        = 40;
  localparam int MAX_CLUSTERS      = 40000;
  localparam int MAX_SCENE_BEATS   = 8 * IMAGE_BEATS;
  localparam int MAX_SCENE_COORDS  = 8192;
  localparam int MAX_SCENE_RESULTS = 16384;
  localparam int MAX_SCENE_HEAD    = 64;

  logic [69:0] beat_memory [0:MAX_IMAGES*IMAGE_BEATS-1];
  int          image_count;
  string       image_scene [0:MAX_IMAGES-1];
  int          image_measured_x [0:MAX_IMAGES-1];
  int          image_measured_y [0:MAX_IMAGES-1];
  int          image_cluster_base [0:MAX_IMAGES-1];
  int          image_cluster_count [0:MAX_IMAGES-1];
  int          cluster_total;
  int          cluster_x [0:MAX_CLUSTERS-1];
  int          cluster_y [0:MAX_CLUSTERS-1];

  // Bit 32 and up of each file entry marks a line the file did not fill.
  logic [32:0] head_file   [0:MAX_SCENE_HEAD-1];
  logic [70:0] image_file  [0:MAX_SCENE_BEATS];
  logic [64:0] coord_file  [0:MAX_SCENE_COORDS];
  logic [16:0] result_file [0:MAX_SCENE_RESULTS];
  logic [64:0] offset_file [0:15];

  int scene_control;
  int scene_override;
  int scene_flags;

  function automatic logic [15:0] pixel(input int image, input int x, input int y);
    logic [69:0] beat;
    beat = beat_memory[image * IMAGE_BEATS + TEMPLATE_BEATS + y * 16 + x / 4];
    return beat[16 * (x % 4) +: 16];
  endfunction

  function automatic logic [15:0] sample(input int image, input int x, input int y,
                                         input int offset_x, input int offset_y);
    int cx, cy, ix, iy, ix1, iy1;
    cx  = clamp_coordinate(x + offset_x);
    cy  = clamp_coordinate(y + offset_y);
    ix  = cx / 32;
    iy  = cy / 32;
    ix1 = (ix < 63) ? ix + 1 : 63;
    iy1 = (iy < 63) ? iy + 1 : 63;
    return bilinear(cx % 32, cy % 32, pixel(image, ix, iy), pixel(image, ix1, iy),
                    pixel(image, ix, iy1), pixel(image, ix1, iy1));
  endfunction

  function automatic logic [5:0] image_control(input int kind, input bit first, input bit last,
                                               input logic [1:0] number);
    return {1'b0, number, last, first, kind[0]};
  endfunction

  task automatic new_clusters(input int count, input int stream, output int base);
    base = cluster_total;
    if (cluster_total + count > MAX_CLUSTERS) begin
      fail("bench: cluster table full");
      base = 0;
      return;
    end
    for (int i = 0; i < count; i++) begin
      cluster_x[base + i] = random_below(stream, COORD_MAX + 1);
      cluster_y[base + i] = random_below(stream, COORD_MAX + 1);
    end
    cluster_total = cluster_total + count;
  endtask

  // Reads one scene of the reference model and checks that the bench's
  // own bus format, coordinate format and sampler reproduce its vectors.
  task automatic load_scene(input string name, output int first, output int count);
    string base;
    int    beats, coords, intensities, results;
    int    image, group_start, cursor, result_index;
    logic [63:0] beat;
    logic [31:0] word0, word1;

    base = {"tests/cases/", name};
    for (int i = 0; i < MAX_SCENE_HEAD; i++) head_file[i] = {1'b1, 32'd0};
    for (int i = 0; i <= MAX_SCENE_BEATS; i++) image_file[i] = {1'b1, 70'd0};
    for (int i = 0; i <= MAX_SCENE_COORDS; i++) coord_file[i] = {1'b1, 64'd0};
    for (int i = 0; i <= MAX_SCENE_RESULTS; i++) result_file[i] = {1'b1, 16'd0};
    for (int i = 0; i < 16; i++) offset_file[i] = {1'b1, 64'd0};

    $readmemh({base, "_head.hex"}, head_file);
    first = image_count;
    count = 0;
    if (head_file[7][32] !== 1'b0) begin
      fail({"vector files of scene ", name, " are missing or short"});
      return;
    end
    beats         = head_file[0][31:0];
    coords        = head_file[1][31:0];
    intensities   = head_file[2][31:0];
    results       = head_file[3][31:0];
    scene_control  = head_file[4][31:0];
    scene_override = head_file[5][31:0];
    scene_flags   = head_file[6][31:0];
    count = beats / IMAGE_BEATS;
    if (beats % IMAGE_BEATS != 0 || beats > MAX_SCENE_BEATS || coords > MAX_SCENE_COORDS
        || intensities > MAX_SCENE_RESULTS || results != count || image_count + count > MAX_IMAGES) begin
      fail($sformatf("scene %s: head %0d beats, %0d coordinate beats, %0d results not usable",
                     name, beats, coords, results));
      count = 0;
      return;
    end

    $readmemh({base, "_image.hex"}, image_file);
    $readmemh({base, "_coord.hex"}, coord_file);
    $readmemh({base, "_result.hex"}, result_file);
    $readmemh({base, "_offset.hex"}, offset_file);
    if (image_file[beats - 1][70] !== 1'b0 || image_file[beats][70] !== 1'b1
        || coord_file[coords - 1][64] !== 1'b0 || coord_file[coords][64] !== 1'b1
        || (intensities > 0 && result_file[intensities - 1][16] !== 1'b0)
        || result_file[intensities][16] !== 1'b1 || offset_file[count - 1][64] !== 1'b0) begin
      fail({"vector files of scene ", name, " do not match their head"});
      count = 0;
      return;
    end

    // images and their bus format
    for (int i = 0; i < count; i++) begin
      image = image_count + i;
      image_scene[image] = name;
      for (int b = 0; b < IMAGE_BEATS; b++) begin
        beat_memory[image * IMAGE_BEATS + b] = image_file[i * IMAGE_BEATS + b][69:0];
      end
      for (int b = 0; b < IMAGE_BEATS; b++) begin
        logic [5:0] expected;
        logic [1:0] number;
        number = image_file[i * IMAGE_BEATS][68:67];
        if (b < TEMPLATE_BEATS) begin
          expected = image_control(0, b == 0, b == TEMPLATE_BEATS - 1, number);
        end else begin
          expected = image_control(1, b == TEMPLATE_BEATS, b == IMAGE_BEATS - 1, number);
        end
        if (image_file[i * IMAGE_BEATS + b][69:64] !== expected) begin
          fail($sformatf("scene %s image %0d beat %0d: img_ctrl %h, bench expects %h",
                         name, i, b, image_file[i * IMAGE_BEATS + b][69:64], expected));
          break;
        end
      end
      image_measured_x[image] = signed9(offset_file[i][8:0]);
      image_measured_y[image] = signed9(offset_file[i][24:16]);
      if (offset_file[i][31] !== 1'b1 || offset_file[i][29:28] !== image_file[i * IMAGE_BEATS][68:67]) begin
        fail($sformatf("scene %s image %0d: offset entry %h has no valid image number", name, i,
                       offset_file[i][63:0]));
      end
    end

    // clusters, and the coordinate beats rebuilt from them
    cursor = 0;
    result_index = 0;
    for (int i = 0; i < count; i++) begin
      int applied_x, applied_y, sequence_number, image_clusters, expected_count, mismatches;
      logic [1:0] number;
      image = image_count + i;
      image_cluster_base[image] = cluster_total;
      group_start = cursor;
      number = coord_file[cursor][23:22];
      while (cursor < coords) begin
        beat  = coord_file[cursor][63:0];
        word0 = beat[31:0];
        word1 = beat[63:32];
        if (word0[25]) begin
          cluster_x[cluster_total] = word0[10:0];
          cluster_y[cluster_total] = word0[21:11];
          cluster_total = cluster_total + 1;
        end
        if (word1[25]) begin
          cluster_x[cluster_total] = word1[10:0];
          cluster_y[cluster_total] = word1[21:11];
          cluster_total = cluster_total + 1;
        end
        cursor = cursor + 1;
        if (word0[24]) break;
      end
      image_clusters = cluster_total - image_cluster_base[image];
      image_cluster_count[image] = image_clusters;
      if (number !== image_file[i * IMAGE_BEATS][68:67]) begin
        fail($sformatf("scene %s image %0d: coordinates carry image number %0d", name, i, number));
      end
      sequence_number = 0;
      for (int b = group_start; b < cursor; b++) begin
        logic [31:0] expected0, expected1;
        int c0;
        bit last;
        c0 = image_cluster_base[image] + 2 * sequence_number;
        last = (b == cursor - 1);
        expected0 = coordinate_word(2 * sequence_number < image_clusters ? cluster_x[c0] : 0,
                                    2 * sequence_number < image_clusters ? cluster_y[c0] : 0,
                                    number, last, 2 * sequence_number < image_clusters,
                                    6'(sequence_number));
        expected1 = coordinate_word(2 * sequence_number + 1 < image_clusters ? cluster_x[c0 + 1] : 0,
                                    2 * sequence_number + 1 < image_clusters ? cluster_y[c0 + 1] : 0,
                                    number, last, 2 * sequence_number + 1 < image_clusters,
                                    6'(sequence_number >> 6));
        if (coord_file[b][63:0] !== {expected1, expected0}) begin
          fail($sformatf("scene %s image %0d coordinate beat %0d: %h, bench builds %h", name, i,
                         b - group_start, coord_file[b][63:0], {expected1, expected0}));
          break;
        end
        sequence_number = sequence_number + 1;
      end

      // intensities with the model's applied offset
      applied_x = signed9(offset_file[i][40:32]);
      applied_y = signed9(offset_file[i][56:48]);
      expected_count = head_file[8 + i][31:0];
      if (expected_count != image_clusters) begin
        fail($sformatf("scene %s image %0d: %0d intensities for %0d clusters", name, i, expected_count,
                       image_clusters));
      end
      mismatches = 0;
      for (int c = 0; c < image_clusters; c++) begin
        logic [15:0] value;
        value = sample(image, cluster_x[image_cluster_base[image] + c],
                       cluster_y[image_cluster_base[image] + c], applied_x, applied_y);
        if (result_file[result_index][15:0] !== value) begin
          if (mismatches == 0) begin
            fail($sformatf("scene %s image %0d cluster %0d: model %0d, bench sampler %0d", name, i, c,
                           result_file[result_index][15:0], value));
          end
          mismatches = mismatches + 1;
        end
        result_index = result_index + 1;
      end
      if (scene_control[0] && (applied_x != image_measured_x[image] || applied_y != image_measured_y[image])) begin
        fail($sformatf("scene %s image %0d: applied offset differs from measured with registration on",
                       name, i));
      end
    end
    if (cursor != coords || result_index != intensities) begin
      fail($sformatf("scene %s: %0d of %0d coordinate beats and %0d of %0d intensities used", name,
                     cursor, coords, result_index, intensities));
    end
    image_count = image_count + count;
  endtask

  // RING MODEL
  localparam int RING_IDS = 1024;

  ring_frame_t  ring_frames [$];
  ring_expect_t ring_expected [$];
  ring_frame_t  ring_frame;
  bit           ring_sending;
  int           ring_byte;
  int           ring_idle;
  bit           ring_enable;
  int           ring_next_id;
  bit           ring_done [0:RING_IDS-1];
  bit           ring_good [0:RING_IDS-1];
  bit           ring_started [0:RING_IDS-1];
  logic [31:0]  ring_value [0:RING_IDS-1];
  int           ring_frames_checked;

  logic         model_control;
  logic [8:0]   model_override_x;
  logic [8:0]   model_override_y;
  logic [31:0]  model_scratch;
  bit           model_scratch_known;

  int  ring_low_run;
  int  ring_high_run;
  bit  ring_reset_acted;
  bit  ring_forbid;
  bit  ring_judging;
  int  ring_release_cycle;

  bit          rx_active;
  int          rx_start;
  int          rx_length;
  logic [63:0] rx_bytes;

  // CONFIGURATION SEEN BY THE CORE
  logic       core_control;
  logic [8:0] core_override_x;
  logic [8:0] core_override_y;
  bit         core_config_changing;

  // Where a reset meets a configuration transfer, an image may take either
  // the old or the new set, but one of them whole.
  bit         core_other_valid;
  logic       core_other_control;
  logic [8:0] core_other_x;
  logic [8:0] core_other_y;

  // IMAGE JOBS
  localparam int MAX_TAGS = 4096;

  image_job_t image_jobs [$];
  image_job_t image_current;
  bit         image_active;
  int         image_index;
  bit         image_hold;
  int         image_gap_percent;
  int         next_tag;
  int         next_number;
  int         tag_image [0:MAX_TAGS-1];
  int         tag_applied_x [0:MAX_TAGS-1];
  int         tag_applied_y [0:MAX_TAGS-1];
  bit         tag_abandoned [0:MAX_TAGS-1];
  bit         tag_started [0:MAX_TAGS-1];
  bit         tag_loaded [0:MAX_TAGS-1];
  int         tag_first_west [0:MAX_TAGS-1];
  int         tag_job_number [0:MAX_TAGS-1];
  int         tag_epoch [0:MAX_TAGS-1];
  int         tag_loaded_cycle [0:MAX_TAGS-1];
  int         tag_early [0:MAX_TAGS-1];
  bit         tag_other [0:MAX_TAGS-1];
  int         tag_other_x [0:MAX_TAGS-1];
  int         tag_other_y [0:MAX_TAGS-1];
  int         tag_choice [0:MAX_TAGS-1];   // 1 first set, 2 other set

  function automatic int job_length(input image_job_t job);
    return (int'(job.fault) == FAULT_CUT) ? int'(job.fault_beat) : IMAGE_BEATS;
  endfunction

  function automatic logic [69:0] job_beat(input image_job_t job, input int index);
    logic [69:0] beat;
    logic [5:0]  control;
    beat = beat_memory[job.image * IMAGE_BEATS + index];
    control = beat[69:64];
    control[4:3] = job.number;
    if (index == int'(job.fault_beat)) begin
      case (int'(job.fault))
        FAULT_NUMBER: control[4:3] = job.number + 2'd1;
        FAULT_KIND:   control[0] = ~control[0];
        FAULT_FIRST:  control[1] = 1'b1;
        default: ;
      endcase
    end
    return {control, beat[63:0]};
  endfunction

  // COORDINATE BEATS
  localparam int MAX_GROUPS = 1024;
  localparam int GROUP_PLAIN    = 0;
  localparam int GROUP_ISOLATED = 1;  // its intensities leave as one beat of their own
  localparam int GROUP_STREAM   = 2;  // beats leave full until the image's last intensity

  coord_beat_t coord_beats [$];
  int          coord_wait;
  int          coord_gap_percent;

  int group_kind [0:MAX_GROUPS-1];
  int group_words [0:MAX_GROUPS-1];
  int group_west_count [0:MAX_GROUPS-1];
  int group_east_count [0:MAX_GROUPS-1];
  int group_west_last [0:MAX_GROUPS-1];
  int group_east_last [0:MAX_GROUPS-1];
  int group_west_gap [0:MAX_GROUPS-1];
  int group_east_gap [0:MAX_GROUPS-1];

  // READY DRIVERS
  localparam int READY_ALWAYS = 0;
  localparam int READY_TOGGLE = 1;
  localparam int READY_RANDOM = 2;

  int east_mode;
  int east_percent;
  int result_mode;
  int result_percent;

  // RESULT SCOREBOARD
  result_item_t expected_results [$];
  logic [15:0]  expected_other [$];    // intensity under the other set, one per entry
  coord_beat_t  pass_through [$];
  int           latency_worst;
  bit           latency_watch;
  int           image_end_cycles [$];
  int           images_ended;
  int           result_beats;
  int           intensities_checked;

  // ARBITRATION TIMING
  // West transfers are counted from the first one and result beats from the
  // first one, which is a lone coordinate that meets no conflict. The fixed
  // latency of the pipeline then drops out, and the latency run checks it.
  localparam int MAX_TIMED = 256;

  logic [96:0] timed_coord_file [0:MAX_TIMED];
  logic [32:0] timed_beat_file [0:MAX_TIMED];
  bit          timing_watch;
  int          timing_start;
  int          result_start;
  int          timed_takes;
  int          timed_beats;
  int          takes_seen;
  int          beats_seen;

  // PAIRING MODEL
  // The bench follows the copy's view of the coordinate stream: images by
  // number, the open image, and skipping after a core reset.
  bit          await_first;
  bit          skip_to_first;
  logic [1:0]  first_number;
  coord_beat_t deferred [$];
  int          deferred_taken [$];
  bit          number_known [0:3];
  int          number_tag [0:3];
  bit          open_valid;
  logic [1:0]  open_number;
  int          open_tag;
  bit          open_sampled;
  int          open_sequence;
  bit          skipped_since_reset;

  // STATUS MODEL
  bit          status_truncated;
  bit          status_incomplete;
  bit          status_skipped;
  bit          status_bus_error;
  bit          care_truncated;
  bit          care_incomplete;
  bit          care_skipped;
  bit          care_bus_error;
  int          images_done;
  bit          last_offset_valid;
  logic [31:0] last_offset_expected;

  // CORE RESET TRACKING
  // Edges are counted from the first one that samples the pin low. The
  // ports may still transfer at edges 1 to 4, and never from edge 5 until
  // the sixth edge that samples the pin high again.
  int  core_low_run;
  int  core_high_run;
  bit  core_reset_acted;
  bit  core_forbid;
  bit  core_judging;
  int  core_resets;
  bit  image_after_reset_seen;
  int  img_transfers_while_ring_reset;

  task automatic core_reset_act();
    core_reset_acted = 1'b1;
    core_resets = core_resets + 1;
    pass_through.delete();
    expected_results.delete();
    expected_other.delete();
    deferred.delete();
    deferred_taken.delete();
    await_first = 1'b1;
    skip_to_first = 1'b0;
    for (int n = 0; n < 4; n++) number_known[n] = 1'b0;
    open_valid = 1'b0;
    skipped_since_reset = 1'b0;
    image_after_reset_seen = 1'b0;
    status_truncated = 1'b0;
    status_incomplete = 1'b0;
    status_skipped = 1'b0;
    status_bus_error = 1'b0;
    care_truncated = 1'b1;
    care_incomplete = 1'b1;
    care_skipped = 1'b1;
    care_bus_error = 1'b1;
    images_done = 0;
    last_offset_valid = 1'b0;
    last_offset_expected = 32'd0;
  endtask

  // IMAGE START
  task automatic image_started(input image_job_t job);
    int tag;
    tag = job.tag;
    if (core_config_changing) begin
      fail($sformatf("bench: image %0d started while the configuration was being changed", tag));
    end
    tag_started[tag] = 1'b1;
    tag_epoch[tag] = core_resets;
    tag_abandoned[tag] = (job.fault != FAULT_NONE);
    if (core_control) begin
      tag_applied_x[tag] = image_measured_x[job.image];
      tag_applied_y[tag] = image_measured_y[job.image];
    end else begin
      tag_applied_x[tag] = clamp_offset(signed9(core_override_x));
      tag_applied_y[tag] = clamp_offset(signed9(core_override_y));
    end
    tag_other[tag] = core_other_valid;
    tag_choice[tag] = 0;
    if (core_other_valid && core_other_control) begin
      tag_other_x[tag] = image_measured_x[job.image];
      tag_other_y[tag] = image_measured_y[job.image];
    end else if (core_other_valid) begin
      tag_other_x[tag] = clamp_offset(signed9(core_other_x));
      tag_other_y[tag] = clamp_offset(signed9(core_other_y));
    end
    number_known[job.number] = 1'b1;
    number_tag[job.number] = tag;
    if (tag_abandoned[tag]) begin
      status_bus_error = 1'b1;
      care_skipped = 1'b0;
    end else begin
      last_offset_valid = 1'b1;
      last_offset_expected = {1'b1, 1'b0, job.number, 3'd0, 9'(image_measured_y[job.image]), 7'd0,
                              9'(image_measured_x[job.image])};
    end
    if (await_first) begin
      await_first = 1'b0;
      skip_to_first = 1'b1;
      first_number = job.number;
    end
    resolve_deferred();
  endtask

  function automatic bit started_since_reset(input int tag);
    return tag_started[tag] && tag_epoch[tag] == core_resets;
  endfunction

  // Beats wait in the bench, as in the copy, until the image that they
  // belong to has started, or after a core reset until the first image.
  task automatic resolve_deferred();
    coord_beat_t beat;
    int taken;
    while (deferred.size() > 0 && !await_first && (skip_to_first || started_since_reset(deferred[0].tag))) begin
      beat = deferred.pop_front();
      taken = deferred_taken.pop_front();
      coordinate_pair(beat, taken);
    end
  endtask

  // COORDINATE TAKEN AT THE WEST
  task automatic close_image(input bit strict);
    result_item_t item;
    if (open_sampled) begin
      item = '0;
      item.is_end = 1'b1;
      item.strict = strict;
      item.tag = open_tag;
      expected_results.push_back(item);
      expected_other.push_back(16'd0);
    end
    open_valid = 1'b0;
  endtask

  task automatic coordinate_taken(input coord_beat_t beat, input int taken);
    deferred.push_back(beat);
    deferred_taken.push_back(taken);
    resolve_deferred();
  endtask

  task automatic coordinate_pair(input coord_beat_t beat, input int taken);
    logic [31:0] word0, word1;
    logic [1:0]  number;
    logic [11:0] sequence_number;
    bit          valid0, valid1, last;
    result_item_t item;

    word0 = beat.data[31:0];
    word1 = beat.data[63:32];
    number = word0[23:22];
    last = word0[24];
    valid0 = word0[25];
    valid1 = word1[25];
    sequence_number = {word1[31:26], word0[31:26]};

    if (skip_to_first) begin
      if (number != first_number) begin
        skipped_since_reset = 1'b1;
        status_skipped = 1'b1;
        care_truncated = 1'b0;
        care_incomplete = 1'b0;
        return;
      end
      skip_to_first = 1'b0;
    end

    if (open_valid && number != open_number) begin
      close_image(1'b0);
      status_truncated = 1'b1;
    end
    if (!open_valid) begin
      open_valid = 1'b1;
      open_number = number;
      open_sequence = 0;
      if (!number_known[number]) begin
        fail($sformatf("coordinate beat %h of image number %0d taken before that image was started",
                       beat.data, number));
        open_sampled = 1'b0;
      end else begin
        open_tag = number_tag[number];
        open_sampled = !tag_abandoned[open_tag];
        if (int'(beat.tag) != open_tag) begin
          fail($sformatf("bench: coordinate beat built for image %0d pairs with image %0d",
                         beat.tag, open_tag));
        end
      end
    end
    if (sequence_number != 12'(open_sequence)) begin
      status_incomplete = 1'b1;
    end
    open_sequence = (int'(sequence_number) + 1) % 4096;

    if (open_sampled) begin
      if (tag_first_west[open_tag] < 0) tag_first_west[open_tag] = taken;
      // The west skid buffer takes up to two beats before their image
      // number is seen, so two beats may come in before the last pixel.
      if (!tag_loaded[open_tag] || taken <= tag_loaded_cycle[open_tag]) begin
        tag_early[open_tag] = tag_early[open_tag] + 1;
        if (tag_early[open_tag] > 2) begin
          fail($sformatf("image %0d: more than two coordinate beats taken before its last pixel beat", open_tag));
        end
      end
      for (int w = 0; w < 2; w++) begin
        logic [31:0] word;
        word = w ? word1 : word0;
        if (word[25]) begin
          item = '0;
          item.value = sample(tag_image[open_tag], word[10:0], word[21:11], tag_applied_x[open_tag],
                              tag_applied_y[open_tag]);
          item.tag = open_tag;
          item.taken = taken;
          item.group = beat.group;
          expected_results.push_back(item);
          expected_other.push_back(tag_other[open_tag]
                                   ? sample(tag_image[open_tag], word[10:0], word[21:11], tag_other_x[open_tag],
                                            tag_other_y[open_tag])
                                   : item.value);
        end
      end
    end
    if (last) begin
      close_image(valid0 | valid1);
    end
  endtask

  // RESULT BEAT
  task automatic result_taken();
    int count, group, tag;
    bit image_last_seen;
    result_item_t item;
    logic [15:0] seen, other, expected;

    result_beats = result_beats + 1;
    count = keep_count(res_keep);
    if (count < 0) begin
      fail($sformatf("res_keep %b does not fill from intensity 0", res_keep));
      return;
    end
    if (count == 0 && res_last !== 1'b1) begin
      fail("result beat with res_keep 0 and no res_last");
      return;
    end
    group = -1;
    tag = -1;
    image_last_seen = 1'b0;
    for (int i = 0; i < count; i++) begin
      if (expected_results.size() == 0) begin
        fail($sformatf("result beat carries intensity %0d, none expected", res_data[16 * i +: 16]));
        return;
      end
      item = expected_results.pop_front();
      other = expected_other.pop_front();
      if (item.is_end) begin
        fail($sformatf("intensity %0d of the next image leaves before res_last of image %0d",
                       res_data[16 * i +: 16], item.tag));
        return;
      end
      if (tag >= 0 && int'(item.tag) != tag) begin
        fail($sformatf("intensities of images %0d and %0d share a result beat", tag, item.tag));
      end
      tag = item.tag;
      // the first intensity that tells the two sets apart picks the image's set
      seen = res_data[16 * i +: 16];
      if (tag_other[item.tag] && tag_choice[item.tag] == 0 && other !== item.value) begin
        if (seen === item.value) tag_choice[item.tag] = 1;
        if (seen === other) tag_choice[item.tag] = 2;
      end
      expected = (tag_other[item.tag] && tag_choice[item.tag] == 2) ? other : item.value;
      if (seen !== expected && tag_other[item.tag] && tag_choice[item.tag] == 0) begin
        fail($sformatf("image %0d intensity: seen %0d (%h), expected %0d or %0d (coordinate taken at cycle %0d)",
                       item.tag, seen, seen, item.value, other, item.taken));
      end else if (seen !== expected) begin
        fail($sformatf("image %0d intensity: seen %0d (%h), expected %0d (coordinate taken at cycle %0d)",
                       item.tag, seen, seen, expected, item.taken));
      end
      intensities_checked = intensities_checked + 1;
      if (latency_watch && cycle - int'(item.taken) > latency_worst) begin
        latency_worst = cycle - int'(item.taken);
      end
      if (group < 0) begin
        group = item.group;
      end else if (int'(item.group) != group && group_kind[group] == GROUP_ISOLATED) begin
        fail($sformatf("intensities of beat group %0d share a result beat with group %0d", group, item.group));
      end
      if (expected_results.size() > 0 && expected_results[0].is_end) begin
        image_last_seen = 1'b1;
        if (expected_results[0].strict && res_last !== 1'b1) begin
          fail($sformatf("image %0d: res_last missing on the beat with its last intensity", item.tag));
        end
        if (i != count - 1) begin
          fail($sformatf("image %0d: result beat carries intensities after the image's last", item.tag));
        end
      end
    end

    // packing of watched beat groups
    if (group >= 0 && group_kind[group] == GROUP_ISOLATED && count != group_words[group]) begin
      fail($sformatf("beat group %0d: %0d intensities left in one result beat, expected %0d", group,
                     count, group_words[group]));
    end
    if (group >= 0 && group_kind[group] == GROUP_STREAM && count != 4 && !image_last_seen) begin
      fail($sformatf("full-rate stream: result beat left with %0d intensities", count));
    end

    if (res_last === 1'b1) begin
      if (expected_results.size() == 0 || !expected_results[0].is_end) begin
        fail("res_last on a beat that does not end an image");
        return;
      end
      item = expected_results.pop_front();
      void'(expected_other.pop_front());
      if (tag >= 0 && int'(item.tag) != tag) begin
        fail($sformatf("res_last of image %0d on a beat of image %0d", item.tag, tag));
      end
      // An image's end is sampled only once the image is loaded, so its
      // res_last never comes before its last pixel beat (an empty image's
      // end mark admitted early would free its half while it loads).
      if (!tag_loaded[item.tag]) begin
        fail($sformatf("image %0d: res_last before its last pixel beat was taken", item.tag));
      end
      image_end_cycles.push_back(cycle);
      images_done = images_done + 1;
      images_ended = images_ended + 1;
    end
  endtask

  // TIMED TRANSFERS
  task automatic timed_take();
    int at;
    if (takes_seen == 0) timing_start = cycle;
    at = cycle - timing_start;
    if (takes_seen >= timed_takes) begin
      fail($sformatf("timed pattern: coordinate beat %0d taken at cycle %0d, only %0d expected", takes_seen, at,
                     timed_takes));
    end else if (at != int'(timed_coord_file[takes_seen][95:80])) begin
      fail($sformatf("timed pattern: coordinate beat %0d taken at cycle %0d, expected %0d", takes_seen, at,
                     timed_coord_file[takes_seen][95:80]));
    end
    takes_seen = takes_seen + 1;
  endtask

  task automatic timed_result();
    int at, count;
    logic [32:0] expected;
    if (beats_seen == 0) result_start = cycle;
    at = cycle - result_start;
    count = keep_count(res_keep);
    if (beats_seen >= timed_beats) begin
      fail($sformatf("timed pattern: result beat %0d at cycle %0d with %0d intensities, only %0d expected",
                     beats_seen, at, count, timed_beats));
    end else begin
      expected = timed_beat_file[beats_seen];
      if (at != int'(expected[15:0]) || count != int'(expected[18:16]) || res_last !== expected[20]) begin
        fail($sformatf("timed pattern: result beat %0d at cycle %0d with %0d intensities, last %b; expected cycle %0d with %0d, last %b",
                       beats_seen, at, count, res_last, expected[15:0], expected[18:16], expected[20]));
      end
    end
    beats_seen = beats_seen + 1;
  endtask

  // CORE CLOCK PROCESS
  // Monitors read the values that were present just before the edge, then
  // the drivers set the next values.
  always @(posedge clk) begin
    bit img_transfer, west_transfer, east_transfer, result_transfer;
    cycle = cycle + 1;

    // reset window
    if (rst_n === 1'b0) begin
      core_low_run = core_low_run + 1;
      core_high_run = 0;
      if (core_low_run == 5) core_reset_act();
    end else begin
      if (core_low_run > 0) core_reset_acted = (core_low_run >= 5);
      core_low_run = 0;
      if (core_high_run < 1000000) core_high_run = core_high_run + 1;
    end
    core_forbid = (core_low_run >= 5) || (core_reset_acted && core_high_run >= 1 && core_high_run <= 6);
    if (core_reset_acted && core_high_run == 7) core_judging = 1'b1;

    img_transfer    = (img_valid === 1'b1) && (img_ready === 1'b1);
    west_transfer   = (coord_w_valid === 1'b1) && (coord_w_ready === 1'b1);
    east_transfer   = (coord_e_valid === 1'b1) && (coord_e_ready === 1'b1);
    result_transfer = (res_valid === 1'b1) && (res_ready === 1'b1);

    if (core_forbid) begin
      if (img_transfer) fail("img takes a beat while the core is in reset");
      if (west_transfer) fail("coord_w takes a beat while the core is in reset");
      if (coord_e_valid !== 1'b0) fail("coord_e_valid is not low while the core is in reset");
      if (res_valid !== 1'b0) fail("res_valid is not low while the core is in reset");
      if (img_valid === 1'b1 && img_ready !== 1'b0) fail("img_ready is not low while the core is in reset");
      if (coord_w_valid === 1'b1 && coord_w_ready !== 1'b0) fail("coord_w_ready is not low while the core is in reset");
    end else if (core_judging) begin
      if ($isunknown(coord_w_ready) || $isunknown(coord_e_valid) || $isunknown(img_ready)
          || $isunknown(res_valid)) begin
        fail($sformatf("unknown handshake output: coord_w_ready %b coord_e_valid %b img_ready %b res_valid %b",
                       coord_w_ready, coord_e_valid, img_ready, res_valid));
      end
      if (res_valid === 1'b1 && ($isunknown(res_last) || $isunknown(res_keep))) begin
        fail("res_last or res_keep unknown on a valid result beat");
      end
    end

    // image bus
    if (img_transfer && image_active) begin
      if (ring_rst_n === 1'b0 || ring_low_run > 0) begin
        img_transfers_while_ring_reset = img_transfers_while_ring_reset + 1;
      end
      if (core_judging && !core_forbid) begin
        if (!image_after_reset_seen) begin
          image_after_reset_seen = 1'b1;
          if (image_index != 0) care_bus_error = 1'b0;
        end
        if (image_index == 0) image_started(image_current);
        if (image_index == job_length(image_current) - 1) begin
          tag_loaded[image_current.tag] = 1'b1;
          tag_loaded_cycle[image_current.tag] = cycle;
        end
      end
      image_index = image_index + 1;
      if (image_index == job_length(image_current)) image_active = 1'b0;
    end

    // coordinates at the west
    if (west_transfer && coord_beats.size() > 0) begin
      coord_beat_t beat;
      beat = coord_beats.pop_front();
      if (core_judging && !core_forbid) begin
        if (coord_w_data !== beat.data) fail("bench: coord_w_data changed under valid");
        pass_through.push_back(beat);
        coordinate_taken(beat, cycle);
        if (timing_watch) timed_take();
        if (int'(beat.group) > 0) begin
          if (group_west_count[beat.group] > 0 && cycle - group_west_last[beat.group] > group_west_gap[beat.group]) begin
            group_west_gap[beat.group] = cycle - group_west_last[beat.group];
          end
          group_west_count[beat.group] = group_west_count[beat.group] + 1;
          group_west_last[beat.group] = cycle;
        end
      end
      coord_wait = -1;
    end

    // coordinates at the east
    if (east_transfer && core_judging && !core_forbid) begin
      if (pass_through.size() == 0) begin
        fail($sformatf("coord_e offers beat %h that was never taken at the west", coord_e_data));
      end else begin
        coord_beat_t beat;
        beat = pass_through.pop_front();
        if (coord_e_data !== beat.data) begin
          fail($sformatf("coord_e_data %h, expected %h", coord_e_data, beat.data));
        end
        if (int'(beat.group) > 0) begin
          if (group_east_count[beat.group] > 0 && cycle - group_east_last[beat.group] > group_east_gap[beat.group]) begin
            group_east_gap[beat.group] = cycle - group_east_last[beat.group];
          end
          group_east_count[beat.group] = group_east_count[beat.group] + 1;
          group_east_last[beat.group] = cycle;
        end
      end
    end

    // results
    if (result_transfer && core_judging && !core_forbid) begin
      if (timing_watch) timed_result();
      result_taken();
    end

    // image bus driver
    if (img_valid === 1'b1 && !img_transfer) begin
      // hold the offered beat
    end else begin
      if (!image_active && image_jobs.size() > 0 && !image_hold) begin
        image_current = image_jobs.pop_front();
        image_active = 1'b1;
        image_index = 0;
      end
      if (image_active && !random_percent(RNG_IMAGE, image_gap_percent)) begin
        logic [69:0] beat;
        beat = job_beat(image_current, image_index);
        img_valid <= 1'b1;
        img_ctrl  <= beat[69:64];
        img_data  <= beat[63:0];
      end else begin
        img_valid <= 1'b0;
        img_ctrl  <= 6'(random_word(RNG_DATA));
        img_data  <= {random_word(RNG_DATA), random_word(RNG_DATA)};
      end
    end

    // coordinate driver
    if (coord_w_valid === 1'b1 && !west_transfer) begin
      // hold the offered beat
    end else begin
      if (coord_beats.size() > 0 && coord_wait < 0) begin
        coord_wait = coord_beats[0].delay;
      end else if (coord_wait > 0) begin
        coord_wait = coord_wait - 1;
      end
      if (coord_beats.size() > 0 && coord_wait == 0 && !random_percent(RNG_COORD, coord_gap_percent)) begin
        coord_w_valid <= 1'b1;
        coord_w_data  <= coord_beats[0].data;
      end else begin
        coord_w_valid <= 1'b0;
        coord_w_data  <= {random_word(RNG_DATA), random_word(RNG_DATA)};
      end
    end

    // ready drivers
    case (east_mode)
      READY_TOGGLE: coord_e_ready <= ~coord_e_ready;
      READY_RANDOM: coord_e_ready <= random_percent(RNG_EAST, east_percent);
      default:      coord_e_ready <= 1'b1;
    endcase
    case (result_mode)
      READY_RANDOM: res_ready <= random_percent(RNG_RESULT, result_percent);
      default:      res_ready <= 1'b1;
    endcase
  end

  function automatic logic [31:0] register_value(input logic [6:0] address);
    case (address)
      ADDRESS_ID:       return IDENTIFICATION;
      ADDRESS_CONTROL:  return {31'd0, model_control};
      ADDRESS_OVERRIDE: return {7'd0, model_override_y, 7'd0, model_override_x};
      ADDRESS_SCRATCH:  return model_scratch;
      default:          return 32'd0;
    endcase
  endfunction

  function automatic bit register_known(input logic [6:0] address);
    if (address == ADDRESS_STATUS || address == ADDRESS_LAST_OFFSET) return 1'b0;
    if (address == ADDRESS_SCRATCH) return model_scratch_known;
    return 1'b1;
  endfunction

  task automatic model_reset();
    model_control = 1'b1;
    model_override_x = 9'd0;
    model_override_y = 9'd0;
    model_scratch = SCRATCH_RESET;
    model_scratch_known = 1'b1;
  endtask

  // Expected output of a frame that this node sees whole, from the
  // register model at the time its first byte is driven.
  task automatic ring_expect_frame(input ring_frame_t frame, input int drive_edge);
    ring_expect_t entry;
    logic [7:0]  hop, command;
    logic [31:0] value;
    bit          target;
    int          length;

    length = frame.length;
    entry = '0;
    entry.id = frame.id;
    entry.drive_edge = drive_edge;
    entry.length = frame.length;
    entry.bytes = frame.bytes;
    entry.compare_data = 1'b1;
    hop = frame.bytes[7:0];
    command = frame.bytes[15:8];
    target = !hop[7] && hop[6:0] == 7'd0;
    if (!hop[7]) begin
      entry.bytes[7:0] = target ? 8'h80 : {1'b0, hop[6:0] - 7'd1};
    end
    if (ring_low_run > 0 || ring_forbid || (ring_reset_acted && ring_cycle - ring_release_cycle < 10)) begin
      entry.may_drop = 1'b1;
      entry.may_cut = 1'b1;
    end
    if (target && length >= 3 && !command[7]) begin
      value = register_value(command[6:0]);
      if (!register_known(command[6:0]) || entry.may_drop) begin
        entry.compare_data = 1'b0;
      end else if (length == 6) begin
        entry.bytes[47:16] = value;
      end else begin
        for (int k = 2; k < 6 && k < length; k++) begin
          entry.flexible[k] = 1'b1;
          entry.alternative[8 * k +: 8] = value[8 * (k - 2) +: 8];
        end
      end
    end
    if (target && length == 6 && command[7]) begin
      if (entry.may_drop) begin
        if (command[6:0] == ADDRESS_SCRATCH) model_scratch_known = 1'b0;
        if (command[6:0] == ADDRESS_CONTROL || command[6:0] == ADDRESS_OVERRIDE) begin
          fail("bench: configuration write sent while the ring node may drop it");
        end
      end else begin
        case (command[6:0])
          ADDRESS_CONTROL: model_control = frame.bytes[16];
          ADDRESS_OVERRIDE: begin
            model_override_x = frame.bytes[24:16];
            model_override_y = frame.bytes[40:32];
          end
          ADDRESS_SCRATCH: begin
            model_scratch = frame.bytes[47:16];
            model_scratch_known = 1'b1;
          end
          default: ;
        endcase
      end
    end
    ring_expected.push_back(entry);
  endtask

  task automatic ring_frame_seen(input int start, input int length, input logic [63:0] bytes);
    ring_expect_t entry;
    bit found;
    found = 1'b0;
    while (!found) begin
      if (ring_expected.size() == 0) begin
        fail($sformatf("ring frame of %0d bytes (%h) at ring cycle %0d, none sent", length, bytes, start));
        return;
      end
      entry = ring_expected[0];
      if (int'(entry.drive_edge) + 3 == start) begin
        found = 1'b1;
      end else if (int'(entry.drive_edge) + 3 < start && entry.may_drop) begin
        void'(ring_expected.pop_front());
        ring_done[entry.id % RING_IDS] = 1'b1;
        ring_good[entry.id % RING_IDS] = 1'b0;
      end else begin
        fail($sformatf("ring frame of %0d bytes (%h) leaves at ring cycle %0d, when no frame is due; frame %0d is due at %0d",
                       length, bytes, start, entry.id, entry.drive_edge + 3));
        if (int'(entry.drive_edge) + 3 < start) begin
          void'(ring_expected.pop_front());
          ring_done[entry.id % RING_IDS] = 1'b1;
          ring_good[entry.id % RING_IDS] = 1'b0;
        end
        return;
      end
    end
    void'(ring_expected.pop_front());
    ring_frames_checked = ring_frames_checked + 1;
    if (length != int'(entry.length) && !(entry.may_cut && length < int'(entry.length))) begin
      fail($sformatf("ring frame %0d: %0d bytes out for %0d in", entry.id, length, entry.length));
    end
    for (int k = 0; k < length && k < 8; k++) begin
      logic [7:0] seen, wanted;
      seen = bytes[8 * k +: 8];
      wanted = entry.bytes[8 * k +: 8];
      if (k >= 2 && k <= 5 && !entry.compare_data) continue;
      if (entry.flexible[k] && seen === entry.alternative[8 * k +: 8]) continue;
      if (seen !== wanted) begin
        fail($sformatf("ring frame %0d byte %0d: %h, expected %h (frame in %h)", entry.id, k, seen,
                       wanted, entry.bytes));
      end
    end
    ring_value[entry.id % RING_IDS] = bytes[47:16];
    ring_good[entry.id % RING_IDS] = (length == 6) && (int'(entry.length) == 6);
    ring_done[entry.id % RING_IDS] = 1'b1;
  endtask

  // RING CLOCK PROCESS
  always @(posedge ring_clk) begin
    ring_cycle = ring_cycle + 1;

    // reset window, counted as for the core
    if (ring_rst_n === 1'b0) begin
      ring_low_run = ring_low_run + 1;
      ring_high_run = 0;
      if (ring_low_run == 1) begin
        for (int i = 0; i < ring_expected.size(); i++) begin
          ring_expect_t entry;
          entry = ring_expected[i];
          entry.may_cut = 1'b1;
          entry.may_drop = 1'b1;
          entry.compare_data = 1'b0;
          ring_expected[i] = entry;
        end
      end
      if (ring_low_run == 5) begin
        ring_reset_acted = 1'b1;
        model_reset();
      end
    end else begin
      if (ring_low_run > 0) begin
        ring_reset_acted = (ring_low_run >= 5);
        ring_release_cycle = ring_cycle;
      end
      ring_low_run = 0;
      if (ring_high_run < 1000000) ring_high_run = ring_high_run + 1;
    end
    ring_forbid = (ring_low_run >= 5) || (ring_reset_acted && ring_high_run >= 1 && ring_high_run <= 6);
    if (ring_reset_acted && ring_high_run == 7) ring_judging = 1'b1;

    // ring output
    if (ring_forbid) begin
      if (ring_e_valid !== 1'b0) fail("ring_e_valid is not low while the ring node is in reset");
      if (rx_active) begin
        rx_active = 1'b0;
        ring_frame_seen(rx_start, rx_length, rx_bytes);
      end
    end else if (ring_judging) begin
      if ($isunknown(ring_e_valid)) fail("ring_e_valid unknown");
      if (ring_e_valid === 1'b1) begin
        if (!rx_active) begin
          rx_active = 1'b1;
          rx_start = ring_cycle;
          rx_length = 0;
          rx_bytes = '0;
        end
        if (rx_length < 8) rx_bytes[8 * rx_length +: 8] = ring_e_data;
        rx_length = rx_length + 1;
      end else if (rx_active) begin
        rx_active = 1'b0;
        ring_frame_seen(rx_start, rx_length, rx_bytes);
      end
    end

    // ring driver
    if (ring_sending) begin
      ring_w_valid <= 1'b1;
      ring_w_data  <= ring_frame.bytes[8 * ring_byte +: 8];
      ring_byte = ring_byte + 1;
      if (ring_byte >= int'(ring_frame.length)) ring_sending = 1'b0;
      ring_idle = 0;
    end else if (ring_enable && !(ring_reset_acted && !ring_judging) && ring_frames.size() > 0 && ring_idle >= 1
                 && ring_idle >= int'(ring_frames[0].gap)) begin
      ring_frame = ring_frames.pop_front();
      ring_started[ring_frame.id % RING_IDS] = 1'b1;
      if (ring_judging) begin
        ring_expect_frame(ring_frame, ring_cycle);
      end else begin
        ring_done[ring_frame.id % RING_IDS] = 1'b1;
        ring_good[ring_frame.id % RING_IDS] = 1'b0;
      end
      ring_w_valid <= 1'b1;
      ring_w_data  <= ring_frame.bytes[7:0];
      ring_byte = 1;
      ring_sending = (ring_frame.length > 1);
      ring_idle = 0;
    end else begin
      ring_w_valid <= 1'b0;
      ring_w_data  <= 8'(random_word(RNG_DATA));
      ring_idle = ring_idle + 1;
    end
  end

  // RING REQUESTS
  function automatic ring_frame_t make_frame(input logic [7:0] hop, input logic [7:0] command,
                                             input logic [31:0] data, input int length, input int gap);
    ring_frame_t frame;
    frame = '0;
    frame.id = ring_next_id;
    ring_next_id = ring_next_id + 1;
    frame.length = length;
    frame.gap = gap;
    frame.bytes = {16'(random_word(RNG_RING)), data, command, hop};
    return frame;
  endfunction

  task automatic ring_send(input ring_frame_t frame);
    ring_done[frame.id % RING_IDS] = 1'b0;
    ring_good[frame.id % RING_IDS] = 1'b0;
    ring_started[frame.id % RING_IDS] = 1'b0;
    ring_frames.push_back(frame);
  endtask

  // A frame that the node may drop and that is overdue is taken as dropped.
  task automatic ring_retire_stale();
    while (ring_expected.size() > 0 && ring_expected[0].may_drop && !rx_active
           && ring_cycle > int'(ring_expected[0].drive_edge) + 12) begin
      ring_done[ring_expected[0].id % RING_IDS] = 1'b1;
      ring_good[ring_expected[0].id % RING_IDS] = 1'b0;
      void'(ring_expected.pop_front());
    end
  endtask

  task automatic ring_wait(input int id);
    int waited;
    waited = 0;
    while (!ring_done[id % RING_IDS]) begin
      @(negedge ring_clk);
      ring_retire_stale();
      waited = waited + 1;
      if (waited > 400) begin
        fail($sformatf("ring frame %0d never came out of the node", id));
        return;
      end
    end
  endtask

  task automatic register_read(input logic [6:0] address, output logic [31:0] value);
    ring_frame_t frame;
    frame = make_frame(8'h00, {1'b0, address}, random_word(RNG_RING), 6, 1);
    ring_send(frame);
    ring_wait(frame.id);
    value = ring_value[frame.id % RING_IDS];
    if (!ring_good[frame.id % RING_IDS]) begin
      fail($sformatf("read of register %h came back incomplete", address));
    end
  endtask

  task automatic register_write(input logic [6:0] address, input logic [31:0] value);
    ring_frame_t frame;
    frame = make_frame(8'h00, {1'b1, address}, value, 6, 1);
    ring_send(frame);
    ring_wait(frame.id);
    if (!ring_good[frame.id % RING_IDS]) begin
      fail($sformatf("write of register %h came back incomplete", address));
    end
  endtask

  task automatic register_check(input logic [6:0] address, input logic [31:0] expected, input string where);
    logic [31:0] value;
    register_read(address, value);
    if (value !== expected) begin
      fail($sformatf("%s: register %h reads %h, expected %h", where, address, value, expected));
    end
  endtask

  // WAITING
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_ns(input real ns);
    wait_cycles(cycles_for_ns(ns));
  endtask

  function automatic bit core_idle();
    return image_jobs.size() == 0 && !image_active && coord_beats.size() == 0
        && expected_results.size() == 0 && pass_through.size() == 0 && deferred.size() == 0;
  endfunction

  task automatic wait_idle(input string where, input int limit);
    int waited;
    waited = 0;
    while (!core_idle()) begin
      wait_cycles(1);
      waited = waited + 1;
      if (waited > limit) begin
        fail($sformatf("%s: traffic stuck: %0d jobs queued, image active %0d at beat %0d, %0d coordinate beats queued, %0d results and %0d east beats outstanding",
                       where, image_jobs.size(), image_active, image_index, coord_beats.size(),
                       expected_results.size(), pass_through.size()));
        return;
      end
    end
  endtask

  task automatic wait_ring_idle();
    int waited;
    waited = 0;
    while (ring_frames.size() > 0 || ring_sending || ring_expected.size() > 0) begin
      @(negedge ring_clk);
      waited = waited + 1;
      ring_retire_stale();
      if (waited > 2000) begin
        fail($sformatf("ring traffic stuck: %0d frames queued, %0d outstanding", ring_frames.size(),
                       ring_expected.size()));
        return;
      end
    end
  endtask

  // TRAFFIC
  task automatic queue_image(input int image, input int fault, input int fault_beat, output int tag);
    image_job_t job;
    tag = next_tag;
    next_tag = next_tag + 1;
    job = '0;
    job.tag = tag;
    job.image = image;
    job.number = 2'(next_number);
    job.fault = fault;
    job.fault_beat = fault_beat;
    tag_job_number[tag] = next_number;
    next_number = (next_number + 1) % 4;
    tag_image[tag] = image;
    tag_started[tag] = 1'b0;
    tag_loaded[tag] = 1'b0;
    tag_abandoned[tag] = 1'b0;
    tag_first_west[tag] = -1;
    tag_epoch[tag] = -1;
    tag_early[tag] = 0;
    tag_other[tag] = 1'b0;
    tag_choice[tag] = 0;
    image_jobs.push_back(job);
  endtask

  // Coordinate beats of one image, from clusters base to base + count - 1,
  // with sequence numbers from first_sequence. A group above zero is kept
  // for the rate and packing checks, and an isolated group takes one number
  // for each beat.
  task automatic queue_coordinates(input int tag, input int base, input int count, input int first_sequence,
                                   input bit end_mark, input int sequence_skip, input int group,
                                   input int kind, input int delay_first, input int delay_rest);
    int beats, sequence_number;
    logic [1:0] number;
    number = 2'(tag_job_number[tag]);
    beats = (count + 1) / 2;
    if (beats == 0) beats = 1;
    sequence_number = first_sequence;
    for (int s = 0; s < beats; s++) begin
      coord_beat_t beat;
      logic [31:0] word0, word1;
      bit last, valid0, valid1;
      int c0;
      if (s == sequence_skip) sequence_number = sequence_number + 1;
      last = end_mark && (s == beats - 1);
      c0 = base + 2 * s;
      valid0 = 2 * s < count;
      valid1 = 2 * s + 1 < count;
      word0 = coordinate_word(valid0 ? cluster_x[c0] : 0, valid0 ? cluster_y[c0] : 0, number, last, valid0,
                              6'(sequence_number));
      word1 = coordinate_word(valid1 ? cluster_x[c0 + 1] : 0, valid1 ? cluster_y[c0 + 1] : 0, number, last,
                              valid1, 6'(sequence_number >> 6));
      beat = '0;
      beat.data = {word1, word0};
      beat.tag = tag;
      beat.delay = (s == 0) ? delay_first : delay_rest;
      if (group > 0) begin
        beat.group = (kind == GROUP_ISOLATED) ? group + s : group;
        group_kind[beat.group] = kind;
        group_words[beat.group] = int'(valid0) + int'(valid1);
      end
      coord_beats.push_back(beat);
      sequence_number = sequence_number + 1;
    end
  endtask

  task automatic queue_scene_image(input int image, output int tag);
    queue_image(image, FAULT_NONE, 0, tag);
    queue_coordinates(tag, image_cluster_base[image], image_cluster_count[image], 0, 1'b1, -1, 0, GROUP_PLAIN,
                      0, 0);
  endtask

  // An image with count random clusters, taken from a pool at a random place.
  localparam int RANDOM_POOL = 8192;
  int random_pool_base;

  task automatic queue_random_image(input int image, input int count, input int fault, input int fault_beat,
                                    input bit end_mark, input int sequence_skip, output int tag);
    int base;
    if (random_pool_base < 0) new_clusters(RANDOM_POOL, RNG_TEST, random_pool_base);
    queue_image(image, fault, fault_beat, tag);
    base = random_pool_base + random_below(RNG_TEST, RANDOM_POOL - count + 1);
    queue_coordinates(tag, base, count, 0, end_mark, sequence_skip, 0, GROUP_PLAIN, 0, 0);
  endtask

  // CONFIGURATION
  // The image bus is held at an image boundary while the configuration
  // changes, so that every image runs with one known set.
  task automatic hold_images();
    image_hold = 1'b1;
    while (image_active && image_index == 0) wait_cycles(1);
  endtask

  task automatic configure(input logic control, input logic [8:0] override_x, input logic [8:0] override_y);
    bit held;
    held = image_hold;
    hold_images();
    core_config_changing = 1'b1;
    register_write(ADDRESS_OVERRIDE, {7'd0, override_y, 7'd0, override_x});
    register_write(ADDRESS_CONTROL, {31'd0, control});
    wait_ns(1500.0);
    core_control = control;
    core_override_x = override_x;
    core_override_y = override_y;
    core_config_changing = 1'b0;
    image_hold = held;
  endtask

  // STATUS
  task automatic check_status(input string where);
    logic [31:0] value, expected, care;
    wait_ns(1200.0);
    expected = {16'd0, 8'(images_done), 3'd0, 1'b1, status_bus_error, status_skipped, status_incomplete,
                status_truncated};
    care = {16'hFFFF, 8'hFF, 3'b111, 1'b1, care_bus_error, care_skipped, care_incomplete, care_truncated};
    register_read(ADDRESS_STATUS, value);
    if ((value & care) !== (expected & care)) begin
      fail($sformatf("%s: STATUS %h, expected %h (bits %h compared)", where, value, expected, care));
    end
    register_read(ADDRESS_LAST_OFFSET, value);
    if (value !== last_offset_expected) begin
      fail($sformatf("%s: LAST_OFFSET %h, expected %h", where, value, last_offset_expected));
    end
  endtask

  // RESETS
  task automatic core_reset_pulse(input real length_ns);
    @(negedge clk);
    rst_n = 1'b0;
    wait_ns(length_ns);
    rst_n = 1'b1;
  endtask

  task automatic ring_reset_pulse(input int ring_cycles);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (ring_cycles) @(negedge ring_clk);
    ring_rst_n = 1'b1;
  endtask

  task automatic core_reset_begin();
    @(negedge clk);
    rst_n = 1'b0;
  endtask

  task automatic core_reset_end();
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  // Both resets from the start, then the configuration reaches the core.
  task automatic start_run();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #200.0;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    wait_ns(1500.0);
    if (!core_judging || !ring_judging) fail("bench: resets did not take effect");
  endtask

  // FIGURES
  function automatic int image_period(input int first_end, input int last_end);
    return (image_end_cycles[last_end] - image_end_cycles[first_end] + (last_end - first_end) - 1)
           / (last_end - first_end);
  endfunction

  // TRUE SHIFTS
  // The shifts, in 1/32 pixel, with which the reference model drew the
  // registration scenes of the dimmest and the brightest images.
  function automatic bit true_shift(input string scene, input int index, output int x, output int y);
    if (scene != "reg_dim" && scene != "reg_bright") return 1'b0;
    case (index)
      0: begin x = 48;  y = -72; end
      1: begin x = -96; y = 16;  end
      default: begin x = 0; y = 0; end
    endcase
    return 1'b1;
  endfunction

  // BACKGROUND TRAFFIC
  bit feeding;
  bit ring_feeding;
  int feed_pool_first;
  int feed_pool_count;
  int feed_clusters;

  bit feeder_running;

  task automatic feed_images();
    int tag;
    feeder_running = 1'b1;
    while (feeding) begin
      if (image_jobs.size() < 2) begin
        queue_random_image(feed_pool_first + random_below(RNG_TEST, feed_pool_count), feed_clusters, FAULT_NONE, 0,
                           1'b1, -1, tag);
      end
      wait_cycles(40);
    end
    feeder_running = 1'b0;
  endtask

  // Frames that leave the configuration alone: reads of this node, scratch
  // writes, frames for the other three nodes and frames of the wrong length.
  task automatic ring_random_frame(input int gap);
    ring_frame_t frame;
    logic [6:0] addresses [0:7];
    int choice;
    addresses[0] = ADDRESS_ID;
    addresses[1] = ADDRESS_CONTROL;
    addresses[2] = ADDRESS_OVERRIDE;
    addresses[3] = ADDRESS_SCRATCH;
    addresses[4] = ADDRESS_STATUS;
    addresses[5] = ADDRESS_LAST_OFFSET;
    addresses[6] = 7'h04;
    addresses[7] = 7'h7F;
    choice = random_below(RNG_RING, 10);
    case (choice)
      0, 1, 2: frame = make_frame(8'h00, {1'b0, addresses[random_below(RNG_RING, 8)]}, random_word(RNG_RING), 6, gap);
      3:       frame = make_frame(8'h00, {1'b1, ADDRESS_SCRATCH}, random_word(RNG_RING), 6, gap);
      4:       frame = make_frame(8'h80, 8'(random_word(RNG_RING)), random_word(RNG_RING), 6, gap);
      5, 6:    frame = make_frame({1'b0, 7'(1 + random_below(RNG_RING, 2))}, 8'(random_word(RNG_RING)),
                                  random_word(RNG_RING), 6, gap);
      7:       frame = make_frame(8'h00, {1'(random_word(RNG_RING)), ADDRESS_SCRATCH}, random_word(RNG_RING),
                                  1 + random_below(RNG_RING, 5), gap);
      8:       frame = make_frame(8'h00, {1'(random_word(RNG_RING)), ADDRESS_SCRATCH}, random_word(RNG_RING),
                                  7 + random_below(RNG_RING, 2), gap);
      default: frame = make_frame({1'b0, 7'(1 + random_below(RNG_RING, 127))}, 8'(random_word(RNG_RING)),
                                  random_word(RNG_RING), 6, gap);
    endcase
    ring_send(frame);
  endtask

  task automatic feed_ring();
    while (ring_feeding) begin
      if (ring_frames.size() < 2) ring_random_frame(1 + random_below(RNG_RING, 4));
      @(negedge ring_clk);
    end
  endtask

  // TEST: WORKLOAD
  // Eight images back to back, the model's four twice, everything at full
  // rate. The image period is the mean distance between the ends of the
  // result streams of images 3 to 8.
  task automatic test_workload();
    int first, count, tag, images, period, longest;
    watchdog_ns = 40000.0;
    load_scene("workload", first, count);
    if (count == 0) return;
    start_run();
    images = 2 * count;
    for (int i = 0; i < images; i++) queue_scene_image(first + i % count, tag);
    wait_idle("workload", 30000);
    if (image_end_cycles.size() != images) begin
      fail($sformatf("workload: %0d of %0d images ended", image_end_cycles.size(), images));
      return;
    end
    longest = 0;
    for (int i = 3; i < images; i++) begin
      if (image_end_cycles[i] - image_end_cycles[i - 1] > longest) longest = image_end_cycles[i] - image_end_cycles[i - 1];
    end
    period = image_period(2, images - 1);
    for (int i = 0; i < images; i++) $display("image %0d ends at cycle %0d", i + 1, image_end_cycles[i]);
    $display("longest steady period %0d cycles", longest);
    $display("FIGURE image_cycles %0d", period);
    $display("FIGURE lanes %0d", lanes);
    $display("FIGURE steady_from_ns %0d", int'(image_end_cycles[2] * clk_period_ns));
    $display("FIGURE steady_to_ns %0d", int'(image_end_cycles[images - 1] * clk_period_ns));
    if (intensities_checked != images * 2048) begin
      fail($sformatf("workload: %0d intensities checked, expected %0d", intensities_checked, images * 2048));
    end
    check_status("workload end");
  endtask

  // Waits until LAST_OFFSET shows the offset of the image, so that its
  // coordinates meet a loaded and registered image.
  task automatic wait_offset(input int tag);
    logic [31:0] value;
    int tries;
    tries = 0;
    value = 32'd0;
    while (!(value[31] && value[29:28] == 2'(tag_job_number[tag]) && tag_loaded[tag])) begin
      register_read(ADDRESS_LAST_OFFSET, value);
      tries = tries + 1;
      if (tries > 100) begin
        fail($sformatf("the offset of image %0d never appears in LAST_OFFSET", tag));
        return;
      end
    end
  endtask

  // TEST: LATENCY
  // One conflict-free image: a lone coordinate, beats after gaps of 1 to 20
  // cycles, then a stream at full rate.
  task automatic test_latency();
    int first, count, tag, base, gap_base;
    watchdog_ns = 20000.0;
    load_scene("conflict_free", first, count);
    if (count == 0) return;
    if (!scene_flags[0]) fail("scene conflict_free is not marked conflict-free");
    start_run();
    queue_image(first, FAULT_NONE, 0, tag);
    wait_offset(tag);
    latency_watch = 1'b1;
    base = image_cluster_base[first];
    queue_coordinates(tag, base, 1, 0, 1'b0, -1, 1, GROUP_ISOLATED, 0, 0);
    for (int gap = 1; gap <= 20; gap++) begin
      queue_coordinates(tag, base + 1 + 2 * (gap - 1), 2, gap, 1'b0, -1, 10 + gap,
                        (gap >= 4) ? GROUP_ISOLATED : GROUP_PLAIN, (gap == 1) ? 40 : gap, 0);
    end
    queue_coordinates(tag, base + 41, 212, 21, 1'b1, -1, 100, GROUP_STREAM, 40, 0);
    wait_idle("latency", 15000);
    $display("FIGURE latency_cycles %0d", latency_worst);
    if (latency_worst > 16) begin
      fail($sformatf("latency %0d cycles, limit 16", latency_worst));
    end
    if (group_west_count[100] != 106 || group_west_gap[100] != 1 || group_east_gap[100] != 1) begin
      fail($sformatf("full-rate stream: %0d beats, largest gap %0d cycles at the west and %0d at the east",
                     group_west_count[100], group_west_gap[100], group_east_gap[100]));
    end
    if (intensities_checked != 253) fail($sformatf("latency: %0d intensities checked", intensities_checked));
    check_status("latency end");
  endtask

  // TEST: ARBITRATION
  // Bursts of coordinates whose bank sets collide, each into an empty window,
  // with the offset held at zero. Every west transfer and every result beat
  // must come at the cycle that the cycle model of the sampling gives, which
  // follows the specification's rules of dispatch and oldest-first grants.
  task automatic test_arbitration();
    int first, count, tag;
    watchdog_ns = 20000.0;
    load_scene("conflict_free", first, count);
    if (count == 0) return;

    // vector files
    for (int i = 0; i <= MAX_TIMED; i++) begin
      timed_coord_file[i] = {1'b1, 96'd0};
      timed_beat_file[i] = {1'b1, 32'd0};
    end
    $readmemh("tests/cases/arbitration_coord.hex", timed_coord_file);
    $readmemh("tests/cases/arbitration_beats.hex", timed_beat_file);
    timed_takes = 0;
    while (timed_takes < MAX_TIMED && timed_coord_file[timed_takes][96] === 1'b0) timed_takes = timed_takes + 1;
    timed_beats = 0;
    while (timed_beats < MAX_TIMED && timed_beat_file[timed_beats][32] === 1'b0) timed_beats = timed_beats + 1;
    if (timed_takes == 0 || timed_takes == MAX_TIMED || timed_beats == 0 || timed_beats == MAX_TIMED) begin
      fail($sformatf("arbitration vector files unusable: %0d coordinate beats, %0d result beats", timed_takes,
                     timed_beats));
      return;
    end

    start_run();
    configure(1'b0, 9'd0, 9'd0);
    queue_image(first, FAULT_NONE, 0, tag);
    if (tag_job_number[tag] != 0) fail("bench: the arbitration pattern needs image number 0");
    wait_offset(tag);

    takes_seen = 0;
    beats_seen = 0;
    timing_watch = 1'b1;
    for (int b = 0; b < timed_takes; b++) begin
      coord_beat_t beat;
      beat = '0;
      beat.data = timed_coord_file[b][63:0];
      beat.tag = tag;
      beat.delay = timed_coord_file[b][79:64];
      coord_beats.push_back(beat);
    end
    wait_idle("arbitration", 5000);
    timing_watch = 1'b0;
    if (takes_seen != timed_takes || beats_seen != timed_beats) begin
      fail($sformatf("timed pattern: %0d of %0d coordinate beats and %0d of %0d result beats seen", takes_seen,
                     timed_takes, beats_seen, timed_beats));
    end
    check_status("arbitration end");
  endtask

  // TEST: BACKPRESSURE
  task automatic test_backpressure();
    int first, count, stream_image, stream_count, tag, base;
    watchdog_ns = 40000.0;
    load_scene("workload", first, count);
    load_scene("conflict_free", stream_image, stream_count);
    if (count == 0 || stream_count == 0) return;
    start_run();

    // east ready toggling every cycle
    east_mode = READY_TOGGLE;
    for (int i = 0; i < 2; i++) begin
      queue_image(first + i, FAULT_NONE, 0, tag);
      queue_coordinates(tag, image_cluster_base[first + i], 1024, 0, 1'b1, -1, 0, GROUP_PLAIN, 0, 0);
    end
    wait_idle("ready toggling", 12000);

    // random stalls on every stream
    east_mode = READY_RANDOM;
    east_percent = 60;
    result_mode = READY_RANDOM;
    result_percent = 50;
    image_gap_percent = 30;
    coord_gap_percent = 30;
    for (int i = 2; i < 4; i++) begin
      queue_image(first + i, FAULT_NONE, 0, tag);
      queue_coordinates(tag, image_cluster_base[first + i] + 1024, 1024, 0, 1'b1, -1, 0, GROUP_PLAIN, 0, 0);
    end
    wait_idle("random stalls", 20000);
    east_mode = READY_ALWAYS;
    result_mode = READY_ALWAYS;
    image_gap_percent = 0;
    coord_gap_percent = 0;

    // full rate when ready, shown on a conflict-free stream with the east
    // ready toggling and then always high
    east_mode = READY_TOGGLE;
    queue_image(stream_image, FAULT_NONE, 0, tag);
    base = image_cluster_base[stream_image];
    queue_coordinates(tag, base, 128, 0, 1'b0, -1, 300, GROUP_PLAIN, 0, 0);
    while (coord_beats.size() > 0 || pass_through.size() > 0) wait_cycles(1);
    east_mode = READY_ALWAYS;
    wait_cycles(4);
    queue_coordinates(tag, base + 128, 128, 64, 1'b1, -1, 301, GROUP_PLAIN, 0, 0);
    wait_idle("conflict-free stream", 8000);
    if (group_east_count[300] != 64 || group_east_gap[300] != 2) begin
      fail($sformatf("ready toggling: %0d beats out east, largest gap %0d cycles, expected one every ready cycle",
                     group_east_count[300], group_east_gap[300]));
    end
    if (group_west_count[301] != 64 || group_west_gap[301] != 1 || group_east_gap[301] != 1) begin
      fail($sformatf("ready high: %0d beats, largest gap %0d cycles at the west and %0d at the east",
                     group_west_count[301], group_west_gap[301], group_east_gap[301]));
    end
    check_status("backpressure end");
  endtask

  // TEST: EDGES
  // Images one at a time, each followed by a read of LAST_OFFSET.
  task automatic run_single(input int image, input int index, input string label);
    int tag, truth_x, truth_y, measured_x, measured_y;
    logic [31:0] value;
    queue_scene_image(image, tag);
    wait_idle(label, 12000);
    check_status(label);
    if (true_shift(image_scene[image], index, truth_x, truth_y)) begin
      register_read(ADDRESS_LAST_OFFSET, value);
      measured_x = signed9(value[8:0]);
      measured_y = signed9(value[24:16]);
      if (measured_x - truth_x > 16 || truth_x - measured_x > 16 || measured_y - truth_y > 16
          || truth_y - measured_y > 16) begin
        fail($sformatf("%s: measured offset (%0d, %0d), true shift (%0d, %0d) in 1/32 pixel", label,
                       measured_x, measured_y, truth_x, truth_y));
      end
    end
  endtask

  task automatic test_edges();
    string scenes [0:6];
    int firsts [0:6];
    int counts [0:6];
    int workload_first, workload_count, override_image;
    watchdog_ns = 100000.0;
    scenes[0] = "edges";
    scenes[1] = "reg_dim";
    scenes[2] = "reg_bright";
    scenes[3] = "reg_clamp";
    scenes[4] = "reg_flat";
    scenes[5] = "reg_tie";
    scenes[6] = "reg_override";
    for (int s = 0; s < 7; s++) load_scene(scenes[s], firsts[s], counts[s]);
    load_scene("workload", workload_first, workload_count);
    start_run();
    for (int s = 0; s < 6; s++) begin
      for (int i = 0; i < counts[s]; i++) begin
        run_single(firsts[s] + i, i, $sformatf("%s image %0d", scenes[s], i));
      end
    end
    if (workload_count > 0) run_single(workload_first, 0, "2,048 clusters");

    // offsets at the limit, by override
    override_image = firsts[6];
    if (counts[6] > 0) begin
      configure(1'b0, 9'h0FF, 9'h100);
      run_single(override_image, 0, "override +255, -256");
      configure(1'b0, 9'h101, 9'h0FF);
      run_single(override_image, 0, "override -255, +255");
      configure(1'b0, 9'h000, 9'h000);
      run_single(override_image, 0, "override zero");
      configure(1'b1, 9'h000, 9'h000);
    end
  endtask

  // TEST: RING
  // This node is the second of four. Frames for the first arrive done,
  // frames for the third and fourth arrive with hop counts 1 and 2.
  task automatic test_ring();
    int first, count, tag;
    logic [31:0] value;
    ring_frame_t frame;
    watchdog_ns = 40000.0;
    load_scene("workload", first, count);
    if (count == 0) return;
    start_run();

    // every register after reset
    register_check(ADDRESS_ID, IDENTIFICATION, "reset value");
    register_check(ADDRESS_CONTROL, 32'h0000_0001, "reset value");
    register_check(ADDRESS_OVERRIDE, 32'h0000_0000, "reset value");
    register_check(ADDRESS_SCRATCH, SCRATCH_RESET, "reset value");
    register_check(ADDRESS_STATUS, 32'h0000_0010, "after reset");
    register_check(ADDRESS_LAST_OFFSET, 32'h0000_0000, "after reset");
    register_check(7'h04, 32'd0, "unused address");
    register_check(7'h0F, 32'd0, "unused address");
    register_check(7'h12, 32'd0, "unused address");
    register_check(7'h7F, 32'd0, "unused address");

    // writes and read-back
    for (int i = 0; i < 4; i++) begin
      value = random_word(RNG_RING);
      register_write(ADDRESS_SCRATCH, value);
      register_check(ADDRESS_SCRATCH, value, "scratch");
    end
    hold_images();
    core_config_changing = 1'b1;
    register_write(ADDRESS_OVERRIDE, 32'hFFFF_FFFF);
    register_check(ADDRESS_OVERRIDE, 32'h01FF_01FF, "override, unused bits");
    register_write(ADDRESS_CONTROL, 32'hFFFF_FFFE);
    register_check(ADDRESS_CONTROL, 32'h0000_0000, "control, unused bits");
    register_write(ADDRESS_CONTROL, 32'hFFFF_FFFF);
    register_check(ADDRESS_CONTROL, 32'h0000_0001, "control, unused bits");
    register_write(ADDRESS_OVERRIDE, 32'h0123_0045);
    register_check(ADDRESS_OVERRIDE, 32'h0123_0045, "override");
    core_config_changing = 1'b0;
    configure(1'b1, 9'd0, 9'd0);
    image_hold = 1'b0;
    value = model_scratch;
    register_write(ADDRESS_ID, 32'h1234_5678);
    register_write(ADDRESS_STATUS, 32'hFFFF_FFFF);
    register_write(ADDRESS_LAST_OFFSET, 32'hFFFF_FFFF);
    register_write(7'h05, 32'hFFFF_FFFF);
    register_write(7'h7F, 32'hFFFF_FFFF);
    register_check(ADDRESS_ID, IDENTIFICATION, "after a write to a read-only register");
    register_check(ADDRESS_STATUS, 32'h0000_0010, "after a write to a read-only register");
    register_check(ADDRESS_LAST_OFFSET, 32'h0000_0000, "after a write to a read-only register");
    register_check(7'h05, 32'd0, "after a write to an unused address");
    register_check(ADDRESS_SCRATCH, value, "after writes elsewhere");

    // frames for the other nodes pass, and are not executed here
    ring_send(make_frame(8'h80, {1'b0, ADDRESS_SCRATCH}, random_word(RNG_RING), 6, 1));
    ring_send(make_frame(8'h80, {1'b1, ADDRESS_SCRATCH}, random_word(RNG_RING), 6, 1));
    ring_send(make_frame(8'h01, {1'b1, ADDRESS_SCRATCH}, random_word(RNG_RING), 6, 1));
    ring_send(make_frame(8'h01, {1'b0, ADDRESS_ID}, random_word(RNG_RING), 6, 1));
    ring_send(make_frame(8'h02, {1'b1, ADDRESS_CONTROL}, 32'd0, 6, 1));
    ring_send(make_frame(8'h02, {1'b0, ADDRESS_SCRATCH}, random_word(RNG_RING), 6, 1));
    ring_send(make_frame(8'h7F, {1'b1, ADDRESS_SCRATCH}, random_word(RNG_RING), 6, 1));
    ring_send(make_frame(8'h85, {1'b1, ADDRESS_OVERRIDE}, random_word(RNG_RING), 6, 1));
    wait_ring_idle();
    register_check(ADDRESS_SCRATCH, value, "after frames for other nodes");
    register_check(ADDRESS_CONTROL, 32'h0000_0001, "after frames for other nodes");
    register_check(ADDRESS_OVERRIDE, 32'h0000_0000, "after frames for other nodes");

    // frames of the wrong length are forwarded and not executed
    for (int length = 1; length <= 8; length++) begin
      if (length == 6) continue;
      ring_send(make_frame(8'h00, {1'b1, ADDRESS_SCRATCH}, random_word(RNG_RING), length, 1));
      ring_send(make_frame(8'h00, {1'b0, ADDRESS_SCRATCH}, random_word(RNG_RING), length, 1));
      ring_send(make_frame(8'h00, {1'b1, ADDRESS_CONTROL}, 32'd0, length, 1));
      ring_send(make_frame(8'h01, {1'b1, ADDRESS_SCRATCH}, random_word(RNG_RING), length, 1));
    end
    wait_ring_idle();
    register_check(ADDRESS_SCRATCH, value, "after frames of the wrong length");
    register_check(ADDRESS_CONTROL, 32'h0000_0001, "after frames of the wrong length");

    // back to back, one idle cycle apart
    for (int i = 0; i < 24; i++) ring_random_frame(1);
    wait_ring_idle();

    // frames during traffic, with a configuration change between images
    feed_clusters = 256;
    ring_feeding = 1'b1;
    fork
      feed_ring();
    join_none
    for (int i = 0; i < 2; i++) queue_random_image(first + i, 256, FAULT_NONE, 0, 1'b1, -1, tag);
    configure(1'b0, 9'h03A, 9'h1C5);
    queue_random_image(first + 2, 256, FAULT_NONE, 0, 1'b1, -1, tag);
    wait_idle("ring traffic", 15000);
    configure(1'b1, 9'd0, 9'd0);
    queue_random_image(first + 3, 256, FAULT_NONE, 0, 1'b1, -1, tag);
    wait_idle("ring traffic", 15000);
    ring_feeding = 1'b0;
    wait_ring_idle();
    check_status("ring end");
    if (ring_frames_checked < 100) fail($sformatf("ring: only %0d frames checked", ring_frames_checked));
  endtask

  // TEST: PAIRING
  task automatic test_pairing();
    int first, count, tag, target;
    watchdog_ns = 60000.0;
    load_scene("workload", first, count);
    if (count == 0) return;
    start_run();

    // an image number change without an end mark
    queue_random_image(first + 0, 64, FAULT_NONE, 0, 1'b1, -1, tag);
    queue_random_image(first + 1, 63, FAULT_NONE, 0, 1'b0, -1, tag);
    queue_random_image(first + 2, 64, FAULT_NONE, 0, 1'b1, -1, tag);
    wait_idle("truncated image", 12000);
    check_status("truncated image");

    // sequence gaps, in mid-image and on the first beat
    queue_random_image(first + 3, 64, FAULT_NONE, 0, 1'b1, 5, tag);
    queue_random_image(first + 0, 64, FAULT_NONE, 0, 1'b1, 0, tag);
    wait_idle("sequence gap", 12000);
    check_status("sequence gap");

    // bus errors: each faulty image is abandoned and its coordinates pass
    queue_random_image(first + 1, 64, FAULT_NUMBER, TEMPLATE_BEATS + 10, 1'b1, -1, tag);
    queue_random_image(first + 2, 64, FAULT_NONE, 0, 1'b1, -1, tag);
    queue_random_image(first + 3, 64, FAULT_KIND, 5, 1'b1, -1, tag);
    queue_random_image(first + 0, 64, FAULT_NONE, 0, 1'b1, -1, tag);
    queue_random_image(first + 1, 64, FAULT_CUT, 600, 1'b1, -1, tag);
    queue_random_image(first + 2, 64, FAULT_NONE, 0, 1'b1, -1, tag);
    queue_random_image(first + 3, 64, FAULT_FIRST, 300, 1'b1, -1, tag);
    queue_random_image(first + 0, 64, FAULT_NONE, 0, 1'b1, -1, tag);
    wait_idle("bus errors", 30000);
    check_status("bus errors");

    // a core reset with nothing in flight clears STATUS
    core_reset_pulse(100.0);
    wait_ns(1500.0);
    check_status("idle core reset");

    // a core reset while one image is sampled and the next is loaded
    for (int i = 0; i < 5; i++) queue_random_image(first + i % count, 512, FAULT_NONE, 0, 1'b1, -1, tag);
    target = tag - 3;
    while (tag_first_west[target] < 0) wait_cycles(1);
    wait_cycles(120);
    core_reset_pulse(100.0);
    for (int i = 0; i < 2; i++) queue_random_image(first + i, 128, FAULT_NONE, 0, 1'b1, -1, tag);
    wait_idle("reset in mid-chain", 30000);
    if (!skipped_since_reset) fail("bench: the reset in mid-chain skipped nothing");
    check_status("reset in mid-chain");
  endtask

  // TEST: RESETS
  // Core resets are swept over CONFIG_SWEEP core cycles after the last byte
  // of a configuration write, a third of the offsets in each seed.
  localparam int CONFIG_SWEEP = 90;

  int recovered_images;

  task automatic wait_recovery(input string where);
    int previous, waited;
    previous = images_ended;
    waited = 0;
    while (images_ended <= previous) begin
      wait_cycles(1);
      waited = waited + 1;
      if (waited > 15000) begin
        fail($sformatf("%s: no image completed within 15000 cycles after the reset", where));
        return;
      end
    end
    recovered_images = recovered_images + 1;
  endtask

  task automatic drain_traffic(input string where);
    feeding = 1'b0;
    wait_idle(where, 30000);
  endtask

  task automatic resume_traffic();
    feeding = 1'b1;
    if (!feeder_running) begin
      fork
        feed_images();
      join_none
    end
  endtask

  task automatic both_resets(input real core_ns, input int ring_cycles, input int skew_cycles);
    fork
      core_reset_pulse(core_ns);
      begin
        wait_cycles(skew_cycles);
        ring_reset_pulse(ring_cycles);
      end
    join
  endtask

  // A configuration write, then a reset offset cycles after its last byte.
  task automatic write_then_reset(input bit ring_side, input int offset, input logic [8:0] x, input logic [8:0] y);
    ring_frame_t frame;
    hold_images();
    core_config_changing = 1'b1;
    register_write(ADDRESS_CONTROL, 32'h0);
    frame = make_frame(8'h00, {1'b1, ADDRESS_OVERRIDE}, {7'd0, y, 7'd0, x}, 6, 1);
    ring_send(frame);
    while (!ring_started[frame.id % RING_IDS]) @(negedge ring_clk);
    repeat (6) @(negedge ring_clk);
    if (ring_side) begin
      repeat (offset) @(negedge ring_clk);
      ring_reset_pulse(10);
    end else begin
      wait_cycles(offset);
      core_reset_pulse(100.0);
    end
    wait_ns(1500.0);
    if (ring_side) begin
      core_control = 1'b1;
      core_override_x = 9'd0;
      core_override_y = 9'd0;
    end else begin
      core_control = model_control;
      core_override_x = model_override_x;
      core_override_y = model_override_y;
    end
    core_config_changing = 1'b0;
    image_hold = 1'b0;
    wait_recovery(ring_side ? "configuration write and ring reset" : "configuration write and core reset");
  endtask

  task automatic test_resets();
    int first, count, tag, previous, waited, offset;
    logic [31:0] value;
    watchdog_ns = 300000.0;
    load_scene("workload", first, count);
    if (count == 0) return;
    feed_pool_first = first;
    feed_pool_count = count;
    feed_clusters = 384;
    recovered_images = 0;

    // traffic from the first cycle, then both resets
    ring_feeding = 1'b1;
    fork
      feed_ring();
    join_none
    resume_traffic();
    wait_cycles(40 + random_below(RNG_TEST, 40));
    both_resets(100.0 + random_below(RNG_TEST, 50), 10 + random_below(RNG_TEST, 3), random_below(RNG_TEST, 8));
    wait_ns(1500.0);
    if (!core_judging || !ring_judging) fail("bench: resets did not take effect");
    wait_recovery("first reset");

    // core reset alone in mid-traffic, at the minimum length and longer
    for (int i = 0; i < 3; i++) begin
      wait_cycles(100 + random_below(RNG_TEST, 2600));
      core_reset_pulse(i == 0 ? 100.0 : 100.0 + random_below(RNG_TEST, 300));
      wait_recovery("core reset in mid-traffic");
    end

    // ring reset alone in mid-traffic, with the core going on
    for (int i = 0; i < 2; i++) begin
      previous = images_done;
      wait_cycles(100 + random_below(RNG_TEST, 2000));
      ring_reset_pulse(i == 0 ? 10 : 10 + random_below(RNG_TEST, 20));
      wait_ns(500.0);
      register_check(ADDRESS_CONTROL, 32'h1, "after a ring reset");
      register_check(ADDRESS_OVERRIDE, 32'h0, "after a ring reset");
      register_read(ADDRESS_ID, value);
      wait_recovery("ring reset in mid-traffic");
    end

    // both together
    for (int i = 0; i < 2; i++) begin
      wait_cycles(100 + random_below(RNG_TEST, 2000));
      both_resets(100.0, 10, random_below(RNG_TEST, 20));
      wait_recovery("both resets");
    end

    // a core reset keeps the ring's configuration
    configure(1'b0, 9'(random_below(RNG_TEST, 512)), 9'(random_below(RNG_TEST, 512)));
    wait_recovery("override set");
    wait_cycles(random_below(RNG_TEST, 2000));
    core_reset_pulse(100.0);
    wait_recovery("core reset with override");

    // a ring reset brings the reset values back at the next image
    hold_images();
    core_config_changing = 1'b1;
    ring_reset_pulse(10);
    wait_ns(1500.0);
    core_control = 1'b1;
    core_override_x = 9'd0;
    core_override_y = 9'd0;
    core_config_changing = 1'b0;
    image_hold = 1'b0;
    wait_recovery("ring reset with override");

    // resets in each cycle of a configuration transfer
    for (int k = seed - 1; k < CONFIG_SWEEP; k += 3) begin
      write_then_reset(1'b0, k, 9'(random_below(RNG_TEST, 512)), 9'(random_below(RNG_TEST, 512)));
    end
    for (int k = seed - 1; k < 9; k += 3) begin
      write_then_reset(1'b1, k, 9'(random_below(RNG_TEST, 512)), 9'(random_below(RNG_TEST, 512)));
    end

    // no image taken after a core reset until the configuration arrives,
    // with the ring node held in reset
    drain_traffic("before the held ring reset");
    resume_traffic();
    wait_cycles(random_below(RNG_TEST, 1500));
    fork
      begin
        @(negedge ring_clk);
        ring_rst_n = 1'b0;
      end
      core_reset_begin();
    join
    wait_ns(200.0);
    core_reset_end();
    previous = img_transfers_while_ring_reset;
    wait_ns(2000.0);
    if (img_transfers_while_ring_reset != previous) begin
      fail("img took beats after a core reset while the ring node, and so the configuration, was in reset");
    end
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    wait_recovery("ring released after the core");

    // STATUS and LAST_OFFSET read 0 while the core is in reset
    core_reset_begin();
    wait_ns(500.0);
    register_check(ADDRESS_STATUS, 32'h0, "core in reset");
    register_check(ADDRESS_LAST_OFFSET, 32'h0, "core in reset");
    core_reset_end();
    wait_recovery("long core reset");

    // ring reset at each byte of a write frame
    ring_feeding = 1'b0;
    wait_ring_idle();
    for (int k = 0; k < 7; k++) begin
      ring_frame_t frame;
      frame = make_frame(8'h00, {1'b1, ADDRESS_SCRATCH}, random_word(RNG_RING), 6, 1);
      ring_send(frame);
      while (!ring_started[frame.id % RING_IDS]) @(negedge ring_clk);
      repeat (k) @(negedge ring_clk);
      ring_reset_pulse(10);
      wait_ns(300.0);
      register_check(ADDRESS_SCRATCH, SCRATCH_RESET, $sformatf("ring reset at byte %0d of a write", k));
    end

    // frames from the first ring cycles after a ring reset, whole or not at all
    for (int k = 0; k < 7; k++) begin
      ring_frame_t frame;
      ring_enable = 1'b0;
      @(negedge ring_clk);
      ring_rst_n = 1'b0;
      repeat (10) @(negedge ring_clk);
      frame = make_frame(8'h00, {1'b0, ADDRESS_ID}, random_word(RNG_RING), 6, 1);
      ring_send(frame);
      ring_rst_n = 1'b1;
      repeat (k) @(negedge ring_clk);
      ring_enable = 1'b1;
      ring_wait(frame.id);
      wait_ring_idle();
      register_check(ADDRESS_ID, IDENTIFICATION, $sformatf("frame %0d ring cycles after a ring reset", k));
    end

    // ring reset released in mid-frame, so the rest of the frame is ignored
    for (int k = 1; k < 6; k++) begin
      ring_frame_t frame;
      ring_enable = 1'b0;
      @(negedge ring_clk);
      ring_rst_n = 1'b0;
      repeat (10 - k) @(negedge ring_clk);
      frame = make_frame(8'h00, {1'b1, ADDRESS_SCRATCH}, 32'hDEAD_0000 | k, 6, 1);
      ring_send(frame);
      ring_enable = 1'b1;
      repeat (k) @(negedge ring_clk);
      ring_rst_n = 1'b1;
      ring_wait(frame.id);
      wait_ring_idle();
      model_scratch = SCRATCH_RESET;
      model_scratch_known = 1'b1;
      register_check(ADDRESS_SCRATCH, SCRATCH_RESET, $sformatf("ring reset released at byte %0d of a write", k));
    end
    ring_feeding = 1'b1;
    fork
      feed_ring();
    join_none

    // an idle core reset leaves a clean STATUS
    drain_traffic("before the idle reset");
    check_status("before the idle reset");
    core_reset_pulse(100.0);
    wait_ns(1500.0);
    check_status("after the idle reset");
    ring_feeding = 1'b0;
    wait_ring_idle();
    $display("resets: %0d core resets, %0d recoveries, %0d images, %0d ring frames checked", core_resets,
             recovered_images, next_tag, ring_frames_checked);
  endtask


  // TEST: RESET CROSSING
  // Resets of the minimum length, swept over every cycle of the transfers
  // between the domains: the configuration and status handshakes and the
  // in-reset flags. Images are held between probes, so each probe image
  // runs with a known configuration.
  localparam real CROSSING_CORE_NS     = 100.0;
  localparam int  CROSSING_RING_CYCLES = 10;
  localparam int  CROSSING_CLUSTERS    = 48;
  localparam int  CROSSING_WRITE_SWEEP = 14;   // ring cycles from the first byte of a write
  localparam int  CROSSING_CORE_SWEEP  = 120;  // clk cycles from the last byte of a write
  localparam int  CROSSING_STATUS_CORE = 60;   // clk cycles after a core reset's release
  localparam int  CROSSING_STATUS_RING = 8;    // ring cycles after a ring reset's release
  localparam int  CROSSING_RING_GAP    = 8;    // shortest ring cycles high between two ring resets
  localparam int  CROSSING_FLAG_CORE   = 64;   // clk cycles from the core pin to the ring pin
  localparam int  CROSSING_FLAG_RING   = 112;  // clk cycles from the ring pin to the core pin

  int crossing_first;
  int crossing_probes;
  int crossing_old_sets;
  int crossing_new_sets;
  int crossing_ready_min;
  int crossing_ready_max;

  function automatic logic [8:0] crossing_offset();
    int magnitude;
    magnitude = 16 + random_below(RNG_TEST, 200);
    return random_percent(RNG_TEST, 50) ? 9'(magnitude) : 9'(-magnitude);
  endfunction

  // Registration off with a nonzero override, so that neither the reset
  // values nor a cleared set can pass for it. An extra write sends the set
  // once more, which changes the parity of the toggles.
  task automatic crossing_override(input logic [8:0] x, input logic [8:0] y, input bit extra_send);
    hold_images();
    core_config_changing = 1'b1;
    register_write(ADDRESS_OVERRIDE, {7'd0, y, 7'd0, x});
    register_write(ADDRESS_CONTROL, 32'h0);
    if (extra_send) register_write(ADDRESS_CONTROL, 32'h0);
    wait_ns(600.0);
    core_control = 1'b0;
    core_override_x = x;
    core_override_y = y;
    core_config_changing = 1'b0;
  endtask

  task automatic crossing_expect(input logic control, input logic [8:0] x, input logic [8:0] y);
    core_control = control;
    core_override_x = x;
    core_override_y = y;
    core_other_valid = 1'b0;
    core_config_changing = 1'b0;
  endtask

  task automatic crossing_queue(output int tag);
    queue_image(crossing_first + 1 + random_below(RNG_TEST, 3), FAULT_NONE, 0, tag);
    crossing_probes = crossing_probes + 1;
  endtask

  // Coordinates follow once the image has started, so none is offered to a
  // copy that has not yet taken the image.
  task automatic crossing_finish(input int tag, input string where);
    int waited, base;
    waited = 0;
    while (!tag_started[tag]) begin
      wait_cycles(1);
      waited = waited + 1;
      if (waited > 20000) begin
        fail($sformatf("%s: image %0d never started", where, tag));
        return;
      end
    end
    if (random_pool_base < 0) new_clusters(RANDOM_POOL, RNG_TEST, random_pool_base);
    base = random_pool_base + random_below(RNG_TEST, RANDOM_POOL - CROSSING_CLUSTERS + 1);
    queue_coordinates(tag, base, CROSSING_CLUSTERS, 0, 1'b1, -1, 0, GROUP_PLAIN, 0, 0);
    wait_idle(where, 20000);
    if (tag_choice[tag] == 1) crossing_new_sets = crossing_new_sets + 1;
    if (tag_choice[tag] == 2) crossing_old_sets = crossing_old_sets + 1;
  endtask

  task automatic crossing_release(input int tag);
    int waited;
    image_hold = 1'b0;
    waited = 0;
    while (!tag_started[tag] && waited < 20000) begin
      wait_cycles(1);
      waited = waited + 1;
    end
    image_hold = 1'b1;
  endtask

  task automatic crossing_release_in_ring_reset(input int tag);
    crossing_release(tag);
    if (ring_rst_n !== 1'b0) fail($sformatf("bench: probe image %0d started after the ring reset", tag));
  endtask

  // The image is offered once the core's port reset holds, and must wait
  // for the configuration after the release. The delay from the rise of the
  // pin to its first beat is kept.
  task automatic crossing_offer(input int tag, input logic control, input logic [8:0] x, input logic [8:0] y);
    int released, waited;
    wait (rst_n === 1'b0);
    wait_cycles(8);
    crossing_expect(control, x, y);
    image_hold = 1'b0;
    wait (rst_n === 1'b1);
    released = cycle;
    waited = 0;
    while (!tag_started[tag] && waited < 20000) begin
      wait_cycles(1);
      waited = waited + 1;
    end
    image_hold = 1'b1;
    if (tag_started[tag]) begin
      if (cycle - released < crossing_ready_min) crossing_ready_min = cycle - released;
      if (cycle - released > crossing_ready_max) crossing_ready_max = cycle - released;
    end
  endtask

  task automatic crossing_step(input string name);
    $display("reset_crossing: from cycle %0d, %s", cycle, name);
  endtask

  // Two ring resets, the pin high for gap ring cycles between them. The
  // probe image starts during the second reset and must keep the core's set.
  task automatic ring_reset_pair(input int gap);
    int tag;
    ring_reset_pulse(CROSSING_RING_CYCLES);
    repeat (gap - 1) @(negedge ring_clk);
    crossing_queue(tag);
    fork
      ring_reset_pulse(CROSSING_RING_CYCLES);
      begin
        repeat (8) @(negedge ring_clk);
        crossing_release_in_ring_reset(tag);
      end
    join
    crossing_finish(tag, $sformatf("ring reset %0d ring cycles after a ring reset", gap));
    check_status($sformatf("ring reset %0d ring cycles after a ring reset", gap));
  endtask

  task automatic ring_pin_pulse_ns(input real length_ns);
    ring_rst_n = 1'b0;
    #(length_ns);
    ring_rst_n = 1'b1;
  endtask

  task automatic test_reset_crossing();
    int count, tag;
    logic [8:0] old_x, old_y, new_x, new_y;
    ring_frame_t frame;
    watchdog_ns = 3000000.0;
    load_scene("workload", crossing_first, count);
    if (count < 4) return;
    crossing_probes = 0;
    crossing_old_sets = 0;
    crossing_new_sets = 0;
    crossing_ready_min = 1000000;
    crossing_ready_max = 0;
    start_run();
    image_hold = 1'b1;

    // ring reset in each ring cycle of a configuration write and its
    // transfer; the probe image starts while the ring is still in reset
    crossing_step("ring resets over a configuration write");
    for (int k = 1; k <= CROSSING_WRITE_SWEEP; k++) begin
      for (int parity = 0; parity < 2; parity++) begin
        old_x = crossing_offset();
        old_y = crossing_offset();
        new_x = crossing_offset();
        new_y = crossing_offset();
        crossing_override(old_x, old_y, parity);
        crossing_queue(tag);
        core_config_changing = 1'b1;
        frame = make_frame(8'h00, {1'b1, ADDRESS_OVERRIDE}, {7'd0, new_y, 7'd0, new_x}, 6, 1);
        ring_send(frame);
        while (!ring_started[frame.id % RING_IDS]) @(negedge ring_clk);
        repeat (k - 1) @(negedge ring_clk);
        fork
          ring_reset_pulse(CROSSING_RING_CYCLES);
          begin
            repeat (8) @(negedge ring_clk);
            crossing_expect(1'b0, new_x, new_y);
            core_other_valid = 1'b1;
            core_other_control = 1'b0;
            core_other_x = old_x;
            core_other_y = old_y;
            crossing_release_in_ring_reset(tag);
            core_other_valid = 1'b0;
            core_config_changing = 1'b1;
          end
        join
        crossing_finish(tag, $sformatf("ring reset %0d ring cycles into a write", k));
        wait_ns(1000.0);
        crossing_expect(1'b1, 9'd0, 9'd0);
        crossing_queue(tag);
        crossing_release(tag);
        crossing_finish(tag, $sformatf("after a ring reset %0d ring cycles into a write", k));
        register_check(ADDRESS_CONTROL, 32'h1, "after a ring reset in a write");
        register_check(ADDRESS_OVERRIDE, 32'h0, "after a ring reset in a write");
      end
    end

    // core reset in each clk cycle of a configuration transfer; the ring
    // node sends the new set again after the reset
    crossing_step("core resets over a configuration write");
    crossing_override(crossing_offset(), crossing_offset(), 1'b0);
    for (int k = 0; k < CROSSING_CORE_SWEEP; k++) begin
      new_x = crossing_offset();
      new_y = crossing_offset();
      crossing_queue(tag);
      core_config_changing = 1'b1;
      frame = make_frame(8'h00, {1'b1, ADDRESS_OVERRIDE}, {7'd0, new_y, 7'd0, new_x}, 6, 1);
      ring_send(frame);
      while (!ring_started[frame.id % RING_IDS]) @(negedge ring_clk);
      repeat (6) @(negedge ring_clk);
      wait_cycles(k);
      fork
        core_reset_pulse(CROSSING_CORE_NS);
        crossing_offer(tag, 1'b0, new_x, new_y);
      join
      crossing_finish(tag, $sformatf("core reset %0d cycles after a write", k));
    end

    // core reset in each clk cycle of the first status and configuration
    // transfers after a core reset
    crossing_step("core resets after a core reset");
    for (int k = 0; k < CROSSING_STATUS_CORE; k++) begin
      core_reset_pulse(CROSSING_CORE_NS);
      wait_cycles(k);
      core_reset_pulse(CROSSING_CORE_NS);
      check_status($sformatf("core reset %0d cycles after a core reset", k));
      crossing_queue(tag);
      crossing_release(tag);
      crossing_finish(tag, $sformatf("core reset %0d cycles after a core reset", k));
      check_status($sformatf("image after a core reset %0d cycles after a core reset", k));
    end

    // ring reset in each ring cycle of the status and configuration
    // transfers that follow a ring reset
    crossing_step("ring resets after a ring reset");
    ring_reset_pulse(CROSSING_RING_CYCLES);
    wait_ns(1000.0);
    crossing_expect(1'b1, 9'd0, 9'd0);
    for (int k = 0; k < CROSSING_STATUS_RING; k++) ring_reset_pair(CROSSING_RING_GAP + k);

    // both resets, the second pin falling in each clk cycle of the first
    // domain's flag round trip; the core must end with the reset values
    crossing_step("both resets over the flag round trips");
    for (int first_core = 1; first_core >= 0; first_core--) begin
      for (int k = 0; k < (first_core ? CROSSING_FLAG_CORE : CROSSING_FLAG_RING); k++) begin
        crossing_override(crossing_offset(), crossing_offset(), 1'b0);
        crossing_queue(tag);
        core_config_changing = 1'b1;
        fork
          begin
            if (!first_core) wait_cycles(k);
            core_reset_pulse(CROSSING_CORE_NS);
          end
          begin
            wait_cycles(first_core ? k + 1 : 1);
            ring_pin_pulse_ns(CROSSING_RING_CYCLES * 10.0);
          end
          crossing_offer(tag, 1'b1, 9'd0, 9'd0);
        join
        crossing_finish(tag, $sformatf("%s reset, then the %s reset %0d cycles later", first_core ? "core" : "ring",
                                       first_core ? "ring" : "core", k));
        register_check(ADDRESS_CONTROL, 32'h1, "after both resets");
        register_check(ADDRESS_OVERRIDE, 32'h0, "after both resets");
      end
    end

    check_status("reset crossing end");
    $display("reset_crossing: %0d probe images, %0d core resets, %0d took the old set and %0d the new one",
             crossing_probes, core_resets, crossing_old_sets, crossing_new_sets);
    $display("reset_crossing: first image beat %0d to %0d clk cycles after a core reset pin rises",
             crossing_ready_min, crossing_ready_max);
  endtask

  // TEST: RESET REPEAT
  // A ring reset that follows another after 1 to 8 ring cycles high. At the
  // shortest gaps the core still acknowledges the first flag when the second
  // reset starts.
  localparam int REPEAT_ROUNDS = 4;

  task automatic test_reset_repeat();
    int count;
    watchdog_ns = 1000000.0;
    load_scene("workload", crossing_first, count);
    if (count < 4) return;
    crossing_probes = 0;
    start_run();
    image_hold = 1'b1;
    crossing_expect(1'b1, 9'd0, 9'd0);
    for (int round = 0; round < REPEAT_ROUNDS; round++) begin
      for (int gap = 1; gap <= CROSSING_RING_GAP; gap++) ring_reset_pair(gap);
    end
    $display("reset_repeat: %0d probe images", crossing_probes);
  endtask

  // MAIN
  initial begin
    errors = 0;
    cycle = 0;
    ring_cycle = 0;
    watchdog_ns = 200000.0;
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) clk_period_ns = 0.88888;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("lanes=%d", lanes)) lanes = 4;
    for (int i = 0; i < RNG_COUNT; i++) begin
      rng_state[i] = 32'h9E37_79B9 ^ (32'(seed) * 32'h85EB_CA6B) ^ (32'(i + 1) * 32'hC2B2_AE35);
      if (rng_state[i] == 32'd0) rng_state[i] = 32'h1234_5678;
    end

    // idle ports
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    coord_w_valid = 1'b0;
    coord_w_data = '0;
    coord_e_ready = 1'b1;
    ring_w_valid = 1'b0;
    ring_w_data = '0;
    img_valid = 1'b0;
    img_ctrl = '0;
    img_data = '0;
    res_ready = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;

    // bench state
    image_count = 0;
    cluster_total = 0;
    image_active = 1'b0;
    image_index = 0;
    image_hold = 1'b0;
    image_gap_percent = 0;
    next_tag = 0;
    next_number = 0;
    coord_wait = -1;
    coord_gap_percent = 0;
    east_mode = READY_ALWAYS;
    east_percent = 100;
    result_mode = READY_ALWAYS;
    result_percent = 100;
    latency_worst = 0;
    latency_watch = 1'b0;
    timing_watch = 1'b0;
    timing_start = 0;
    result_start = 0;
    timed_takes = 0;
    timed_beats = 0;
    takes_seen = 0;
    beats_seen = 0;
    result_beats = 0;
    intensities_checked = 0;
    core_low_run = 0;
    core_high_run = 0;
    core_reset_acted = 1'b0;
    core_forbid = 1'b0;
    core_judging = 1'b0;
    core_resets = 0;
    img_transfers_while_ring_reset = 0;
    core_control = 1'b1;
    core_override_x = 9'd0;
    core_override_y = 9'd0;
    core_config_changing = 1'b0;
    core_other_valid = 1'b0;
    core_other_control = 1'b1;
    core_other_x = 9'd0;
    core_other_y = 9'd0;
    images_ended = 0;
    random_pool_base = -1;
    feeding = 1'b0;
    ring_feeding = 1'b0;
    feeder_running = 1'b0;
    feed_pool_first = 0;
    feed_pool_count = 1;
    feed_clusters = 256;
    recovered_images = 0;
    for (int g = 0; g < MAX_GROUPS; g++) begin
      group_kind[g] = GROUP_PLAIN;
      group_words[g] = 0;
      group_west_count[g] = 0;
      group_east_count[g] = 0;
      group_west_last[g] = 0;
      group_east_last[g] = 0;
      group_west_gap[g] = 0;
      group_east_gap[g] = 0;
    end
    for (int t = 0; t < MAX_TAGS; t++) begin
      tag_image[t] = 0;
      tag_applied_x[t] = 0;
      tag_applied_y[t] = 0;
      tag_abandoned[t] = 1'b0;
      tag_started[t] = 1'b0;
      tag_loaded[t] = 1'b0;
      tag_first_west[t] = -1;
      tag_job_number[t] = 0;
      tag_epoch[t] = -1;
      tag_loaded_cycle[t] = 0;
      tag_early[t] = 0;
      tag_other[t] = 1'b0;
      tag_other_x[t] = 0;
      tag_other_y[t] = 0;
      tag_choice[t] = 0;
    end
    for (int i = 0; i < RING_IDS; i++) begin
      ring_done[i] = 1'b0;
      ring_good[i] = 1'b0;
      ring_started[i] = 1'b0;
      ring_value[i] = 32'd0;
    end
    for (int n = 0; n < 4; n++) number_tag[n] = 0;
    open_number = 2'd0;
    open_tag = 0;
    open_sampled = 1'b0;
    open_sequence = 0;
    first_number = 2'd0;
    core_reset_act();
    core_reset_acted = 1'b0;
    core_resets = 0;
    ring_sending = 1'b0;
    ring_byte = 0;
    ring_idle = 0;
    ring_enable = 1'b1;
    ring_next_id = 0;
    ring_frames_checked = 0;
    ring_low_run = 0;
    ring_high_run = 0;
    ring_reset_acted = 1'b0;
    ring_forbid = 1'b0;
    ring_judging = 1'b0;
    ring_release_cycle = 0;
    rx_active = 1'b0;
    model_reset();

    $display("test %s seed %0d lanes %0d clk %0.5f ns", test_name, seed, lanes, clk_period_ns);
    case (test_name)
      "workload":       test_workload();
      "latency":        test_latency();
      "arbitration":    test_arbitration();
      "backpressure":   test_backpressure();
      "resets":         test_resets();
      "edges":          test_edges();
      "ring":           test_ring();
      "pairing":        test_pairing();
      "reset_crossing": test_reset_crossing();
      "reset_repeat":   test_reset_repeat();
      default:          fail({"unknown test ", test_name});
    endcase

    // nothing may be left over
    wait_ring_idle();
    if (!core_idle()) begin
      fail($sformatf("end of test: %0d jobs, %0d coordinate beats, %0d results, %0d east beats left",
                     image_jobs.size(), coord_beats.size(), expected_results.size(), pass_through.size()));
    end
    finish_run();
  end

endmodule
